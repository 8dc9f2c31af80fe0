# SCAN PATHS
# Functional mode holds scan_en low, which leaves every scan input untimed. The flow sets it free, so that hold is
# repaired on the chains too. Setup from scan_en counts only at the 10 ns shift clock and is left out here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
