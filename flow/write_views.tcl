# Abstract and timing view of a level, for one corner
# Each corner is written in a session of its own, since with several loaded
# every view takes the slow corner's clock-to-output.
source [file dirname [info script]]/libraries.tcl
set corner $::env(CORNER_NAME)
set views $::env(VIEWS)
set level $::env(LEVEL)

foreach file [corner_libraries $corner] {
  read_liberty $file
}

# Placed views, for CI, have ideal clocks and wires estimated from placement
set placed [expr {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) eq "placed"}]
if {$placed} {
  read_db $::env(RESULTS)/3_place.odb
} else {
  read_db $::env(RESULTS)/6_final.odb
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# The kit has one set of extraction rules, so the slow session extracts and
# the other corners read the same SPEF.
if {$placed} {
  estimate_parasitics -placement
} else {
  set spef $views/$level.spef
  if {$corner eq "slow"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
}

set tag [dict get {slow SS typical TT fast FF} $corner]
write_timing_model -library_name ${level}_$tag -cell_name $level $views/${level}_$tag.lib
report_worst_slack -max
report_worst_slack -min
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$level.v
  write_sdc $views/$level.sdc
}
