if {![info exists stage]} {
  set stage place
}
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { expr {double($value) / $::dbu} }

# TIMING AT SS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {cap slew fanout} \
  > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/${stage}_hold_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end \
  > $reports/${stage}_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
set clock_lines {}
if {$stage ne "place"} {
  report_clock_skew > $reports/${stage}_clock_skew.txt
  lappend clock_lines "clock_skew_ps [format %.1f [worst_clock_skew -setup]]"
}
set setup_wns [sta::worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

# WORST PATHS BY STRUCTURE
# Each of the 200 worst endpoints is put down to the structure that its path
# crosses: the broadcast from the dispatch register to the tiles, the
# collector's OR from the tiles to the output register, the map requests and
# returns, or an SRAM access.
proc structure {path} {
  set from [get_property [get_property $path startpoint] instance]
  set to [get_property [get_property $path endpoint] instance]
  set from_name [get_full_name $from]
  set to_name [get_full_name $to]
  if {[string match fakeram* [get_property $from ref_name]] || [string match fakeram* [get_property $to ref_name]]} {
    return sram
  }
  if {[string match u_dispatch* $from_name] && [string match u_tile_* $to_name]} { return broadcast }
  if {[string match u_tile_* $from_name] && [string match u_collector* $to_name]} { return collector }
  if {[string match u_tile_* $from_name] || [string match u_tile_* $to_name]} { return map }
  return other
}
array set by_structure {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set kind [structure $path]
  lappend by_structure($kind) [get_property $path slack]
}

# CELLS
set cells 0
set buffers 0
set slvt 0
set flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[regexp {^(BUF|INV)x|^HB} $name]} { incr buffers }
  if {[string match *_SL $name]} { incr slvt }
  if {[string match SDF* $name]} { incr flops }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# BUFFERS BY SOURCE
# Each buffer and inverter is put down to the first cell, macro or port ahead
# of its chain: the dispatch register that drives the tiles, a tile output
# that feeds the collector, or the rest.
proc is_repeater {inst} {
  regexp {^(BUF|INV)x|^HB} [[$inst getMaster] getName]
}
proc source_of {inst} {
  if {[string match HB* [[$inst getMaster] getName]]} {
    return hold
  }
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL" && [$out getSigType] eq "CLOCK"} {
    return clock
  }
  while {[is_repeater $inst]} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    set inst $driver
  }
  set name [$inst getName]
  if {[string match {u_dispatch.tile_*} $name]} { return broadcast }
  if {[string match u_tile_* $name]} { return collector }
  if {[[$inst getMaster] isBlock]} { return sram }
  return other
}
array set repeaters {broadcast 0 collector 0 port 0 sram 0 clock 0 hold 0 other 0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [is_repeater $inst]} {
    incr repeaters([source_of $inst])
  }
}

# MACROS
set places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend places [format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# GRID STRAPS
# A strap takes every track that a wire of the least width could not use
# beside it: its own width and the least spacing on each side.
set die [$block getDieArea]
set straps {}
foreach layer_name {M5 M6 M7 M8 M9} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set pitch [microns [$layer getPitch]]
  set spacing [microns [$layer getSpacing]]
  set min_width [microns [$layer getWidth]]
  set widths {}
  set positions {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set width [microns [expr {$vertical ? [$box getDX] : [$box getDY]}]]
        set centre [microns [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
        if {$width > 2 * $min_width && [lsearch -exact $positions $centre] < 0} {
          lappend positions $centre
          lappend widths $width
        }
      }
    }
  }
  set taken 0
  foreach width $widths {
    incr taken [expr {int(ceil(($width + 2 * $spacing + $min_width) / $pitch))}]
  }
  set span [microns [expr {$vertical ? [$die dx] : [$die dy]}]]
  set tracks [expr {int($span / $pitch)}]
  lappend straps [format "%s %d straps of %s um, %d of %d tracks (%.1f%%)" $layer_name [llength $widths] \
    [lsort -unique -real $widths] $taken $tracks [expr {100.0 * $taken / $tracks}]]
}

# CHECKS
# Each finding fails the stage.
set findings {}

# Endpoints reached only from the reset pins, which set_max_delay bounds, or
# from the scan inputs, which functional mode does not time, count as
# unconstrained to check_setup and are left out here.
proc timed_apart {name} {
  foreach pattern {rst_n axi_rst_n scan_in*} {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

with_output_to_variable unchecked { check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -verbose }
foreach line [split $unchecked "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set others 0
    foreach start [get_fanin -to $pins -startpoints_only] {
      if {![timed_apart [get_full_name $start]]} {
        incr others
      }
    }
    if {$others == 0} continue
  }
  # A spare flip-flop's clock pin is tied low on purpose.
  if {[llength $pins] == 1 && [sta::pin_sim_logic_value $pins] in {0 1}} continue
  lappend findings "unconstrained endpoint: $name"
}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend findings "constraint matches nothing: $line"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend findings "illegal macro: [$inst getName] is unplaced or outside the die"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend findings "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend findings "supply $net: $message"
  }
}

# SUMMARY
set summary [open $reports/${stage}_summary.txt w]
puts $summary "setup_wns_ps [format %.1f $setup_wns]"
puts $summary "setup_tns_ps [format %.1f $setup_tns]"
puts $summary "hold_wns_ps [format %.1f $hold_wns]"
foreach line $clock_lines {
  puts $summary $line
}
if {[info exists stage_lines]} {
  foreach line $stage_lines {
    puts $summary $line
  }
}
foreach kind [lsort [array names by_structure]] {
  set slacks $by_structure($kind)
  puts $summary [format "worst_ends %s %d, worst %.1f ps" $kind [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts $summary "cells $cells"
puts $summary "buffers_and_inverters $buffers"
foreach kind {broadcast collector port sram clock hold other} {
  puts $summary "buffers_from_$kind $repeaters($kind)"
}
puts $summary "scan_flops $flops"
puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "die_um [format %.3f [microns [$die dx]]] [format %.3f [microns [$die dy]]]"
foreach place $places {
  puts $summary "macro $place"
}
foreach strap $straps {
  puts $summary "grid $strap"
}
puts $summary "findings [llength $findings]"
foreach finding $findings {
  puts $summary "finding $finding"
}
close $summary
puts [read [open $reports/${stage}_summary.txt]]

if {[llength $findings]} {
  exit 1
}
