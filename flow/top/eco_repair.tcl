set ::clock_tree_built 1
# The low-power top has a set-up of its own, with the regular-threshold cells of its power recovery.
if {[info exists ::env(TOP_SETUP)]} {
  source $::env(TOP_SETUP)
} else {
  source flow/top/setup.tcl
}
set block [ord::get_db_block]
set out $::env(ECO_BUILD)
set reports $out/reports
set step $::env(ECO_STEP)
set result $::env(ECO_RESULT)
set_propagated_clock [all_clocks]

# ROUTED PARASITICS
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# CELLS IN PLACE
# Every cell keeps its place and its size. Repair only adds buffers, which are
# then legalized around the locked cells.
remove_fillers
set kept [dict create]
set start_cells {}
set list [open $::env(ECO_START_CELLS)]
foreach name [split [string trim [read $list]] \n] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set kept $name [$inst getPlacementStatus]
    lappend start_cells $inst
  }
}
close $list
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $kept [$inst getName]] ? [continue] : [$inst getName]}}]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_cells]

proc eco_endpoints {} {
  set list [open $::env(ECO_ENDPOINTS)]
  set pins {}
  foreach name [split [string trim [read $list]] \n] {
    lappend pins [get_pins $name]
  }
  close $list
  return $pins
}

proc pins_of {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]]
    }
  }
  return $pins
}

proc placement_of {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

set pins_before [pins_of $block]
set places_before [placement_of $block]
global_route -start_incremental

if {$step eq "func"} {
  # SLEW AND SETUP
  # The functional constraints. The new cells and the buffers of earlier
  # rounds may be resized, the start cells not.
  repair_design
  repair_timing -setup -setup_margin 5 -skip_buffer_removal

  # THRESHOLDS OF THE START CELLS
  # The low-power top's power recovery gave its cells higher thresholds wherever
  # they had slack, so a gate that the change puts on such a path can cost more
  # than new cells make up. There the start cells may take a lower threshold
  # back, which keeps their places, footprints and wires.
  if {[info exists ::env(ECO_THRESHOLD_SWAP)] && $::env(ECO_THRESHOLD_SWAP)} {
    unset_dont_touch [get_cells *]
    repair_timing -setup -setup_margin 5 -sequence vt_swap
    set_dont_touch [get_cells *]
    unset_dont_touch [get_cells $new_cells]
  }
}

# HOLD
# The endpoints of the change take the round's margin, and every other one
# is repaired only where it misses.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
set other_ends [concat [all_outputs] [all_registers -data_pins]]
foreach master {hed_tile fakeram7_* ICG*} {
  set cells [get_cells -quiet -filter "ref_name =~ $master" *]
  if {[llength $cells]} {
    set other_ends [concat $other_ends [get_pins -of_objects $cells -filter "direction == input"]]
  }
}
set changed_ends [eco_endpoints]
set changed_names [lmap pin $changed_ends {get_full_name $pin}]
set other_ends [lmap pin $other_ends {expr {[get_full_name $pin] in $changed_names ? [continue] : $pin}}]
set_false_path -hold -to $other_ends
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
unset_path_exceptions -hold -to $other_ends
if {![hook repair_hold 0]} {
  repair_timing -hold -hold_margin 0
}
unset_dont_touch [get_cells *]

# LEGALIZE AND REROUTE
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name]} {
    if {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend added $name
  }
}
detailed_placement
dict for {name status} $kept {
  [$block findInst $name] setPlacementStatus $status
}
check_placement
puts "ECO $step: [llength $added] cells added"

set touched [dict create]
dict for {name pins} [pins_of $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
# A resized or moved cell's pins no longer meet their wires.
dict for {name place} [placement_of $block] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "ECO $step: [dict size $touched] nets to route"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set fill_cells {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/eco_${step}_drc.rpt -verbose 1 -droute_time_limit 3000

# SAVE
hook wiring
check_antennas -report_file $reports/eco_${step}_antenna.rpt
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
report_worst_slack -min -digits 1
set markers {}
if {[file exists $reports/eco_${step}_drc.rpt]} {
  set markers [lsearch -all [split [read [open $reports/eco_${step}_drc.rpt]] \n] {violation type:*}]
}
puts "router_violations [llength $markers]"
report_check_types -max_slew -max_capacitance -violators
