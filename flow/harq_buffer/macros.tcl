# Slice placement: north row R0 and south row MX, west and east pins facing the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set slice [[ord::get_db] findMaster harq_slice]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set channel $::env(SLICE_CHANNEL)

# Margins and columns as the floorplan sized them
set margin [expr {($height - 2 * $slice_height - $::env(SPINE)) / 2.0}]
set nominal [expr {$::env(WEST_COLUMN) + 4 * $slice_width + 3 * $channel + $::env(EAST_COLUMN)}]
set west [expr {$::env(WEST_COLUMN) + max(0.0, ($width - $nominal) / 2.0)}]

# u_slice0 to u_slice3 west to east in the north row, u_slice4 to u_slice7 below
# Without -exact, place_macro puts each copy, mirrored or not, on the tracks.
for {set index 0} {$index < 8} {incr index} {
  set name u_slice$index
  if {[$block findInst $name] eq "NULL"} {
    error "no slice instance $name"
  }
  set column [expr {$index % 4}]
  set x [expr {$west + $column * ($slice_width + $channel)}]
  if {$index < 4} {
    set y [expr {$height - $margin - $slice_height}]
    set orient R0
  } else {
    set y $margin
    set orient MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro: %s at (%.3f, %.3f) %s" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient]
}

source [file join [file dirname [info script]] regions.tcl]
