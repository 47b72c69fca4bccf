# Power of a routed level at the typical corner, with the workload's activity
# ACTIVITY holds one set_power_activity file for each instance of the level in the simulation. Each is applied
# in turn and reported on its own.
source [file dirname [info script]]/libraries.tcl

foreach file [corner_libraries typical] {
  read_liberty $file
}
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Activity that the simulation does not give
# Inputs without a figure toggle at 0.1 of the clock with a duty of 0.5, and OpenSTA propagates activity from
# the inputs and register outputs through the logic to every other net.
set_power_activity -input -activity 0.1 -duty 0.5

foreach activity $::env(ACTIVITY) {
  source $activity
  puts "POWER BEGIN [file rootname [file tail $activity]]"
  report_power -digits 6
  puts "POWER END"
  report_activity_annotation
}
puts "nets [llength [get_nets *]] pins [llength [get_pins *]]"
