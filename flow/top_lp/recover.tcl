# POWER RECOVERY
# The functional constraints on the last round's extracted wires. LVT cells off the clock network whose worst setup
# slack at SS lies above a threshold take the regular-threshold cell of the same size and footprint, so no wire
# changes. The threshold steps down from 200 ps. Within a step the cells go in groups of RECOVERY_GROUP, most slack
# first, and a group that costs the worst slack more than 0.5 ps against the start is taken back whole: swapped at
# once, all cells above 150 ps broke setup by 48 ps, since cells on one path slow each other. A slower cell only
# adds to hold.
proc swap_candidates {threshold} {
  set db [ord::get_db]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [regexp {^(DECAP|FILL|TAP|ICG)} $master]
        || [regexp {^(clkbuf|spare_)|clock} $name]} {
      continue
    }
    set regular [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]]
    if {$regular eq "NULL"} {
      continue
    }
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack < 1e9 && $slack > $threshold} {
      lappend found [list $slack $inst $regular [$inst getMaster]]
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

set start [sta::worst_slack -max]
set swapped 0
set group_size $::env(TOP_RECOVERY_GROUP)
foreach threshold $::env(TOP_RECOVERY_STEPS) {
  set kept 0
  set undone 0
  set cells [swap_candidates $threshold]
  for {set first 0} {$first < [llength $cells]} {incr first $group_size} {
    set group [lrange $cells $first [expr {$first + $group_size - 1}]]
    foreach cell $group {
      [lindex $cell 1] swapMaster [lindex $cell 2]
    }
    if {[sta::worst_slack -max] < $start - 0.5} {
      foreach cell $group {
        [lindex $cell 1] swapMaster [lindex $cell 3]
      }
      incr undone [llength $group]
    } else {
      incr kept [llength $group]
    }
  }
  incr swapped $kept
  puts [format "recovery: above %s ps, %d cells swapped and %d taken back, worst setup %.1f ps" $threshold $kept \
    $undone [sta::worst_slack -max]]
}
puts "recovery: $swapped cells to the regular threshold in all"

# A swap keeps every wire, so only the hold repair behind it counts as a change.
set before [placement_of $block]
set pins_before [pins_of $block]
set other_ends [concat [all_outputs] [get_pins -hierarchical */SI] [get_pins -hierarchical */SE]]
foreach master {hed_tile fakeram7_* ICG*} {
  set cells [get_cells -quiet -filter "ref_name =~ $master" *]
  if {[llength $cells]} {
    set other_ends [concat $other_ends [get_pins -of_objects $cells -filter "direction == input"]]
  }
}
set_false_path -hold -to $other_ends
if {![hook repair_hold $::env(TOP_ECO_FINAL_HOLD_MARGIN)]} {
  repair_timing -hold -hold_margin $::env(TOP_ECO_FINAL_HOLD_MARGIN)
}
unset_path_exceptions -hold -to $other_ends
