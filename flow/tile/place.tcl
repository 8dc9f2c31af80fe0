source flow/tile/setup.tcl

read_db $tile_dir/2_floorplan.odb
with_output_to_variable sdc_messages { read_sdc constraints/hed_tile.func.sdc }
puts $sdc_messages
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER)

# PORT BUFFERS
buffer_ports -inputs -outputs

# FIRST PLACEMENT AND CHAINS
global_placement -density $::env(TILE_DENSITY)
source flow/tile/scan_stitch.tcl
global_connect
write_db $tile_dir/3_1_stitch.odb

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $::env(TILE_DENSITY)
write_db $tile_dir/3_2_global.odb
write_def $tile_dir/3_2_global.def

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
source flow/tile/report.tcl
