# LAYOUT HOOKS OF THE TOP
# The top's layout scripts call these by name, through the hook procedure of flow/top/setup.tcl, for what only
# this router offers. Without this file the scripts run the plain commands instead.

# PLACEMENT
# The repair also buffers long nets and nets into or over hardened blocks against crosstalk from their
# neighbours, which no limit asks for. At the top that cut every net along the column into pieces of 86 um and
# took about 17,000 buffers, so it is turned off. The long nets keep to M4 to M7 in estimates and in routing.
#
# The repair stopped early on the long paths along the column, with a note that room was not short (1,700% of
# the cells' area free) and that the target looked out of reach. The top has the room, so a percent of the period
# is priced at 20% of cell area (TOP_AREA_PER_PERIOD where set), and the repair goes on with the ends within reach
# once the worst is held.
proc hook_place {long_nets} {
  set area_per_period 20
  if {[info exists ::env(TOP_AREA_PER_PERIOD)] && $::env(TOP_AREA_PER_PERIOD) ne ""} {
    set area_per_period $::env(TOP_AREA_PER_PERIOD)
  }
  set_signoff_parts -noise_cures 0
  set_opt_config -area_per_period $area_per_period -close_reachable 1
  set_net_routing -layers M4-M7 [get_nets $long_nets]
}

proc hook_place_again {long_nets} {
  set signals {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      lappend signals [$net getName]
    }
  }
  set_net_routing -reset [get_nets $signals]
  set_net_routing -layers M4-M7 [get_nets $long_nets]
}

# HOLD REPAIR
# By default the repair also pads ends that meet the margin narrowly. On global routes at the top that took 4,024
# hold cells where 935 brought every end to the margin, and the padded cells sat on the long setup paths, up to
# eight on one map request. Only the ends that miss the margin are repaired.
proc hook_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# ROUTING
proc hook_route {long_nets} {
  hook_place_again $long_nets
  set_net_routing -layers M3-M7 [get_nets $long_nets]
}

# CLOCK TREE
proc hook_cts {root_buffer buffers max_skew sink_slew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -max_sink_slew $sink_slew \
    -apply_ndr none
}

# EXTRACTION
# A short left by the router would stop the extraction. The views are still written from such a layout, with the
# short's nets extracted as drawn.
proc hook_extract {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# ROUTING CHECKS
proc hook_wiring {} {
  check_wiring
}
