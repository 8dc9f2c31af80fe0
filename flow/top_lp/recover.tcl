# POWER RECOVERY
# The functional constraints on the last round's extracted wires. LVT cells off the clock network whose worst setup
# slack at SS lies above a threshold take the regular-threshold cell of the same size and footprint, so no wire
# changes. The threshold steps down as TOP_RECOVERY_STEPS gives. Within a step the cells go in groups of
# TOP_RECOVERY_GROUP, most slack first: swapped at once, all cells above 150 ps broke setup by 48 ps, since cells on
# one path slow each other. A group is taken back whole if the worst setup slack falls below the lower of its start
# and TOP_RECOVERY_SETUP_FLOOR, or the worst hold slack below the lower of its start and TOP_RECOVERY_HOLD_FLOOR
# (ps). Against a fixed allowance of 0.5 ps below the start, every group below 150 ps was taken back (lp-top-7).

# CLOCK NETWORK
# Every cell that a clock's source reaches before a register's clock pin, such as a delay buffer in front of a clock
# gate, keeps its cell: in the tile a copy of the program port's gate sat behind a plain buffer, which the names alone
# did not show, and taking its regular-threshold cell moved the tile's input ports' clock by 7 ps.
set clock_cells {}
foreach clock [all_clocks] {
  foreach cell [get_fanout -from [get_property $clock sources] -only_cells] {
    if {![regexp {^(SDF|DFF|DHL|DLL)} [get_property $cell ref_name]]} {
      dict set clock_cells [get_full_name $cell] 1
    }
  }
}
puts "recovery: [dict size $clock_cells] cells on the clock network kept"

# PORT PATHS
# Every cell that an input port reaches or that reaches an output port, the registers at the ends included, keeps its
# cell too. This round times the functional constraints alone, and in shift mode every input may change at the mean
# clock arrival: swapped, the first stage of the AXI reset's synchronizer took 7.6 ps of hold time and missed hold
# from axi_rst_n in shift mode by 1.1 ps in this flow (lp-top-10). Flat timing counts the outputs' budgets from the
# whole array's mean arrival, where the output paths' hold fell to -1.1 ps (lp-top-14). scan_en and scan_mode are
# held in both modes.
set port_cells {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en scan_mode}} {
    lappend inputs $port
  }
}
foreach cell [concat [get_fanout -from $inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}
puts "recovery: [dict size $port_cells] cells on paths from input ports or to output ports kept"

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
    # The timer's names drop the escapes of the database's.
    set cell [get_cells $name]
    if {[dict exists $::clock_cells [get_full_name $cell]] || [dict exists $::port_cells [get_full_name $cell]]} {
      continue
    }
    set regular [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]]
    if {$regular eq "NULL"} {
      continue
    }
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects $cell] {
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

set setup_floor [expr {min([sta::worst_slack -max], $::env(TOP_RECOVERY_SETUP_FLOOR))}]
set hold_floor [expr {min([sta::worst_slack -min], $::env(TOP_RECOVERY_HOLD_FLOOR))}]
puts [format "recovery: setup %.1f ps and hold %.1f ps at the start, floors %.1f and %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min] $setup_floor $hold_floor]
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
    if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor} {
      foreach cell $group {
        [lindex $cell 1] swapMaster [lindex $cell 3]
      }
      incr undone [llength $group]
    } else {
      incr kept [llength $group]
    }
  }
  incr swapped $kept
  puts [format "recovery: above %s ps, %d cells swapped and %d taken back, setup %.1f ps, hold %.1f ps" $threshold \
    $kept $undone [sta::worst_slack -max] [sta::worst_slack -min]]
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

# The output ports get back the margin of the output round, which the rounds after it wore down: in flat timing the
# functional hold of hdr_out_data[141] read +0.6 ps at FF against +6.0 ps before the rounds of lp-top-10 on.
output_hold $::env(TOP_ECO_OUTPUT_HOLD_MARGIN)
