# PORT PATHS FOR THE TOP
# The top's broadcast, program and map buses close on the time that release 1.1's tile left them at its inputs.
# Priced for power, the input paths took 30 ps more of their budget (hdr_in_data's setup in the timing view rose
# from -18 to +12 ps at SS), and the top's broadcast missed by 146 ps after routing. The repairs here keep that
# time in hand: inside the tile every input budget is shorter by TILE_INPUT_MARGIN than the constraints give.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {640 + $::env(TILE_INPUT_MARGIN)}] \
    [get_ports {hdr_in_valid hdr_in_data[*] prog_data[*] lmap_data[*] qmap_data[*]}]
