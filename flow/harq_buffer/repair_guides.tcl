# Input ports first get their buffers (port_buffers.tcl), which then join guides as below.
source [file join [file dirname [info script]] port_buffers.tcl]

# Repair buffers join the guide of their neighbours
# The guides are fences, and the buffers and inverters that repair adds at the
# top level join
# none of them, so the detailed placer would move each one out of the spine to
# the nearest free rows, in the margins or the edge columns, and its wire
# with it. Before detailed placement each such cell joins the guide that most
# of the cells on its nets are in, in sweeps so that chains of them follow.
set block [ord::get_db_block]

set group_of {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set group_of [$inst getId] $group
  }
}

set joined 0
set left 0
for {set sweep 0} {$sweep < 6} {incr sweep} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $group_of [$inst getId]] || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[string first . [string map [list "\\" ""] [$inst getName]]] >= 0} {
      continue
    }
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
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
    set group [$block findGroup [lindex $ranked 0]]
    $group addInst $inst
    dict set group_of [$inst getId] $group
    incr joined
    incr changed
  }
  if {$changed == 0} {
    break
  }
}

# A buffer with no guided neighbour, such as one on a slice's scan net that
# crosses the spine, joins the guide whose box holds the place that repair
# gave it, so that it is not moved out of the spine and its wire with it.
set boxes {}
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $group_of [$inst getId]] || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[string first . [string map [list "\\" ""] [$inst getName]]] >= 0} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $boxes {
    lassign $box group lx ly ux uy
    if {$lx <= $x && $x < $ux && $ly <= $y && $y < $uy} {
      $group addInst $inst
      dict set group_of [$inst getId] $group
      incr joined
      break
    }
  }
}

foreach inst [$block getInsts] {
  if {![dict exists $group_of [$inst getId]] && ![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} {
    incr left
  }
}
puts "Repair guides: $joined cells joined a guide, $left stay free"
