# LOW-POWER HOOKS
# The low-power layout scripts call these by name, through their hook procedure, for what only this router offers.
# Without this file the scripts run the plain commands, or go without.

# WORKLOAD POWER
# Placement and repairs price the power of a test given by its dump of the ports, with 1% of power worth
# AREA_PER_POWER% of area. The setting ends with the session.
proc hook_workload_power {vcd scope area_per_power} {
    set_power_test -input_vcd $vcd -scope $scope
    set_opt_config -area_per_power $area_per_power
}

# SLACK FOR POWER
# Timing-driven placement and setup repair give the slack beyond their target to area and power.
proc hook_spend_slack {} {
    set_opt_config -spend_slack 1
}

# STAGE POWER
# The netlist is simulated from the dump of its ports, which leaves every net's activity for report_power.
proc hook_stage_power {vcd scope} {
    report_power_profile -input_vcd $vcd -scope $scope
}
