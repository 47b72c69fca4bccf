# Timing of the placed design at both corners, and its DEF
source [file dirname [info script]]/libraries.tcl
set results $::env(RESULTS)
set level $::env(LEVEL)

define_corners slow fast
foreach corner {slow fast} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup, which binds at the slow corner, and hold, which binds at the fast one
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_count 5 -endpoint_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 400 -slack_max 0 -format end -digits 1 \
  > placed_failing.rpt

# Size
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master getType] eq "BLOCK" ? "macro" : \
    [string match TAPCELL* [$master getName]] ? "tap" : "cell"}]
  dict incr counts $kind
}
puts "Placed: [llength [$block getInsts]] instances ($counts)"
report_design_area

# Cells by unit
source [file dirname [info script]]/cell_counts.tcl

write_def placed.def
