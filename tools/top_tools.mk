# TOP LAYOUT HOOKS
# The router's own commands that the top's layout scripts call by name.
export TOP_HOOKS := tools/top_hooks.tcl

# TOP SYNTHESIS
# The synthesis script of the top, written into the build folder by the rule
# that runs it. The tiles stay black boxes, known from their slow Liberty
# view, and the SRAMs from the kit's. Macro views are read after the cells,
# whose units the constraints use.
define synth_top_script
source flow/common.tcl
set_thread_count $(TOOL_THREADS)

foreach file [corner_libs SS] {
    read_liberty $$file
}
foreach file {$(TOP_MACRO_LIBS)} {
    read_liberty $$file
}
read_lef $$tech_lef {*}$$cell_lefs
set_dont_use $$dont_use
set_tie_cells -low $$tie_low -high $$tie_high
flow_source $$rc_script
set_layout_estimate -figures {leak_price 0.5}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $$::env(SYNTH_TOP) {*}$$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $$::env(SYNTH_SDC)

synthesize -stages $$::env(SYNTH_OUT)/stages
report_results > $$::env(SYNTH_OUT)/reports/synth_results.txt
report_cell_usage > $$::env(SYNTH_OUT)/reports/synth_cells.txt
report_estimate > $$::env(SYNTH_OUT)/reports/synth_estimate.txt
write_netlist $$::env(SYNTH_OUT)/1_synth.v
endef

# $(call write_synth_top_script,FILE)
write_synth_top_script = $(file > $(1),$(synth_top_script))
