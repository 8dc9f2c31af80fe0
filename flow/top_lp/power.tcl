# STAGE POWER
# The workload's port activity from the testbench's dump drives a simulation of the stage's netlist over the window
# of full issue that sign-off takes. Wires are extracted after routing and estimated before.
set ::env(TOP_DB) $::env(POWER_DB)
set placed [expr {$::env(POWER_PARASITICS) eq "placement"}]
if {!$placed} {
  set ::clock_tree_built 1
}
source flow/top_lp/setup.tcl
if {[info exists ::env(LP_HOOKS)] && $::env(LP_HOOKS) ne ""} {
  source $::env(LP_HOOKS)
}
if {!$placed} {
  set_propagated_clock [all_clocks]
}

if {$::env(POWER_PARASITICS) in {placement cts}} {
  estimate_parasitics -placement
} else {
  read_spef $::env(POWER_PARASITICS)
}

if {![hook stage_power $::env(POWER_VCD) $::env(POWER_SCOPE)]} {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
}
report_power > $::env(POWER_OUT)
report_power -instances [get_cells *] -digits 6 > $::env(POWER_OUT).instances
