set ::clock_tree_built 1
source flow/top_lp/setup.tcl
set out $::env(TOP_BUILD)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD IN SHIFT MODE
# The functional constraints leave the scan inputs of the chains out of hold,
# because there the chains cross clk, the AXI clock and the clock gates. In
# shift mode the gates are open and one clock drives every register, every
# input may change at the mean clock arrival, and the chains and the paths
# from the reset and scan pins need hold cells of their own. This session
# reads the shift constraints alone and repairs hold at FF.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
if {![hook repair_hold 5]} {
  repair_timing -hold -hold_margin 5
}
detailed_placement
check_placement
global_connect

# SAVE
write_db $out/4_1_shift.odb
write_def $out/4_1_shift.def

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
