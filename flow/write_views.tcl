# Abstract and timing view of the routed slice, for one corner
# Each corner is written in a session of its own, since with several loaded
# every view takes the slow corner's clock-to-output.
source [file dirname [info script]]/libraries.tcl
set corner $::env(CORNER_NAME)
set views $::env(VIEWS)

foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# The kit has one set of extraction rules, so the slow session extracts and
# the other corners read the same SPEF.
set spef $views/harq_slice.spef
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

set tag [dict get {slow SS typical TT fast FF} $corner]
write_timing_model -library_name harq_slice_$tag -cell_name harq_slice $views/harq_slice_$tag.lib
report_worst_slack -max
report_worst_slack -min
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/harq_slice.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/harq_slice.v
  write_sdc $views/harq_slice.sdc
}
