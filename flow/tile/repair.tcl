# SETUP
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)

# HOLD INSIDE THE TILE
# Paths between registers keep a margin for what flat timing at the top adds. A scan chain link is one wire from QN
# to SI, and most links lie within 10 ps of their check, so the chains get the smaller margin and the data pins the
# full one. The scan inputs are set aside for the second round only.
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

# HOLD AT THE PORTS
# Shift mode lets every port change as early as the mean clock arrival (0 ps against 40 in functional mode), and
# its hold checks are those of functional mode. Port paths get a small margin only, because at the top a register
# and its wire come before every input.
set shift_ports [at_mean_arrival clk]
set_input_delay {*}$shift_ports -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift_ports -min 0 [all_outputs]
repair_timing -hold -hold_margin $::env(TILE_PORT_HOLD_MARGIN)
