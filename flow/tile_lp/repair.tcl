# SETUP
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)

# HOLD INSIDE THE TILE
# Paths between registers keep a margin for what flat timing at the top adds. A scan chain link is one wire from QN
# to SI, and most links lie within 10 ps of their check, so the chains get the smaller margin and the data pins the
# full one. The scan inputs are set aside for the second round only. Paths from the input ports wait for the port
# round, which pads them with buffers alone.
set_false_path -hold -from [all_inputs -no_clocks]
repair_timing -hold -hold_margin $::env(TILE_CHAIN_HOLD_MARGIN)
set scan_inputs {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin name] eq "SI"} {
        lappend scan_inputs $pin
    }
}
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
unset_path_exceptions -hold -to $scan_inputs
unset_path_exceptions -hold -from [all_inputs -no_clocks]

# HOLD AT THE PORTS
# Only the scan ports meet the tester in shift mode: scan_in and scan_out pass straight between the top's pins and
# the tile's chains, and may change as early as the mean clock arrival (0 ps against 40 in functional mode). Every
# other port meets a register of the top in both modes, so the functional budget of 40 ps stands for it in shift
# mode too. Port paths get a small margin only, because at the top a register and its wire come before every input.
# Buffers alone pad them: a delay cell's coarser steps padded scan_in past the functional setup of its first
# flip-flop's scan input, which sign-off times (-1.1 ps, lp-tile-2).
set_dont_use [get_lib_cells HB*]
set shift_ports [at_mean_arrival clk]
set_input_delay {*}$shift_ports -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_ports -min 0 [get_ports {scan_out[*]}]
repair_timing -hold -hold_margin $::env(TILE_PORT_HOLD_MARGIN)

# CHAIN ENDS
# Each chain's last flip-flop drives a scan_out pin that the top wires straight to one of its own output pins. In
# flat timing the output's budget counts from the mean arrival of every register in the array, which lies later than
# the top's own, so the chain end keeps a larger margin than the other ports. Every other endpoint is set aside for
# this round only.
set other_ends [concat [all_registers -data_pins] [get_ports {hdr_out_* lmap_valid lmap_addr[*] qmap_valid qmap_addr[*]}]]
set_false_path -hold -to $other_ends
repair_timing -hold -hold_margin $::env(TILE_CHAIN_END_HOLD_MARGIN)
unset_path_exceptions -hold -to $other_ends
