source flow/tile_lp/setup.tcl

# STAGE POWER
# The workload's port activity from the testbench's dump drives a simulation of the stage's netlist over the window
# of full issue that sign-off takes. Wires are extracted after routing and estimated before.
read_db $::env(POWER_DB)
set placed [expr {$::env(POWER_PARASITICS) eq "placement"}]
if {!$placed} {
    set ::clock_tree_built 1
}
read_sdc constraints/hed_tile.func.sdc
if {!$placed} {
    set_propagated_clock [all_clocks]
}
source $rc_script

if {$::env(POWER_PARASITICS) in {placement cts}} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef $::env(POWER_PARASITICS)
}

if {![hook stage_power $::env(POWER_VCD) $::env(POWER_SCOPE)]} {
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
}
report_power > $::env(POWER_OUT)
report_power -instances [get_cells *] -digits 6 > $::env(POWER_OUT).instances
