# Before the tree: the placement guides end, and clock wires go on M5 to M7
# The units' guides (regions.tcl) place them by the data flow. From here on
# the cells stand where placement put them, but the buffers that the tree and
# the repairs add belong to no guide, and with the guides still in force the
# detailed placer moved each one out of them to the nearest free rows: tree
# buffers stood up to 200 um from their registers, their leaf nets reached
# 243 ps of slew at sign-off, and the local trees differed by 170 ps (top-32).
# With the guides gone, the tree builder's own tree kept the registers'
# estimated arrivals within 32 ps of each other at the slow corner, where a
# hand-built trunk along the spine spread them over 150 ps.
set block [ord::get_db_block]
set guides [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Clock: $guides placement guides removed"

# The tree's wires go on the upper layers, where they are fastest.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
