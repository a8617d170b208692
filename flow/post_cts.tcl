# After the clock tree

# Read the constraints again, so port budgets count from the built tree
set ::clock_tree_built 1
source $::env(TDEC_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
