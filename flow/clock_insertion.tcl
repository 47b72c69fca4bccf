# Clock insertion of a routed level at one corner: arrival at every register clock pin and block clock pin
source [file dirname [info script]]/libraries.tcl
set corner $::env(CORNER_NAME)

foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Insertion is reported without the on-chip variation derates, which only sign-off's checks apply.
unset_timing_derate

# Late arrival of the rising edge, against the clock's own edge at the port
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {$late ne "" && $late ne "INF" && $late ne "-INF"} {
      lappend times $late
    }
  }
  return $times
}

proc summary {label clock pins} {
  set times [arrivals $pins]
  if {![llength $times]} {
    error "no arrivals at the $label pins of $clock"
  }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "INSERTION %s %s %s %d %.1f %.1f %.1f" $::corner $clock $label [llength $times] \
    [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Macros (the slices at the top, the SRAMs in a slice) are timed by their own views, so their clock pins are
# reported apart from the registers.
set macro_clocks {}
foreach ref $::env(MACRO_CELLS) {
  foreach cell [get_cells -quiet -filter "ref_name == $ref" *] {
    lappend macro_clocks [get_pins [get_full_name $cell]/clk]
  }
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  summary registers $name [all_registers -clock $name -edge_triggered -clock_pins]
  set pins {}
  foreach pin $macro_clocks {
    if {$name in [lmap each [get_property $pin clocks] {get_name $each}]} {
      lappend pins $pin
    }
  }
  if {[llength $pins]} {
    summary macros $name $pins
  }
}
