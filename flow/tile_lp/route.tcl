source flow/tile_lp/setup.tcl

read_db $tile_dir/4_cts.odb
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc constraints/hed_tile.func.sdc }
source flow/tile_lp/port_margin.tcl
puts $sdc_messages
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $lp_dont_use
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
set reports $tile_dir/reports
workload_power

# GLOBAL ROUTE
# Signals and the clock stay on M2 to M6. A quarter of each layer is kept back for the detailed router, as the
# platform does.
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER) -clock M2-$::env(TILE_TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TILE_TOP_LAYER) $::env(TILE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10
source flow/tile_lp/repair.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
check_placement
write_db $tile_dir/5_1_grt.odb

# DECAP AND FILL
# Every gap is filled before detailed routing, so that the router sees the decap cells' M1 shapes. Decap takes
# every gap of four sites or more, and plain fillers the rest, each in the flavour of the cells beside it.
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
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# CHECKS
set antenna_violations [check_antennas -report_file $reports/route_antenna.rpt]

# The database and DEF are written before extraction, which drops the router's patches.
write_db $tile_dir/5_route.odb
write_def $tile_dir/5_route.def
write_verilog $tile_dir/5_route.v

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $tile_dir/5_route.spef
read_spef $tile_dir/5_route.spef

proc count_markers {file} {
    set count 0
    foreach line [split [read [open $file]] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    return $count
}

set stage route
set stage_lines [list \
    "overflow_edges [count_markers $reports/route_congestion_repair.rpt]" \
    "router_violations [count_markers $reports/route_drc.rpt]" \
    "antenna_violations $antenna_violations"]
source flow/tile_lp/report.tcl
