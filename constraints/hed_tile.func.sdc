# CLOCK
# The kit's libraries count in ps and fF, and so does this file.
create_clock -name clk -period 840 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROL
# scan_en is low in functional mode, so the shift path through every scan flip-flop and clock gate is timed in shift mode only.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port is registered inside the tile, and the top owns the wire to the neighbouring register, so each port keeps
# 840 - 640 - 25 = 175 ps for itself, counted from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# header in, west edge
set_input_delay {*}$outside -max 640 [get_ports {hdr_in_valid hdr_in_data[*]}]
set_input_delay {*}$outside -min 40 [get_ports {hdr_in_valid hdr_in_data[*]}]

# program and maps, south edge
set_input_delay {*}$outside -max 640 [get_ports {prog_data[*] lmap_data[*] qmap_data[*]}]
set_input_delay {*}$outside -min 40 [get_ports {prog_data[*] lmap_data[*] qmap_data[*]}]
set_output_delay {*}$outside -max 640 [get_ports {lmap_valid lmap_addr[*] qmap_valid qmap_addr[*]}]
set_output_delay {*}$outside -min 40 [get_ports {lmap_valid lmap_addr[*] qmap_valid qmap_addr[*]}]

# header out, east edge
set_output_delay {*}$outside -max 640 [get_ports {hdr_out_valid hdr_out_data[*] hdr_out_len[*] hdr_out_used[*] hdr_out_error}]
set_output_delay {*}$outside -min 40 [get_ports {hdr_out_valid hdr_out_data[*] hdr_out_len[*] hdr_out_used[*] hdr_out_error}]

# reset and scan, south edge
set_input_delay {*}$outside -max 640 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 640 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 40 [get_ports {scan_out[*]}]
