# Routed-database hold ECO at the fast corner alone (laypnr's repair_routed_timing)
# RESULTS, LEVEL_SDC, PLATFORM_DIR and ECO_FAST_HOLD_MARGIN come from tools/flow.mk.
# With both corners loaded the fast corner takes the slow delays, so hold is
# mended again in a session of its own after the ECO of both corners.
source $::env(FLOW_ROOT)/flow/libraries.tcl
define_corners fast
foreach file [corner_libraries fast] {
  read_liberty -corner fast $file
}
read_db $::env(RESULTS)/5_2_route.odb
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

extract_parasitics -ext_model_file $rules
report_worst_slack -min
report_tns -min

repair_routed_timing -setup_margin 0 -hold_margin $::env(ECO_FAST_HOLD_MARGIN) -extract_args [list -ext_model_file $rules] \
  -hold_args [list -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)]

extract_parasitics -ext_model_file $rules
report_worst_slack -min
report_tns -min
check_placement -verbose
write_db $::env(RESULTS)/5_2_route.odb
