# SETTINGS FROM MAKE
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
source flow/common.tcl
set_thread_count 4

# LIBRARIES
foreach file [corner_libs SS] {
    read_liberty $file
}
read_lef $tech_lef {*}$cell_lefs
set_dont_use $dont_use
set_tie_cells -low $tie_low -high $tie_high
flow_source $rc_script

# An SLVT cell counts as half again its size, against 4% by default, so that SLVT stays on the paths that need it.
set_layout_estimate -figures {leak_price 0.5}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the equivalence and sign-off checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_estimate > $out/reports/synth_estimate.txt
write_netlist $out/1_synth.v
