# After the tree: port budgets from the built tree, then timing repair
# The flow's own repair after the tree is off (SKIP_CTS_REPAIR_TIMING), since
# the port delays must first count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
