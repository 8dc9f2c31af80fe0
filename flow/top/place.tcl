source flow/top/setup.tcl
set_routing_layers -signal M2-M7

# Placement and its repairs add several buffers for every cell of the
# netlist, so they take LVT alone, to keep the SLVT share of the level under
# its limit.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# PORT BUFFERS
buffer_ports -inputs -outputs

# FIRST PLACEMENT AND CHAINS
global_placement -density 0.55
source flow/top/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
# The top's cells fill a small share of the spines and channels, so the
# target density only bounds local crowding.
global_placement -timing_driven -density 0.55
set out $::env(TOP_BUILD)
write_db $out/3_global.odb

# REPAIR
# scan_en is held by case analysis in functional mode, so its fan-out to
# every scan flip-flop is buffered only when repair takes such ports too.
estimate_parasitics -placement
repair_design -case_ports

# SETUP REPAIR
# The broadcast and the collector run the height of the die in one cycle, so
# the placed netlist is repaired for setup before the cells are legalized.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# Buffers and repair cells join the supply nets like the rest.
global_connect

# SAVE
write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v

source flow/top/report.tcl
