# Constraints of one mode as plain SDC, resolved on the routed database
# The project's mode files take their port budgets from the mean clock arrival of this layout, so they are
# read here with the tree built and the parasitics loaded, and written back with every value in place.
source [file dirname [info script]]/libraries.tcl

foreach file [corner_libraries slow] {
  read_liberty $file
}
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 4 $::env(OUT_SDC)
