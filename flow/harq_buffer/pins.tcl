# Top pins: streams and load on the west, decoder and drain on the east, APB, clocks and test on the north
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set west [ports_like {llr* load*}]
set east [ports_like {dec_* drain_*}]
set north [ports_like {apb_* clk pclk preset_n scan_* test_mode}]
set reset [ports_like {rst_n}]

# West and east pins centred on the spine
# Two tracks apart on M4 and M6, with half as much again for the placer.
proc edge_span {count} {
  set per_um [expr {1.0 / 0.096 + 1.0 / 0.128}]
  return [expr {1.5 * $count / $per_um + 2.0}]
}
set middle [expr {$height / 2.0}]
foreach {side pins} [list left $west right $east] {
  set half [expr {[edge_span [llength $pins]] / 2.0}]
  set_io_pin_constraint -pin_names $pins \
    -region [format "%s:%.2f-%.2f" $side [expr {$middle - $half}] [expr {$middle + $half}]]
}
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" 2.0 [expr {$width - 2.0}]]

# The core reset enters at the middle of the north edge, above its
# synchronizer, which resets the port registers of both edges within a cycle.
set_io_pin_constraint -pin_names $reset \
  -region [format "top:%.2f-%.2f" [expr {$width / 2.0 - 30.0}] [expr {$width / 2.0 + 30.0}]]

puts "Pins: west [llength $west], east [llength $east], north [expr {[llength $north] + [llength $reset]}]"
set placed [expr {[llength $west] + [llength $east] + [llength $north] + [llength $reset]}]
set signal_ports [llength [ports_like *]]
if {$placed != $signal_ports} {
  error "pins: $placed of $signal_ports ports have a side"
}
