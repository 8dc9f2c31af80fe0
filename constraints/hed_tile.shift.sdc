# CLOCK
# The kit's libraries count in ps and fF, and so does this file.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROL
# Shift mode holds scan_en high, so every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The tester drives and samples scan_in and scan_out, which the top passes straight to its own pins, at half the
# 10 ns shift period, so they may change as early as the mean clock arrival. Every other port meets a register of
# the top, which shifts on the same clock, so those ports keep the functional mode's 40 ps (hed_top registers every
# tile input and output; rst_n comes from a register of the top, and scan_en is held by case analysis).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set other_inputs [get_ports {hdr_in_valid hdr_in_data[*] prog_data[*] lmap_data[*] qmap_data[*] rst_n scan_en}]
set other_outputs [get_ports {hdr_out_valid hdr_out_data[*] hdr_out_len[*] hdr_out_used[*] hdr_out_error lmap_valid lmap_addr[*] qmap_valid qmap_addr[*]}]

set_input_delay {*}$outside -max 5000 [concat $scan_inputs $other_inputs]
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside -min 40 $other_inputs
set_output_delay {*}$outside -max 5000 [concat $scan_outputs $other_outputs]
set_output_delay {*}$outside -min 0 $scan_outputs
set_output_delay {*}$outside -min 40 $other_outputs
