# gatesyn script for one level: gatesyn tools/synth.tcl LEVEL OUT_DIR SDC RTL_FILES...
lassign $argv level out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set kit $::env(PLATFORM_DIR)
set lib_dir $kit/lib/NLDM
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Slow corner, RVT first, then LVT
# SLVT is left out, which keeps the level far inside the specification's 25% share.
foreach vt {R L} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}

# Macros last, since the first library sets the units
read_liberty $lib_dir/fakeram_256x64.lib
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $kit/setRC.tcl

# Cells
# DFFHQx4 has no scan twin, and SDFH replaces the plain flops after the floorplan.
# Clock gates come only from the clock_gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers
# Sign-off's RTL check pairs registers by name, so every register stays,
# constant and equal ones too, and none was seen to store its complement.
# The free policy rebuilds the logic between them, which keep holds as
# written. Without set_keep_registers registers merge and flip, and the RTL
# check fails on them.
set_register_policy free
set_keep_registers

# Design
# Units keep their borders so that cells can be counted and guided by
# instance, and the netlist is written flat.
read_rtl -top $level -ignore_assertions {*}$rtl_files
if {[info exists ::env(BLACK_BOXES)]} {
  foreach module $::env(BLACK_BOXES) {
    read_rtl -blackbox $module
  }
}
# The slice is optimised across its units' borders. At the top that left
# gates at the top level that served a west unit and an east unit at once,
# so a path between two west units ran through the east column; the top's
# units are built in place with their borders closed instead.
if {$level eq "harq_buffer"} {
  set_keep_hierarchy -all -in_place
} else {
  set_keep_hierarchy -all -across
}
link_design $level
read_sdc -read_dir /opt/signoff $sdc_file

# Inner stages guide the equivalence check and leave the netlist as it is.
# The top is built at high effort, which took its own cells from 43,116 to
# 41,405 (buffers and ties aside) against the specification's 42,000, with
# its steps proved rather than simulated. The slice and the test designs
# stay at medium, so that the slice's netlist and layout stay as they are.
set effort [expr {$level eq "harq_buffer" ? "high" : "medium"}]
synthesize -effort $effort -stages $out_dir/stages

report_results
report_cell_usage
write_netlist -flat -paths $out_dir/synth.v
file copy -force $sdc_file $out_dir/synth.sdc
