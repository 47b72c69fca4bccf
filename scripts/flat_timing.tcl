# Flat timing of the top with every slice at gate level, one corner and mode
source [file dirname [info script]]/../flow/libraries.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set development [expr {$top_spef eq ""}]

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

proc need_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "no $what at $path"
  }
}

# Drivers that the parasitics leave out, keyed by level and kind ({u_slice3 partial} and so on)
proc unannotated_drivers {} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set totals {}
  set found {}
  set kind ""
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set kind unannotated
      dict set totals $kind $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set kind partial
      dict set totals $kind $count
    } elseif {$kind ne "" && [string trim $line] ne ""} {
      set pin [string trim $line]
      set scope top
      regexp {^(u_slice\d+)/} $pin -> scope
      dict lappend found [list $scope $kind] $pin
    } elseif {[string trim $line] ne ""} {
      fail "unparsed line of report_parasitic_annotation: $line"
    }
  }
  if {![dict exists $totals unannotated] || ![dict exists $totals partial]} {
    fail "report_parasitic_annotation gave no counts"
  }
  set listed 0
  foreach pins [dict values $found] {
    incr listed [llength $pins]
  }
  if {$listed != [dict get $totals unannotated] + [dict get $totals partial]} {
    fail "report_parasitic_annotation listed $listed drivers against its counts $totals"
  }
  return $found
}

proc spef_design {path} {
  set channel [open $path]
  set design ""
  for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} {
      break
    }
  }
  close $channel
  return $design
}

# Libraries
# The slice's own Liberty view stays out, so that every copy links from its netlist.
unset -nocomplain ::env(BLOCK_VIEWS)
foreach file [corner_libraries $corner] {
  need_file $file "library"
  read_liberty $file
}
report_units

# Netlists
need_file $::env(FLAT_SLICE_NETLIST) "slice netlist"
need_file $::env(FLAT_TOP_NETLIST) "top netlist"
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes harq_buffer]} {
  fail "harq_buffer does not link: some cells have no library view"
}

set slices {}
foreach cell [get_cells -quiet -filter "ref_name == harq_slice" *] {
  if {![get_property $cell is_hierarchical]} {
    fail "[get_full_name $cell] is linked as a leaf cell, not from the slice netlist"
  }
  lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}} {
  fail "slice copies found: [join $slices], expected u_slice0 to u_slice7"
}
puts "flat: linked [sta::network_leaf_instance_count] leaf cells, slices [join $slices]"

# Nets with loads and no driver
set open {}
foreach net [get_nets -hierarchical *] {
  if {[llength [sta::net_driver_pins $net]] == 0 && [llength [sta::net_load_pins $net]] > 0} {
    lappend open [get_full_name $net]
  }
}
if {[llength $open] > 0} {
  fail "[llength $open] loaded nets have no driver, first [lindex $open 0]"
}

# Parasitics
# Every driver is counted by level before any SPEF is read, so that each
# level's annotated nets can be held against all of its nets.
set drivers {}
dict for {key pins} [unannotated_drivers] {
  dict incr drivers [lindex $key 0] [llength $pins]
}
foreach scope [concat top $slices] {
  if {![dict exists $drivers $scope] || [dict get $drivers $scope] == 0} {
    fail "no drivers found in $scope"
  }
}

if {!$development} {
  need_file $top_spef "top SPEF"
  set design [spef_design $top_spef]
  if {$design ne "harq_buffer"} {
    fail "top SPEF $top_spef is of design '$design', not harq_buffer"
  }
  read_spef $top_spef
}
need_file $slice_spef "slice SPEF"
set design [spef_design $slice_spef]
if {$design ne "harq_slice"} {
  fail "slice SPEF $slice_spef is of design '$design', not harq_slice"
}
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# Annotation
# A driver left without parasitics fails wherever its net has a load.
# Unloaded outputs (adder carries, unused ports) need none. In development
# the top's own wires have no SPEF, so only the slices are held to it.
set left [unannotated_drivers]
set faults 0
foreach scope [concat top $slices] {
  set unannotated {}
  set partial {}
  if {[dict exists $left [list $scope unannotated]]} {
    set unannotated [dict get $left [list $scope unannotated]]
  }
  if {[dict exists $left [list $scope partial]]} {
    set partial [dict get $left [list $scope partial]]
  }
  set total [dict get $drivers $scope]
  set annotated [expr {$total - [llength $unannotated] - [llength $partial]}]
  if {$development && $scope eq "top"} {
    puts "flat: annotation $scope drivers $total annotated $annotated unannotated [llength $unannotated]\
      partial [llength $partial] (development: the top has no SPEF)"
    continue
  }
  set loaded 0
  foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [sta::net_load_pins $net]] > 0} {
      incr loaded
      if {$loaded <= 10} {
        puts "flat: no parasitics on the loaded net of $name"
      }
    }
  }
  puts "flat: annotation $scope drivers $total annotated $annotated unannotated [llength $unannotated]\
    loaded_unannotated $loaded partial [llength $partial]"
  # Boundary nets of a slice are partial until the top's SPEF joins them.
  if {[llength $partial] > 0 && !$development} {
    foreach name [lrange $partial 0 9] {
      puts "flat: parasitics only in part on the net of $name"
    }
  }
  if {$loaded > 0 || ([llength $partial] > 0 && !$development)} {
    incr faults
  }
}
if {$faults > 0} {
  fail "the SPEF files annotate too few nets in $faults of [expr {[llength $slices] + 1}] levels"
}

# Constraints
# The trees are built in both levels, so clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Setup and hold
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "flat: endpoints [sta::endpoint_count]"
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {slew cap fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 -fields {slew cap fanout} > $reports/hold_paths.rpt
report_checks -path_delay max -group_path_count 200 -slack_max 0 -format end -digits 1 > $reports/setup_failing.rpt
report_checks -path_delay min -group_path_count 200 -slack_max 0 -format end -digits 1 > $reports/hold_failing.rpt
puts "flat: done $mode $corner"
