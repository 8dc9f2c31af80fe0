source flow/tile_lp/setup.tcl

read_db $tile_dir/3_place.odb
read_sdc constraints/hed_tile.func.sdc
source flow/tile_lp/port_margin.tcl
source $rc_script
set_dont_use $lp_dont_use
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER)
workload_power

source flow/tile/clock_gates.tcl

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, an average over all layers. The tree is priced on M5 (19 ohm/um),
# where its trunks are routed, because the stock value builds a deeper and later tree.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TREE
# The skew bound keeps the tree builder from trading the port registers' arrivals for slack inside the tile, since
# the port budgets count from the mean arrival. The copied port gates drive their registers directly.
set_cts_config -skip_nets $copy_nets
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
    -max_skew $::env(TILE_CTS_MAX_SKEW) -max_slew $::env(TILE_CTS_MAX_SLEW)
report_cts -out_file $tile_dir/reports/cts_tree.txt

# USEFUL SKEW
# Each port gate copy is clocked through one BUFx2, about 20 ps at SS after the tree balanced it. Its enable check
# gains that much, its registers stay within 30 ps of the mean arrival, and the hold that their inputs lose is
# repaired at the ports.
foreach copy $copies {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $copy/CLK] \
        -buffer_name ${copy}_delay -net_name ${copy}_clock
}

# CONSTRAINTS AGAIN
# With the tree built, the port budgets count from a reference pin at the mean arrival.
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc constraints/hed_tile.func.sdc }
source flow/tile_lp/port_margin.tcl
puts $sdc_messages
set_propagated_clock [all_clocks]
estimate_parasitics -placement
workload_power

# HOLD CELLS
# Delay cells pad hold in fewer and quieter cells than buffers. Both thresholds are offered, so that a scan input
# that shift mode pads is not padded past its functional setup.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
source flow/tile_lp/repair.tcl
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

write_db $tile_dir/4_cts.odb
write_def $tile_dir/4_cts.def

set stage cts
set stage_lines {}
source flow/tile_lp/report.tcl
