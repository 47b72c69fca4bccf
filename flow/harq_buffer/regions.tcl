# Where the top's units stand: column stages in the spine by their column,
# west and east units in their columns
# Sourced after the slices are placed. Channels between slices stay plain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set slice [[ord::get_db] findMaster harq_slice]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set channel $::env(SLICE_CHANNEL)

# Column edges from the placed slices
set column_lx {}
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst u_slice$column] getBBox]
  lappend column_lx [expr {double([$box xMin]) / $dbu}]
}
set spine_ly [expr {double([[[$block findInst u_slice4] getBBox] yMax]) / $dbu}]
set spine_uy [expr {double([[[$block findInst u_slice0] getBBox] yMin]) / $dbu}]
set west_ux [lindex $column_lx 0]
set east_lx [expr {[lindex $column_lx 3] + $slice_width}]

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Plain channels
# The channels between slices have no rows (MACRO_ROWS_HALO_X), so no cell
# can be legalized there. Soft blockages also keep global placement from
# spreading cells into them. Hard ones are refused by the detailed placer
# wherever fixed taps lie under them.
for {set column 1} {$column < 4} {incr column} {
  set lx [expr {[lindex $column_lx $column] - $channel}]
  set ux [lindex $column_lx $column]
  foreach {ly uy} [list $spine_uy $core_uy $core_ly $spine_ly] {
    set blockage [odb::dbBlockage_create $block [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]]
    $blockage setSoft
  }
}
puts [format "Regions: channels at x = %s um kept plain" [lmap x [lrange $column_lx 1 end] {format %.1f [expr {$x - $channel}]}]]

