# Global route of the placed design, for congestion and overflow
source [file dirname [info script]]/libraries.tcl
foreach file [corner_libraries slow] {
  read_liberty $file
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(RESULTS)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Slices route up to M6, the top up to M7
set top_layer [dict get {harq_slice M6 harq_buffer M7} $::env(LEVEL)]
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

global_route -congestion_iterations 30 -allow_congestion -congestion_report_file congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
