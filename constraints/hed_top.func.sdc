# CLOCKS
create_clock -name clk -period 840 [get_ports clk]

# The AXI registers run on the divider's clock gate, which passes one clk pulse
# in two, so the generated clock has clk edges 1, 2 and 5. It is created on the
# gate's output because the registers hang from that pin.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_div*]
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk \
    -edges {1 2 5} [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# TEST PINS
# Functional mode holds scan and test mode off, which closes the scan path and
# the reset bypass of the synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# HEADER PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set_input_delay {*}$core_outside -max 336 [get_ports hdr_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports hdr_in_*]
set_output_delay {*}$core_outside -max 380 [get_ports hdr_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_out_*]

# AXI4-LITE PORT
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]

set_input_delay {*}$axi_outside -max 840 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 840 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

set_output_delay {*}$core_outside -max 420 [get_ports axi_phase]
set_output_delay {*}$core_outside -min 0 [get_ports axi_phase]

# SCAN PORTS
# Functional mode holds scan_en low, so nothing reads scan_in and nobody
# reads scan_out. The ports carry a delay so that they count as constrained,
# and their paths, which run the height of the die to the tiles' chains, are
# timed in shift mode alone.
set_input_delay {*}$core_outside -max 0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# scan_en holds every scan flip-flop on its D input here, so no SI pin is
# ever sampled. The chains were stitched by place, across clk and axi_clk and
# across clock gates, and their links are timed in shift mode, where every
# flip-flop takes the one clock. The proof is the equivalence check of the
# final netlist against the RTL with scan_en and scan_mode held low (make
# eq-final-top), in which no SI pin can reach a register or output.
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SI"]
set_false_path -to $scan_data_pins

# RESETS
# Both resets are asynchronous at the pins and enter two-flop synchronizers on
# clk. The bound keeps the wire to the first stage within one period, and hold
# has no meaning on an asynchronous input.
set_max_delay -ignore_clock_latency 840 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
