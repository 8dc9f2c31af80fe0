set ::clock_tree_built 1
source flow/top_lp/setup.tcl
set block [ord::get_db_block]
set out $::env(TOP_BUILD)
set reports $out/reports
set_propagated_clock [all_clocks]
set step $::env(TOP_ECO_STEP)
set result $::env(TOP_ECO_RESULT)

# ROUTED PARASITICS
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_ECO_SPEF)
}

# PLACEMENT BEFORE THE ECO
# A net is routed again when it is new, when its pins changed, or when one of
# its cells moved or took another master.
proc placement_of {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# OUTPUT HOLD
# Flat timing counts the output budgets from the whole array's mean clock
# arrival, 8.8 ps after the top's own at FF. The collector's output registers
# met hold by 1 to 3 ps alone and missed by 6 ps flat, and the AXI outputs in
# shift mode by 5 ps. The output ports take a larger hold margin, with every
# other endpoint set aside.
proc output_hold {margin} {
  set other_ends [all_registers -data_pins]
  foreach master {hed_tile fakeram7_* ICG*} {
    set cells [get_cells -quiet -filter "ref_name =~ $master" *]
    if {[llength $cells]} {
      set other_ends [concat $other_ends [get_pins -of_objects $cells -filter "direction == input"]]
    }
  }
  set_false_path -hold -to $other_ends
  if {![hook repair_hold $margin]} {
    repair_timing -hold -hold_margin $margin
  }
  unset_path_exceptions -hold -to $other_ends
}

# TILE INPUT HOLD
# Sign-off read hold into the tiles' inputs in shift mode at FF up to 2.2 ps
# worse than this flow on the tiles' views: the broadcast into u_tile_3's
# hdr_in_data met by 3.7 ps here and by 1.5 ps there (lp-top-10), against the
# 2.5 ps that the top keeps. The tiles' input pins take a larger margin, with
# every other endpoint set aside. The timer takes each tile's timing view for
# a register, so its pins are taken out of the registers' data pins by name:
# left in, they were set aside too, and the round padded nothing (lp-top-13).
proc tile_input_hold {margin} {
  set tile_pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == hed_tile" *] -filter "direction == input"] {
    dict set tile_pins [get_full_name $pin] 1
  }
  set other_ends [all_outputs]
  foreach pin [all_registers -data_pins] {
    if {![dict exists $tile_pins [get_full_name $pin]]} {
      lappend other_ends $pin
    }
  }
  foreach master {fakeram7_* ICG*} {
    set cells [get_cells -quiet -filter "ref_name =~ $master" *]
    if {[llength $cells]} {
      set other_ends [concat $other_ends [get_pins -of_objects $cells -filter "direction == input"]]
    }
  }
  set_false_path -hold -to $other_ends
  if {![hook repair_hold $margin]} {
    repair_timing -hold -hold_margin $margin
  }
  unset_path_exceptions -hold -to $other_ends
}

