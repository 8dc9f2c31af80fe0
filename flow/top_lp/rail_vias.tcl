set ::clock_tree_built 1
source flow/top_lp/setup.tcl
set block [ord::get_db_block]
set out $::env(TOP_BUILD)
set reports $out/reports
set_propagated_clock [all_clocks]
set result $::env(TOP_RAIL_RESULT)

# CELLS ONTO THEIR RAIL'S VIAS
# Each cell named in TOP_RAIL_CELLS (a cell and a supply net a pair) moves
# along its row until its centre lies on the nearest M5 strap of that net
# whose via stack reaches the row, that is, one that the row's segment spans
# with the cell's whole width. The rows' M1 and M2 rails are 18 nm wide, so a
# strong cell at a row's end, past its last via, drops its own current along
# the rail: the per-instance drop report read 1.63% of the supply on the VSS
# pin of a 16-drive clock leaf that stood 0.9 um past its last VSS via, and
# 1.54% with that cell alone drawing nothing. Only the moved cells and the
# ones that legalization pushes aside change, and their nets alone are
# routed again.

foreach corner $corners {
  read_spef -corner $corner $::env(TOP_RAIL_SPEF)
}

proc placement_of {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Centres in DBU of the net's straps on a layer.
proc strap_centres {block net_name layer_name} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name
          && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

# The row segment that holds the cell.
proc row_of {block inst} {
  lassign [$inst getLocation] x y
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  error "no row holds [$inst getName]"
}

remove_fillers
set before [placement_of $block]
global_route -start_incremental

set moved {}
foreach {name net_name} $::env(TOP_RAIL_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "TOP_RAIL_CELLS names $name, which the layout does not hold"
  }
  set width [[$inst getMaster] getWidth]
  set row [row_of $block $inst]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  lassign [$inst getLocation] x y
  set centre [expr {$x + $width / 2}]
  set best ""
  foreach strap [strap_centres $block $net_name M5] {
    set left [expr {[$row_box xMin] + round(double($strap - $width / 2 - [$row_box xMin]) / $site) * $site}]
    if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} {
      continue
    }
    if {$best eq "" || abs($strap - $centre) < abs($best_strap - $centre)} {
      set best $left
      set best_strap $strap
    }
  }
  if {$best eq ""} {
    error "no $net_name strap reaches the row of $name with its width"
  }
  $inst setLocation $best $y
  $inst setPlacementStatus FIRM
  lappend moved $inst
  puts [format "RAIL: %s from %.3f to %.3f um, centre %.3f um on the %s strap at %.3f um" $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $best] [ord::dbu_to_microns [expr {$best + $width / 2}]] \
    $net_name [ord::dbu_to_microns $best_strap]]
}

# LEGALIZE AND REROUTE
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
set touched [dict create]
set shifted 0
dict for {name place} [placement_of $block] {
  if {[dict exists $before $name] && [dict get $before $name] ne $place} {
    incr shifted
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "RAIL: $shifted cells moved or pushed aside, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
check_placement

set fill_cells {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/rail_drc.rpt -verbose 1 -droute_time_limit 3000

# CHECKS
hook wiring
set antenna_violations [check_antennas -report_file $reports/rail_antenna.rpt]

# SAVE
write_db $out/$result.odb
write_def $out/$result.def
write_verilog $out/$result.v

# ROUTED TIMING
if {![hook extract $platform/rcx_patterns.rules]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $out/$result.spef
foreach corner $corners {
  read_spef -corner $corner $out/$result.spef
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set markers {}
if {[file exists $reports/rail_drc.rpt]} {
  set markers [lsearch -all [split [read [open $reports/rail_drc.rpt]] \n] {violation type:*}]
}
puts "router_violations [llength $markers]"
report_check_types -max_slew -max_capacitance -violators
