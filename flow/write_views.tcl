# Abstract and timing view of the placed slice, for one corner
# Each corner is written in a session of its own, since with several loaded
# every view takes the slow corner's clock-to-output.
source [file dirname [info script]]/libraries.tcl
set corner $::env(CORNER_NAME)
set views $::env(VIEWS)

foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
set tag [dict get {slow SS typical TT fast FF} $corner]
write_timing_model -library_name harq_slice_$tag -cell_name harq_slice $views/harq_slice_$tag.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/harq_slice.lef
}
