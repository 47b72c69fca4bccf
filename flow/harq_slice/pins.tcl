# Slice pins: data in on the west, out on the east, settings and test on the north
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]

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

# Edge length for a set of pins on two layers
# Pins stand two tracks apart on each layer (M4 0.096 um, M6 0.128 um on the
# west and east edges), and we leave half as much again for the placer.
proc edge_span {count} {
  set per_um [expr {1.0 / 0.096 + 1.0 / 0.128}]
  return [expr {1.5 * $count / $per_um + 2.0}]
}

set west [ports_like {llr_* load_* blk_*}]
set east [ports_like {rd_* drain_* st_*}]
set north [ports_like {cfg_* scan_* test_mode clk rst_n}]

# West and east pins at the south ends, next to the top's spine
set start 1.0
set west_end [expr {$start + [edge_span [llength $west]]}]
set east_end [expr {$start + [edge_span [llength $east]]}]
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" $start $west_end]
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" $start $east_end]

# North pins west of the SRAM block, above the compressors and the combiner
set macro_lx [expr {double([$die xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_lx [expr {min($macro_lx, double([[$inst getBBox] xMin]) / $dbu)}]
  }
}
set north_end [expr {$macro_lx - 2.0}]
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" 2.0 $north_end]

puts [format "Pins: west %d (y %.1f to %.1f), east %d (y %.1f to %.1f), north %d (x 2.0 to %.1f)" \
  [llength $west] $start $west_end [llength $east] $start $east_end [llength $north] $north_end]

set placed [expr {[llength $west] + [llength $east] + [llength $north]}]
set signal_ports [llength [ports_like *]]
if {$placed != $signal_ports} {
  error "pins: $placed of $signal_ports ports have a side"
}