# Units by the first part of their cell names, such as g_col[2] or u_load
proc unit_cells {units} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set name [string map [list "\\" ""] [$inst getName]]
    set dot [string first . $name]
    if {$dot > 0 && [string range $name 0 [expr {$dot - 1}]] in $units} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_area {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc box_room {region} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set room 0.0
  foreach box [$region getBoundaries] {
    set room [expr {$room + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  return $room
}

# A guide is one box, or several given as a list of {lx ly ux uy}
proc guide {name cells lx ly ux uy {boxes {}}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  if {[llength $boxes] == 0} {
    set boxes [list [list $lx $ly $ux $uy]]
  }
  foreach box $boxes {
    lassign $box box_lx box_ly box_ux box_uy
    odb::dbBox_create $region [dbu $box_lx] [dbu $box_ly] [dbu $box_ux] [dbu $box_uy]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set area [cell_area $cells]
  set room [box_room $region]
  puts [format "Regions: %-10s %6d cells, %7.1f um2 in %7.1f um2 (%.0f%%), %s" \
    $name [llength $cells] $area $room [expr {100.0 * $area / $room}] \
    [join [lmap box $boxes {lassign $box box_lx box_ly box_ux box_uy; format "x %.1f to %.1f, y %.1f to %.1f" $box_lx $box_ux $box_ly $box_uy}] "; "]]
}

# Column stages
# Without the column stages of the RTL (g_col) the west and east units drive
# the slices directly, and fencing them at the edges only stretches those
# wires, so the units are then left to the placer.
set staged [expr {[llength [unit_cells [list "g_col\[0\]"]]] > 0}]
if {!$staged} {
  puts "Regions: the netlist has no column stages (g_col), so no unit is guided"
  return
}

# Column k takes the spine between the middles of the channels on either
# side. The mid-spine stage (u_spine) belongs halfway between the westmost
# slice's east pins and the east edge of the core, where its read request
# hops to slice 0 and from the east request register are equal, as are its
# response hops from column 0 and to the east collect register. It joins the
# guide of the column that holds that point and is placed inside it by
# timing. A box of its own there left that column 52 um of spine, too little
# for its stages and their repair buffers.
set middle_x [expr {([lindex $column_lx 0] + $slice_width + $core_ux) / 2.0}]
set bounds [list $west_ux]
for {set column 1} {$column < 4} {incr column} {
  lappend bounds [expr {[lindex $column_lx $column] - $channel / 2.0}]
}
lappend bounds $east_lx
set middle_column 0
for {set column 0} {$column < 4} {incr column} {
  set lx [lindex $bounds $column]
  set ux [lindex $bounds [expr {$column + 1}]]
  dict set column_box $column [list $lx $ux]
  if {$lx <= $middle_x && $middle_x < $ux} {
    set middle_column $column
  }
}

for {set column 0} {$column < 4} {incr column} {
  set stage [unit_cells [list "g_col\[$column\]"]]
  if {$column == $middle_column} {
    set stage [concat $stage [unit_cells {u_spine}]]
  }
  lassign [dict get $column_box $column] lx ux
  guide column$column $stage $lx $spine_ly $ux $spine_uy
}

# The core reset synchronizer resets the port registers of both edges
# directly, so it stands in the spine at the middle of the die, with the
# guide that holds that point.
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set centre_guide column0
for {set column 0} {$column < 4} {incr column} {
  lassign [dict get $column_box $column] lx ux
  if {$lx <= $centre_x && $centre_x < $ux} {
    set centre_guide column$column
  }
}
set synchronizer 0
foreach inst [unit_cells {u_core_reset}] {
  if {[string match "u_core_reset.u_sync.*" [string map [list "\\" ""] [$inst getName]]]} {
    [$block findGroup $centre_guide] addInst $inst
    incr synchronizer
  }
}
puts "Regions: $synchronizer cells of the core reset synchronizer join $centre_guide"

# Edge units
# Each edge region is centred on the spine, where the edge's pins stand, and is
# only as tall as its cells need at EDGE_UTILIZATION. A full-height column
# sends the wires of units at its ends east along the margins.
proc edge_guide {name units lx ux spine_ly spine_uy core_ly core_uy} {
  set cells [unit_cells $units]
  set height [expr {[cell_area $cells] / $::env(EDGE_UTILIZATION) / ($ux - $lx)}]
  set height [expr {min($core_uy - $core_ly, max($spine_uy - $spine_ly, $height))}]
  set middle [expr {($spine_ly + $spine_uy) / 2.0}]
  set ly [expr {max($core_ly, $middle - $height / 2.0)}]
  set uy [expr {min($core_uy, $ly + $height)}]
  guide $name $cells $lx $ly $ux $uy
}
edge_guide west {g_codeword[0] g_codeword[1] u_alloc u_load u_cfg} $core_lx $west_ux $spine_ly $spine_uy $core_ly $core_uy
edge_guide east {u_read u_drain u_desc u_done} $east_lx $core_ux $spine_ly $spine_uy $core_ly $core_uy

# The settings registers drive every slice's settings pins and the read
# unit's copy, so they stand in the spine at the middle of the die, like the
# core reset synchronizer. From the west column their wires to slices 3 and
# 7 ran about 730 um, and the path to slice 7 missed the slow corner by 14 ps
# at sign-off (top-53).
set west_group [$block findGroup west]
set settings 0
foreach inst [unit_cells {u_cfg}] {
  set name [string map [list "\\" ""] [$inst getName]]
  if {[regexp {^u_cfg\.(thresh|level)\[} $name]} {
    $west_group removeInst $inst
    [$block findGroup $centre_guide] addInst $inst
    incr settings
  }
}
puts "Regions: $settings settings registers join $centre_guide"

# Top-level cells
# Synthesis optimises across the units' borders and leaves many of their cells
# at the top level, outside every guide, where the placer spread them over the
# die. Each such cell joins the guide that most of its neighbours are in, in
# two sweeps so that short chains of them follow; a tie leaves it free.
set group_of {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set group_of [$inst getId] $group
  }
}
set joined 0
for {set sweep 0} {$sweep < 2} {incr sweep} {
  foreach inst [$block getInsts] {
    if {[dict exists $group_of [$inst getId]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[string first . [string map [list "\\" ""] [$inst getName]]] >= 0} {
      continue
    }
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set id [[$other getInst] getId]
        if {$id != [$inst getId] && [dict exists $group_of $id]} {
          dict incr votes [[dict get $group_of $id] getName]
        }
      }
    }
    if {[dict size $votes] == 0} {
      continue
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    if {[dict size $votes] > 1 && [lindex $ranked 1] == [lindex $ranked 3]} {
      continue
    }
    set group [$block findGroup [lindex $ranked 0]]
    $group addInst $inst
    dict set group_of [$inst getId] $group
    incr joined
  }
}
puts "Regions: $joined top-level cells joined the guide of their neighbours"
foreach group [$block getGroups] {
  set room [box_room [$group getRegion]]
  puts [format "Regions: %-10s %6d cells, %.0f%% of its box" [$group getName] [llength [$group getInsts]] \
    [expr {100.0 * [cell_area [$group getInsts]] / $room}]]
}

# Reset copies
# Each copy of the core reset register joins the guide that holds most of the
# registers it resets, with the inverters and buffers between them, so the
# long wire is the one from the synchronizer to the copy and not its fanout.
proc reset_fanout {inst group_of} {
  set votes {}
  set drivers {}
  set waiting [list $inst]
  for {set depth 0} {$depth < 3 && [llength $waiting] > 0} {incr depth} {
    set next {}
    foreach driver $waiting {
      foreach iterm [$driver getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set load [$other getInst]
          if {$load eq $driver || [$other getIoType] ne "INPUT"} {
            continue
          }
          if {[dict exists $group_of [$load getId]]} {
            dict incr votes [[dict get $group_of [$load getId]] getName]
          } elseif {[[$load getMaster] getType] eq "CORE" && ![[$load getMaster] isSequential]} {
            lappend next $load
            lappend drivers $load
          }
        }
      }
    }
    set waiting $next
  }
  return [list $votes $drivers]
}

foreach inst [$block getInsts] {
  set name [string map [list "\\" ""] [$inst getName]]
  if {![string match "u_core_reset.rst_n_out*" $name]} {
    continue
  }
  lassign [reset_fanout $inst $group_of] votes drivers
  if {[dict size $votes] == 0} {
    puts "Regions: $name resets no guided cell and stays free"
    continue
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
  set group [$block findGroup [lindex $ranked 0]]
  $group addInst $inst
  foreach driver [lsort -unique $drivers] {
    if {![dict exists $group_of [$driver getId]]} {
      $group addInst $driver
      dict set group_of [$driver getId] $group
    }
  }
  puts "Regions: $name joins [lindex $ranked 0] with [llength [lsort -unique $drivers]] cells between"
}
