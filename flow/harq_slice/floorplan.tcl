# Slice outline from the synthesized area
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

# Cell and macro area
# Every plain flop is counted at the size of its scan twin, which replaces it
# once the floorplan is made.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set scan_area [expr {$scan_area + $area}]
}

# Macro block: four columns of two SRAMs, facing pairs across a channel
set sram [$db findMaster fakeram_256x64]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set channel $::env(SRAM_CHANNEL)
set macro_block_width [expr {4 * $sram_width + 2 * $channel}]
set macro_block_height [expr {2 * $sram_height}]

# Core for the starting utilization, die at the outline's aspect
set utilization $::env(STARTING_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)
set space $::env(CORE_SPACE)
set core_needed [expr {$scan_area / $utilization + $macro_area}]
set b [expr {2.0 * $space * (1.0 + $aspect)}]
set c [expr {4.0 * $space * $space - $core_needed}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# The macro block needs the south band below it
set south_band_min 14.0
set least_height [expr {$macro_block_height + $south_band_min + 2 * $space}]
if {$die_height < $least_height} {
  puts "Floorplan: the area gives a die $die_height um tall, under the $least_height um that the macro block and the south band need"
  set die_height $least_height
}

# Whole rows in the core, and a die height on a 5 nm step so that its width
# at the aspect stays on the manufacturing grid
set core_ly [expr {ceil($space / $row_height - 1e-6) * $row_height}]
set core_uy [expr {$core_ly + round(($die_height - 2 * $space) / $row_height) * $row_height}]
set die_height [expr {ceil(($core_uy + $space) / 0.005 - 1e-6) * 0.005}]
set die_width [expr {$aspect * $die_height}]
set core_lx [expr {ceil($space / $site_width - 1e-6) * $site_width}]
set core_ux [expr {$core_lx + floor(($die_width - $space - $core_lx) / $site_width + 1e-6) * $site_width}]

set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set free_area [expr {$core_area - $macro_area}]
puts [format "Floorplan: cells %.1f um2 as synthesized, %.1f um2 with scan flops; SRAMs %.1f um2" \
  $cell_area $scan_area $macro_area]
puts [format "Floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts [format "Floorplan: starting utilization %.1f%% of the %.1f um2 outside the SRAMs" \
  [expr {100.0 * $scan_area / $free_area}] $free_area]
puts [format "Floorplan: west part %.1f um wide, south band %.1f um tall" \
  [expr {$core_ux - $core_lx - $macro_block_width}] [expr {$core_uy - $core_ly - $macro_block_height}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
