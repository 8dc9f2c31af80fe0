set ::clock_tree_built 1
source flow/top_lp/setup.tcl
set block [ord::get_db_block]
set out $::env(TOP_BUILD)
set reports $out/reports
set_propagated_clock [all_clocks]
set result $::env(TOP_RAIL_RESULT)

# CELLS ONTO THEIR RAIL'S VIAS
# The rows' M1 and M2 rails are 18 nm wide, with a via stack at each M5 strap,
# so a strong cell at a row's end, past the last via of its rail, drops its
# own current along the rail: the per-instance drop report read 1.63% of the
# supply on the VSS pin of a 16-drive clock leaf that stood 0.9 um past its
# last VSS via, and 1.54% with that cell alone drawing nothing. Each cell
# named in TOP_RAIL_CELLS (a cell and a supply net a pair) is mirrored in its
# row about one rectangle of each input pin, which so stays where it was, at
# the place nearest its own that puts a strap of that net under it. Its input
# wires then stay as routed. Centred on the strap with every wire routed
# again, the leaf's input net had run beside a branch of the dispatch's gated
# clock and taken 0.06 ps of hold from a shift path in sign-off. A net is
# routed again only where one of its pins on a cell that moved keeps none of
# its rectangles in place: the output of a named cell, and the nets of the
# cells that legalization pushes aside.

foreach corner $corners {
  read_spef -corner $corner $::env(TOP_RAIL_SPEF)
}

proc placement_of {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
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

# Rectangles of a pin, in DBU on the die, for a master placed at LOCATION (its
# lower left corner) with orientation R0 or MY.
proc pin_rects {master location orient pin} {
  lassign $location x y
  set width [$master getWidth]
  set rects {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {$orient eq "MY"} {
        lappend rects [list [expr {$x + $width - [$box xMax]}] [expr {$y + [$box yMin]}] \
          [expr {$x + $width - [$box xMin]}] [expr {$y + [$box yMax]}]]
      } else {
        lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
          [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $rects
}

# Whether two lists of rectangles share one.
proc share_rect {first second} {
  foreach rect $first {
    if {[lsearch -exact $second $rect] >= 0} {
      return 1
    }
  }
  return 0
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
  set master [$inst getMaster]
  set width [$master getWidth]
  set row [row_of $block $inst]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    error "$name stands $orient; only R0 and MY are handled"
  }
  set mirrored [expr {$orient eq "R0" ? "MY" : "R0"}]
  set straps [strap_centres $block $net_name M5]
  set half_strap 60
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  set best ""
  foreach pin $inputs {
    foreach rect [pin_rects $master [list 0 0] R0 $pin] {
      lassign $rect r_x0 - r_x1
      set shift [expr {$r_x0 + $r_x1 - $width}]
      set left [expr {$orient eq "R0" ? $x + $shift : $x - $shift}]
      if {($left - [$row_box xMin]) % $site || $left < [$row_box xMin] || $left + $width > [$row_box xMax]} {
        continue
      }
      set kept 1
      foreach other $inputs {
        if {![share_rect [pin_rects $master [list $x $y] $orient $other] \
          [pin_rects $master [list $left $y] $mirrored $other]]} {
          set kept 0
        }
      }
      if {!$kept} {
        continue
      }
      foreach strap $straps {
        if {$strap - $half_strap >= $left && $strap + $half_strap <= $left + $width
          && ($best eq "" || abs($left - $x) < abs($best - $x))} {
          set best $left
          set best_strap $strap
        }
      }
    }
  }
  if {$best eq ""} {
    error "$name, mirrored, keeps no input pin in place with a $net_name strap under it"
  }
  $inst setOrient $mirrored
  $inst setLocation $best $y
  $inst setPlacementStatus FIRM
  lappend moved $inst
  puts [format "RAIL: %s from %.3f um %s to %.3f um %s, the %s strap at %.3f um under it, its inputs in place" \
    $name [ord::dbu_to_microns $x] $orient [ord::dbu_to_microns $best] $mirrored $net_name \
    [ord::dbu_to_microns $best_strap]]
}

# LEGALIZE AND REROUTE
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
set touched [dict create]
set kept [dict create]
set shifted 0
dict for {name place} [placement_of $block] {
  if {![dict exists $before $name] || [dict get $before $name] eq $place} {
    continue
  }
  incr shifted
  lassign [dict get $before $name] old_location master_name old_orient
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[share_rect [pin_rects [$inst getMaster] $old_location $old_orient $pin] \
      [pin_rects [$inst getMaster] [$inst getLocation] [$inst getOrient] $pin]]} {
      dict set kept [$net getName] $net
    } else {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $touched] {
  dict unset kept $name
}
puts "RAIL: $shifted cells moved or pushed aside, [dict size $touched] nets to route again,\
  [dict size $kept] kept as routed: [lsort [dict keys $kept]]"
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
