source flow/tile_lp/setup.tcl

read_db $::env(TILE_FLOORPLAN_DB)
with_output_to_variable sdc_messages { read_sdc constraints/hed_tile.func.sdc }
source flow/tile_lp/port_margin.tcl
puts $sdc_messages
source $rc_script
set_dont_use $lp_dont_use
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER)
workload_power

# PORT BUFFERS
buffer_ports -inputs -outputs

# FIRST PLACEMENT AND CHAINS
global_placement -density $::env(TILE_DENSITY)
source flow/tile/scan_stitch.tcl
global_connect
write_db $tile_dir/3_1_stitch.odb

# TIMING-DRIVEN PLACEMENT
# The tile had 18 ps of setup slack at sign-off in release 1.1, so placement may give slack beyond its target for
# area and power.
hook spend_slack
global_placement -timing_driven -density $::env(TILE_DENSITY)
write_db $tile_dir/3_2_global.odb
write_def $tile_dir/3_2_global.def

# SPARE CELLS
if {$::env(TILE_SPARES) ne ""} {
    source flow/spares.tcl
    place_spares {*}$::env(TILE_SPARES)
}

# REPAIR
# scan_en is held by case analysis in functional mode, so its fan-out to every scan flip-flop is buffered only
# when repair is told to take such ports too.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement
estimate_parasitics -placement

write_db $tile_dir/3_place.odb
write_def $tile_dir/3_place.def
write_verilog $tile_dir/3_place.v

set stage place
set stage_lines {}
source flow/tile_lp/report.tcl
