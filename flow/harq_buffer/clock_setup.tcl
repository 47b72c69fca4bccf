# Before the tree: clock wires go on M5 to M7
# The placement guides have ended before detailed placement
# (place_repair.tcl), so the tree builder's buffers stand by their registers.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
