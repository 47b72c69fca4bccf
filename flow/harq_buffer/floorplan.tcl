# Top outline from the slice's size: two rows of four slices around the spine
set db [ord::get_db]
set slice [$db findMaster harq_slice]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

# Widths across, from west to east
set width [expr {$::env(WEST_COLUMN) + 4 * $slice_width + 3 * $::env(SLICE_CHANNEL) + $::env(EAST_COLUMN)}]

# North and south margins take up what the aspect leaves
# Where the margins would fall under their least width, the columns grow instead.
set aspect $::env(OUTLINE_ASPECT)
set height [expr {$width / $aspect}]
set margin [expr {($height - 2 * $slice_height - $::env(SPINE)) / 2.0}]
set west $::env(WEST_COLUMN)
set east $::env(EAST_COLUMN)
if {$margin < $::env(LEAST_MARGIN)} {
  set margin $::env(LEAST_MARGIN)
  set height [expr {2 * $slice_height + $::env(SPINE) + 2 * $margin}]
  set grow [expr {($aspect * $height - $width) / 2.0}]
  set west [expr {$west + $grow}]
  set east [expr {$east + $grow}]
  set width [expr {$aspect * $height}]
}

# Height on the manufacturing grid, width exactly three times it
set height [expr {floor($height * 1000.0 + 1e-6) / 1000.0}]
set east [expr {$east + $aspect * $height - $width}]
set width [expr {$aspect * $height}]

set space $::env(CORE_SPACE)
set core_lx [expr {ceil($space / 0.054 - 1e-6) * 0.054}]
set core_ly [expr {ceil($space / 0.270 - 1e-6) * 0.270}]
set core_ux [expr {$core_lx + floor(($width - $space - $core_lx) / 0.054 + 1e-6) * 0.054}]
set core_uy [expr {$core_ly + floor(($height - $space - $core_ly) / 0.270 + 1e-6) * 0.270}]

puts [format "Floorplan: slice %.3f x %.3f um" $slice_width $slice_height]
puts [format "Floorplan: die %.3f x %.3f um (%.4f:1)" $width $height [expr {$width / $height}]]
puts [format "Floorplan: west column %.2f um, east column %.2f um, channels %.1f um, spine %.1f um, north and south margins %.3f um" \
  $west $east $::env(SLICE_CHANNEL) $::env(SPINE) $margin]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