# CLOCK LEAVES
# A leaf buffer whose sinks see more than 55 ps of slew at SS (the clock's
# limit is 60 ps) takes a buffer about twice as strong, for up to PASSES
# steps or until its sinks meet 55 ps. The first round takes one step; one
# step left a BUFx4 leaf that also clocks two SRAMs (57 fF) a BUFx8, and its
# sinks at 72 ps at TT in sign-off (top-signoff-9), so the last round takes
# as many as it needs. Taken in the first round, the second step moved the
# functional rounds' result by some 50 endpoints and left -2.9 ps
# (top-eco-14). Slow leaves are sought among the clock pins of registers,
# SRAMs and tiles. The result is the sorted names of the resized leaves'
# sinks.
proc clock_leaves {passes} {
  set sinks {}
  set larger [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
    BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
  set clock_pins [concat [get_pins -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set slow_leaves [dict create]
    foreach pin $clock_pins {
      set slew [get_property $pin slew_max]
      set name [get_full_name [get_nets -of_objects $pin]]
      if {$slew > 55.0 && (![dict exists $slow_leaves $name] || [dict get $slow_leaves $name] < $slew)} {
        dict set slow_leaves $name $slew
      }
    }
    set resized 0
    dict for {name slew} $slow_leaves {
      foreach driver [get_pins -of_objects [get_nets $name] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {[dict exists $larger $master]} {
          replace_cell $inst [dict get $larger $master]
          incr resized
          foreach sink [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
            lappend sinks [get_full_name $sink]
          }
          puts [format "clock leaf %s (%.1f ps): %s %s to %s" $name $slew [get_full_name $inst] $master \
            [dict get $larger $master]]
        } else {
          puts [format "clock leaf %s (%.1f ps): %s %s is the strongest" $name $slew [get_full_name $inst] $master]
        }
      }
    }
    if {!$resized} {
      break
    }
  }
  return [lsort -unique $sinks]
}

remove_fillers
set before [placement_of $block]
set pins_before [pins_of $block]
global_route -start_incremental

if {$step eq "setup"} {
  # SETUP ON EXTRACTED WIRES
  # The functional constraints. The repair on global routes took the long
  # nets along the column for faster than the router made them, so setup is
  # repaired again on the extracted wires, and hold after it. No buffer is
  # taken out, so that the hold cells of shift mode stay.

  # TILE CLOCK SKEW
  # Each tile's inputs and outputs are timed against its one clock pin. Where
  # one side misses and its worst slack lies over 28 ps below the other's,
  # the tile's clock moves by one buffer (about 28 ps at SS) towards the side
  # that misses: a delay buffer in front of the pin comes out, or another
  # goes in. A move is made only where the tile's registers stay within
  # 38 ps of the mean of the top's registers after it, inside the 42 ps (5%
  # of the period) to which both levels' port budgets hold them.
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
  set balance_target [expr {[register_mean] - $tile_insertion}]
  set balance_step 28.0
  set balance_bar 38.0

  proc worst_setup {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -corner SS {*}$args]
    if {![llength $paths]} {
      return 1e6
    }
    get_property [lindex $paths 0] slack
  }

  foreach tile [get_cells -filter "ref_name == hed_tile" u_tile_*] {
    set name [get_full_name $tile]
    set inputs [get_pins -of_objects $tile -filter "direction == input"]
    set in_slack [worst_setup -to $inputs]
    set out_slack [worst_setup -from $tile]
    set clock_pin [[$block findInst $name] findITerm clk]
    set clock_net [$clock_pin getNet]
    set driver [$clock_net getFirstOutput]
    set delay ""
    if {$driver ne "NULL" && [string match ${name}_clock_delay* [[$driver getInst] getName]]} {
      set delay [$driver getInst]
    }
    set offset [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $balance_target}]
    if {$in_slack < 0 && $in_slack < $out_slack - 28.0 && $offset + $balance_step <= $balance_bar} {
      lassign [centre [$clock_pin getBBox]] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/clk] -buffer_name ${name}_clock_delay \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 1.0}]]
      set move later
    } elseif {$out_slack < 0 && $out_slack < $in_slack - 28.0 && $delay ne "" && $offset - $balance_step >= -$balance_bar} {
      set feed [[[$delay findITerm A] getNet] getName]
      disconnect_pin [$clock_net getName] $name/clk
      delete_instance [$delay getName]
      delete_net [$clock_net getName]
      connect_pin $feed $name/clk
      set move earlier
    } else {
      set move none
    }
    puts [format "%s: worst setup %.1f ps in, %.1f ps out, clock %+.1f ps from the balance, %s" $name $in_slack \
      $out_slack $offset $move]
  }

  repair_design
  repair_timing -setup -setup_margin 5 -skip_buffer_removal
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]

  # SLEW MARGIN
  # Sign-off judges the slew of every net, the scan enable tree's too, which
  # case analysis hides from repair: one leaf of that tree read 0.36 ns
  # against the 0.32 ns limit. The last round repairs slew with scan_en free
  # and a margin, once setup is repaired. Ahead of the timing repair, the
  # margin alone took the round from +18.8 to -54.0 ps.
  if {[info exists ::env(TOP_ECO_SLEW_MARGIN)]} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
  }

  # OUTPUT HOLD
  if {[info exists ::env(TOP_ECO_OUTPUT_HOLD_MARGIN)]} {
    output_hold $::env(TOP_ECO_OUTPUT_HOLD_MARGIN)
  }

  # HOLD
  # Last, so that it also mends what the slew and output repairs resized.
  if {![hook repair_hold 3]} {
    repair_timing -hold -hold_margin 3
  }
} elseif {$step eq "output_hold"} {
  # OUTPUT HOLD IN SHIFT MODE
  # The shift constraints, after the functional rounds, for the output ports
  # alone.
  output_hold $::env(TOP_ECO_OUTPUT_HOLD_MARGIN)

  # TILE INPUTS IN SHIFT MODE
  if {[info exists ::env(TOP_ECO_TILE_SHIFT_HOLD_MARGIN)]} {
    tile_input_hold $::env(TOP_ECO_TILE_SHIFT_HOLD_MARGIN)
  }
} elseif {$step eq "leaves"} {
  # CLOCK LEAVES, TO THE END
  # The shift constraints. Every leaf still above 55 ps at SS is resized until
  # it meets, and hold is repaired on the paths that its sinks launch, since
  # they now start earlier: on the final layout of top-eco-13, the QoS map's
  # leaf as a BUFx16f moved one scan path from +1.0 to -5.1 ps at FF.
  # Other paths are set aside, so that the rest of the layout stays.
  set sinks [clock_leaves 4]
  if {[llength $sinks]} {
    set starts [all_inputs]
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]] {
      if {[lsearch -exact -sorted $sinks [get_full_name $pin]] < 0} {
        lappend starts $pin
      }
    }
    set_false_path -hold -from $starts
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
    if {![hook repair_hold 3]} {
      repair_timing -hold -hold_margin 3
    }
    unset_path_exceptions -hold -from $starts
  }
} elseif {$step eq "final_hold"} {
  # HOLD FOR SIGN-OFF
  # The functional constraints, so that setup keeps its own slack. As in every hold repair here, only the ends that
  # miss the margin are padded. Padding also those that met it narrowly, this round took 2,316 hold cells at
  # release 1.1. Sign-off
  # reads hold on some paths between two clock gates' trees 5.4 ps worse at
  # FF than this flow: with the QoS map's straps, the delay register into the
  # dispatch register of u_dispatch met by 3.8 ps here and missed by 1.6 ps
  # there (top-signoff-17). The data pins of the top's own registers keep a
  # larger margin to end. The output ports and the tiles', SRAMs' and clock
  # gates' pins keep theirs from the rounds before.
  set other_ends [concat [all_outputs] [get_pins -hierarchical */SI] [get_pins -hierarchical */SE]]
  foreach master {hed_tile fakeram7_* ICG*} {
    set cells [get_cells -quiet -filter "ref_name =~ $master" *]
    if {[llength $cells]} {
      set other_ends [concat $other_ends [get_pins -of_objects $cells -filter "direction == input"]]
    }
  }
  set_false_path -hold -to $other_ends
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  if {![hook repair_hold $::env(TOP_ECO_FINAL_HOLD_MARGIN)]} {
    repair_timing -hold -hold_margin $::env(TOP_ECO_FINAL_HOLD_MARGIN)
  }
  unset_path_exceptions -hold -to $other_ends
} elseif {$step eq "recover"} {
  source flow/top_lp/recover.tcl
} elseif {$step eq "final_shift_hold"} {
  # HOLD IN SHIFT MODE, LAST
  # The shift constraints, after the functional rounds and the swap. The round
  # of the clock leaves moves capture clocks, and the swap moves the mean clock
  # arrival from which every port budget counts, and no round after them timed
  # shift mode: axi_rst_n into the first stage of its synchronizer missed hold
  # by 2.6 ps at FF in this flow (lp-top-11). Every end that misses
  # TOP_ECO_FINAL_SHIFT_HOLD_MARGIN is padded, then the output ports and the
  # tiles' inputs to their own margins: in flat timing s_axi_arready missed
  # hold by 1.1 ps at FF (lp-top-14).
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  if {![hook repair_hold $::env(TOP_ECO_FINAL_SHIFT_HOLD_MARGIN)]} {
    repair_timing -hold -hold_margin $::env(TOP_ECO_FINAL_SHIFT_HOLD_MARGIN)
  }
  output_hold $::env(TOP_ECO_OUTPUT_HOLD_MARGIN)
  tile_input_hold $::env(TOP_ECO_TILE_SHIFT_HOLD_MARGIN)
} else {
  # SHIFT MODE
  # The shift constraints, so that hold on the chains and on the reset and
  # scan pins is repaired with what functional mode never times. Slew and
  # load limits are the same in both modes.

  # SLEW AND LOAD
  repair_design -slew_margin 10 -cap_margin 10

  clock_leaves 1

  # HOLD IN SHIFT MODE
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  if {![hook repair_hold 3]} {
    repair_timing -hold -hold_margin 3
  }
}

# LEGALIZE AND REROUTE
# Only new, resized or moved cells change. Their nets lose their wires, so
# that the router connects them again.
detailed_placement
set touched {}
dict for {name pins} [pins_of $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
dict for {name place} [placement_of $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "ECO: [dict size $touched] nets to route again"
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
detailed_route -output_drc $reports/eco_${step}_drc.rpt -verbose 1 -droute_time_limit 3000

# CHECKS
hook wiring
set antenna_violations [check_antennas -report_file $reports/eco_${step}_antenna.rpt]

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
if {[file exists $reports/eco_${step}_drc.rpt]} {
  set markers [lsearch -all [split [read [open $reports/eco_${step}_drc.rpt]] \n] {violation type:*}]
}
puts "router_violations [llength $markers]"
report_check_types -max_slew -max_capacitance -violators
