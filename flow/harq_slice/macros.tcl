# SRAM placement: four columns of two, flush with the north and east core edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ux [expr {double([$core xMax]) / $dbu}]
# The block's top edge is flush with the core to within one M4 pitch, on a
# multiple of 0.048 um, where every SRAM pin falls on an M4 track.
set block_uy [expr {floor(double([$core yMax]) / $dbu / 0.048 + 1e-6) * 0.048}]

# Banks by index
# Each wrapper instance name carries its bank number (the first number in it).
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> bank]} {
    error "SRAM [$inst getName] has no bank number in its name"
  }
  lappend banks [list $bank [$inst getName]]
}
if {[llength $banks] != 8} {
  error "expected 8 SRAMs of fakeram_256x64, found [llength $banks]"
}
set banks [lsort -integer -index 0 $banks]

set sram [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set channel $::env(SRAM_CHANNEL)

# The two banks of a column stand apart by a few M4 pitches, since the lowest
# read pin of the north bank sits 60 nm above its edge and the router could not
# reach it beside the south bank's obstruction.
set stack_gap $::env(SRAM_STACK_GAP)

# Columns from west to east
# The SRAM pins are on its west edge, so the west column of each pair is
# mirrored (MY) and the two face each other across the channel, where the
# banks' address, data and read registers sit. The pairs stand back to back.
set pair_width [expr {2 * $sram_width + $channel}]
set block_lx [expr {$core_ux - 2 * $pair_width}]
set columns {}
foreach pair {0 1} {
  set pair_lx [expr {$block_lx + $pair * $pair_width}]
  lappend columns [list $pair_lx MY]
  lappend columns [list [expr {$pair_lx + $sram_width + $channel}] R0]
}

# Banks 0 to 3 in the west pair, 4 to 7 in the east pair, north row first
set index 0
foreach column $columns {
  lassign $column x orient
  foreach row {1 2} {
    set y [expr {$block_uy - $row * $sram_height - ($row - 1) * $stack_gap}]
    set name [lindex $banks $index 1]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "Macro: bank %d %s at (%.3f, %.3f) %s" [lindex $banks $index 0] $name $x $y $orient]
    incr index
  }
}
puts [format "Macro: block %.3f um wide from x = %.3f, %.3f um tall" \
  [expr {2 * $pair_width}] $block_lx [expr {2 * $sram_height + $stack_gap}]]
