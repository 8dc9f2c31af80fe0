source flow/top_lp/setup.tcl
set block [ord::get_db_block]
set out $::env(TOP_BUILD)
set_routing_layers -signal M2-M7 -clock M2-M7

# SRAM CLOCK PINS
# The tree builder puts SRAMs and hardened blocks on one macro tree, which
# would clock the SRAMs long before the registers that drive their inputs.
# Their clock pins leave the clock before the tree and join the register tree
# after it. Each SRAM is listed with the registers that drive its inputs,
# through buffers and inverters.
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)x} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string equal [[$iterm getMTerm] getName] clk]} {
      set register [driving_register [$iterm getNet]]
      if {$register ne ""} {
        lappend registers $register
      }
    }
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin $registers]
  $pin disconnect
}

# TREE
# One tree serves the tiles' clock pins, whose models give their insertion
# delay, the top's registers and the clock gates. A skew bound of 30 ps keeps
# the port registers near the mean arrival, and the sink slew of 55 ps at SS
# keeps the clock pins under the 60 ps that TT allows.
set root_buffer BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {![hook cts $root_buffer $tree_buffers 30 55]} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers
}

# SRAMS ON THE REGISTER TREE
# The SRAMs run on the ungated clock, so each SRAM's clock pin joins a leaf
# net that buffers alone drive from the clock pin. Of those leaves it takes
# the one whose registers are clocked closest to the mean arrival at the
# registers that drive its inputs, most of which sit behind clock gates. The
# SRAM then takes its clock with them, and its 50 ps of hold is met by the
# path and a few delay cells. Distance breaks a tie within 5 ps.
proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc clock_arrival {register} {
  get_property [get_pins -of_objects [get_cells [$register getName]] -filter "name == CLK"] arrival_max_rise
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
foreach net [$block getNets] {
  set register ""
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" \
        && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set register [$iterm getInst]
      break
    }
  }
  if {$register ne "" && [ungated $net]} {
    lappend leaves [list $net [clock_arrival $register]]
  }
}

foreach entry $sram_clocks {
  lassign $entry pin registers
  set arrivals [lmap register $registers { clock_arrival $register }]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lassign [centre [$pin getBBox]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net arrival
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getBBox]] driver_x driver_y
      }
    }
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set cost [list [expr {int(abs($arrival - $target) / 5.0)}] $distance]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0] \
        || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
      set best [concat $cost [list $net $arrival]]
    }
  }
  lassign $best steps distance net arrival
  $pin connect $net
  puts [format "%s/clk joins %s at %.1f ps, %.1f um away; its source registers average %.1f ps" \
    [[$pin getInst] getName] [$net getName] $arrival $distance $target]
}

# CONSTRAINTS AGAIN
# Behind the tree the port budgets count from a reference pin at the mean
# arrival of the registers, which the constraints find once the tree is built.
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(TOP_SDC) }
puts $sdc_messages
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TILE CLOCK PINS
# The tree gives each tile's clock pin an early arrival for the tile's own
# insertion delay, but it leaves the pins of the lower tiles up to 60 ps
# earlier than the rest. A tile whose registers would be clocked more than
# 8 ps ahead of the mean of the top's registers gets buffers in front of its
# clock pin, one at a time, up to four. That also takes back time that the
# broadcast to the tile would lose.
proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set tile_clock [open $::env(TILE_CLOCK_REPORT)]
regexp {clock_mean_ps_default ([0-9.]+)} [read $tile_clock] -> tile_insertion
close $tile_clock
set target [expr {[register_mean] - $tile_insertion}]
puts [format "tile clock pins: target %.1f ps, the tiles' own insertion %.1f ps" $target $tile_insertion]
foreach tile [get_cells -filter "ref_name == hed_tile" u_tile_*] {
  set name [get_full_name $tile]
  set pin [get_pins $name/clk]
  set before [get_property $pin arrival_max_rise]
  lassign [centre [[[$block findInst $name] findITerm clk] getBBox]] x y
  set added 0
  while {[get_property $pin arrival_max_rise] < $target - 8.0 && $added < 4} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name ${name}_clock_delay \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 1.0}]]
    incr added
    estimate_parasitics -placement
  }
  puts [format "%s/clk: %.1f ps, %d buffers, now %.1f ps" $name $before $added [get_property $pin arrival_max_rise]]
}

# REPAIR
# Setup is repaired at SS, hold at FF. The margin of 5 ps covers part of the
# change from estimated to extracted wires, and routing repairs the rest.
# The kit's delay cells (HB*xp67) stand in for several buffers each on hold
# paths, so hold repair may take them although the cell list bars them.
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
if {![hook repair_hold 5]} {
  repair_timing -hold -hold_margin 5
}
detailed_placement
optimize_mirroring
check_placement
global_connect

# SAVE
write_db $out/4_cts.odb
write_def $out/4_cts.def

estimate_parasitics -placement
set stage cts
source flow/top_lp/report.tcl
