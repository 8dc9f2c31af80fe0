set ::clock_tree_built 1
source flow/top/setup.tcl
set block [ord::get_db_block]
set out $::env(TOP_BUILD)
set reports $out/reports
set_propagated_clock [all_clocks]

# ROUTED PARASITICS
# The session reads the shift constraints, so that hold on the chains and on
# the reset and scan pins is repaired with what functional mode never times.
# Slew and load limits are the same in both modes.
foreach corner $corners {
  read_spef -corner $corner $out/5_route.spef
}

# PLACEMENT BEFORE THE ECO
proc placement_of {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

remove_fillers
set before [placement_of $block]
global_route -start_incremental

# SLEW AND LOAD
repair_design -slew_margin 10 -cap_margin 10

# CLOCK LEAVES
# A leaf buffer whose sinks see more than 55 ps of slew at SS takes a buffer
# about twice as strong, since the clock's limit is 60 ps.
set larger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set larger [dict create {*}$larger]
set slow_leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 55.0} {
    dict set slow_leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
}
foreach name [dict keys $slow_leaves] {
  set net [get_nets $name]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[dict exists $larger $master]} {
      replace_cell $inst [dict get $larger $master]
      puts "clock leaf [get_full_name $net]: [get_full_name $inst] $master to [dict get $larger $master]"
    }
  }
}

# HOLD IN SHIFT MODE
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 3

# LEGALIZE AND REROUTE
# Only new, resized or moved cells change. Their nets lose their wires, so
# that the router connects them again.
detailed_placement
set touched {}
dict for {name place} [placement_of $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_time_limit 3000

# CHECKS
hook wiring
set antenna_violations [check_antennas -report_file $reports/eco_antenna.rpt]

# SAVE
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# ROUTED TIMING
if {![hook extract $platform/rcx_patterns.rules]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
