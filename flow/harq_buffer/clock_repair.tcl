# After the top's tree: port budgets from the built tree, then setup repair
# Hold waits for the global route, whose wires it then reads: with a
# hand-built trunk, estimated clock wires read several times slower than they
# routed, and hold repair here answered skew that was not there with up to
# 0.9 ns of delay cells a path.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

report_clock_skew -setup
report_worst_slack -max

repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
