# STAGE POWER
# The workload's port activity from the testbench's dump drives a simulation of the stage's netlist over the window
# of full issue that sign-off takes. Wires are extracted after routing and estimated before.
set ::env(TOP_DB) $::env(POWER_DB)
set placed [expr {$::env(POWER_PARASITICS) eq "placement"}]
if {!$placed} {
  set ::clock_tree_built 1
}
source flow/top_lp/setup.tcl
if {!$placed} {
  set_propagated_clock [all_clocks]
}

if {$::env(POWER_PARASITICS) in {placement cts}} {
  estimate_parasitics -placement
} else {
  read_spef $::env(POWER_PARASITICS)
}

report_power_profile -input_vcd $::env(POWER_VCD) -scope $::env(POWER_SCOPE)
report_power > $::env(POWER_OUT)
report_power -instances [get_cells *] -digits 6 > $::env(POWER_OUT).instances
