# Routed-database ECO for the last timing misses (laypnr's repair_routed_timing)
# RESULTS, LEVEL_SDC, PLATFORM_DIR, the ECO_* margins and options come from
# tools/flow.mk.
# The routed database before fill is repaired on extracted parasitics at the
# slow and fast corners together, routed again where it changed, and written
# back for the flow's fill and final stages.
source $::env(FLOW_ROOT)/flow/libraries.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(RESULTS)/5_2_route.odb
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $rules] \
  -hold_args [list -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)] \
  {*}$::env(ECO_OPTIONS)

report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
check_placement -verbose
write_db $::env(RESULTS)/5_2_route.odb
