source flow/top_lp/setup.tcl
source flow/top/long_nets.tcl
set_routing_layers -signal M2-M7

# COLLECTOR
source flow/top/collector_chain.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# FIRST PLACEMENT AND CHAINS
global_placement -density 0.55
source flow/top/scan_stitch.tcl

# LONG NETS
# The broadcast from the dispatch register runs up to 430 um each way along
# the column, and so do the collector chains and the map buses. From the
# first placement on, they are kept to M4 to M7, whose vertical runs take M7
# at 12.5 ohm/um against 32 on M2 and M3. Nets behind new buffers keep the
# same layers.
set long [long_nets 100.0]
puts "long nets: [llength $long]"
hook place $long

# ROOM FOR WIRES
# Two kinds of area are held to a share of their rows during global
# placement. The gap between the SRAM stack and the column (40%) takes every
# net to the west pins of tiles 2 to 4, the SRAM pins and the broadcast that
# passes the stack, and only M6 can leave it over the SRAMs. The channels
# (20%) carry the tiles' south pins and the links across the column, and
# spine cells that settle there send their wires through the channel mouths
# twice. The blockages go once the cells are spread, since the taps stand in
# them and the DEF keeps no partial blockage that every reader takes.
source flow/top/wire_room.tcl

# TIMING-DRIVEN PLACEMENT
# The top's cells fill a small share of the spines and channels, so the
# target density only bounds local crowding.
global_placement -timing_driven -routability_driven -density 0.55
foreach blockage $wire_room {
  odb::dbBlockage_destroy $blockage
}
set out $::env(TOP_BUILD)
write_db $out/3_global.odb

# SPARE CELLS
if {$::env(TOP_SPARES) ne ""} {
  source flow/spares.tcl
  place_spares {*}$::env(TOP_SPARES)
}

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

# LONG NETS AGAIN
# Repair has cut the long nets into pieces. Only the pieces that still run
# along the column keep to M4 to M7, and the short ones into the tiles' pins
# get every layer back.
set long [long_nets 100.0]
puts "long nets after repair: [llength $long]"
hook place_again $long

# SAVE
write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v

set stage place
source flow/top_lp/report.tcl
