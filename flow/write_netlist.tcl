# Netlist of the placed database, without taps, for the equivalence check
read_db $::env(RESULTS)/3_place.odb
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
