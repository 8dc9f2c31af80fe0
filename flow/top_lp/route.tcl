set ::clock_tree_built 1
source flow/top_lp/setup.tcl
set block [ord::get_db_block]
set out $::env(TOP_BUILD)
set reports $out/reports
set_propagated_clock [all_clocks]

source flow/top/sram_grid.tcl

# GLOBAL ROUTE
# Signals and the clock use M2 to M7, and M8 and M9 carry the supply alone.
# The long nets along the column, which placement priced on M4 and M7, may
# take M3 as well in routing, because beside the SRAMs the spine's vertical
# tracks on M5 and M7 alone overflow. The router chooses layers by their
# resistance and takes M7 for the long runs where it has room. A quarter of
# each layer is kept back for the detailed router.
source flow/top/long_nets.tcl
hook route [long_nets 100.0]
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $reports/route_congestion.rpt
write_guides $out/5_1_grt.guide

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
if {![hook repair_hold 3]} {
  repair_timing -hold -hold_margin 3
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
check_placement
write_guides $out/5_1_grt.guide

# DECAP AND FILL
# Every gap is filled before detailed routing, so that the router sees the
# decap cells' M1 shapes. Decap takes the gaps of four sites or more, and
# plain fillers the rest.
set fill_cells {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
# The route stops after 50 minutes with what violations are left, so that
# the stage always ends with a database to judge.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_time_limit 3000

# CHECKS
hook wiring
set antenna_violations [check_antennas -report_file $reports/route_antenna.rpt]

# SAVE
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/5_route.odb
write_def $out/5_route.def
write_verilog $out/5_route.v
write_sdc $out/5_route.sdc

# ROUTED TIMING
# Where the router leaves violations, their shorts would stop the extraction,
# so it keeps the parasitics anyway and the stage reports what is left.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out/5_route.spef
read_spef $out/5_route.spef

proc count_markers {file} {
  set count 0
  if {[file exists $file]} {
    foreach line [split [read [open $file]] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
  }
  return $count
}

set stage route
set stage_lines [list \
  "overflow_markers [count_markers $reports/route_congestion_repair.rpt]" \
  "router_violations [count_markers $reports/route_drc.rpt]" \
  "antenna_violations $antenna_violations"]
source flow/top_lp/report.tcl
