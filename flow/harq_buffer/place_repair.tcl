# Before detailed placement: port buffers, the end of the guides, repair and the spare cells
# The units' guides (regions.tcl) place them by the data flow in global
# placement. They end here, once every cell has its place: the buffers that
# repair and the tree add belong to no guide, and with the guides in force
# the detailed placer moved each one out of them to the nearest free rows, up
# to 200 um from its loads. That gave top-32 its 243 ps of clock slew, and a
# setup repair here cells that legalizing pulled back into their guides
# (top-34 and top-35, placed WNS -807 ps).
#
# Input ports first get their buffers (port_buffers.tcl). Setup is then
# repaired on the global placement with ideal clocks, and slew and load
# limits after it, before the cells are legalized; top-46 placed at +55.5 ps
# with this, against -448.6 ps (top-45) with the guides kept to the tree.
source [file join [file dirname [info script]] port_buffers.tcl]

set block [ord::get_db_block]
set guides [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Place repair: $guides placement guides removed"

# The flow's detailed placement stage sets no cell limits of its own, so the
# repairs here take DONT_USE_CELLS first. Without it (top-47) they sized two
# inverters on scan chains into clock inverters (CKINVDCx20), which the
# project's chain trace does not follow.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
repair_design_helper

# Spare cells, once repair has placed its buffers
source [file join [file dirname [info script]] .. spare_cells.tcl]
