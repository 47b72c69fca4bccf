# Spare cell groups for metal-only fixes
# Groups go where the control registers (SPARE_ANCHORS) are, chosen greedily
# for each clock until every such register has a group of its clock whose
# spot lies within SPARE_DISTANCE less SPARE_MARGIN um (Manhattan), with less
# crowded spots preferred. The margin covers the group's own extent and the
# legalizer's moves, so that every cell of the group ends within
# SPARE_DISTANCE. The gates wait on a tie cell with their outputs open and
# are dont_touch, so that repair neither uses nor removes them. The flops are
# left free for the tree builder, clocked from the root of their clock, and
# spliced into the nearest scan chain link on that clock, so that a fix which
# takes one into use keeps full scan. Every spare is named
# spare_g<group>_<cell>. The detailed placer legalizes them after this.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($::env(SPARE_DISTANCE) - $::env(SPARE_MARGIN)) * $dbu)}]
set step [expr {round($::env(SPARE_STEP) * $dbu)}]

# One group, in two rows
set group_cells {
  tie_lo TIELOx1_ASAP7_75t_R 0
  inv0 INVx1_ASAP7_75t_R 0
  nand0 NAND2x1_ASAP7_75t_R 0
  nor0 NOR2x1_ASAP7_75t_R 0
  aoi AOI21x1_ASAP7_75t_R 0
  flop0 SDFHx1_ASAP7_75t_R 0
  inv1 INVx1_ASAP7_75t_R 1
  nand1 NAND2x1_ASAP7_75t_R 1
  nor1 NOR2x1_ASAP7_75t_R 1
  oai OAI21x1_ASAP7_75t_R 1
  mux AO22x1_ASAP7_75t_R 1
  flop1 SDFHx1_ASAP7_75t_R 1
}
set row_width {0 0}
foreach {role master_name row} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
}

# Root clock net of a register: its clock traced back through gates and buffers to a port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {[info exists ::spare_root_of($key)]} {
    return $::spare_root_of($key)
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      error "spares: no driver of clock net [$net getName]"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  set ::spare_root_of($key) $net
  return $net
}

# Anchors: the control registers, by name, with their clock
set anchors {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  foreach pattern $::env(SPARE_ANCHORS) {
    if {[string match $pattern $name]} {
      lassign [$inst getLocation] x y
      dict lappend anchors [[clock_root $inst] getName] [list $inst $x $y]
      break
    }
  }
}
if {[dict size $anchors] == 0} {
  error "spares: no register matches SPARE_ANCHORS"
}

# Rows by height, for the candidate spots and the local density
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# Cell area in bins of one step, for the density around a spot
set ::spare_cell_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {$x / $step}] [expr {$y / $step}]]
  dict incr ::spare_cell_area $key [expr {[$master getWidth] * [$master getHeight] / 1000}]
}
set ::spare_row_area {}
dict for {y spans} $rows_at {
  foreach span $spans {
    lassign $span x0 x1
    for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
      set width [expr {min($x1, ($bx + 1) * $step) - max($x0, $bx * $step)}]
      if {$width > 0} {
        dict incr ::spare_row_area [list $bx [expr {$y / $step}]] [expr {$width * $row_height / 1000}]
      }
    }
  }
}
proc density {bx by} {
  set used 0
  set free 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {[dict exists $::spare_cell_area $key]} {
        incr used [dict get $::spare_cell_area $key]
      }
      if {[dict exists $::spare_row_area $key]} {
        incr free [dict get $::spare_row_area $key]
      }
    }
  }
  return [expr {$free > 0 ? double($used) / $free : 1.0}]
}

# Candidate spots: bin centres whose row and the row above have room for a group
proc has_room {rows_at y x room} {
  if {![dict exists $rows_at $y]} {
    return 0
  }
  foreach span [dict get $rows_at $y] {
    lassign $span x0 x1
    if {$x - $room / 2 >= $x0 && $x + $room / 2 <= $x1} {
      return 1
    }
  }
  return 0
}
set room [expr {[tcl::mathfunc::max {*}$row_width] + round(2.0 * $dbu)}]
set candidates {}
set core [$block getCoreArea]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {[has_room $rows_at $row_y $x $room] && [has_room $rows_at [expr {$row_y + $row_height}] $x $room]} {
      lappend candidates [list $x $row_y [density [expr {$x / $step}] [expr {$y / $step}]]]
    }
  }
}

# Greedy cover of each clock's registers, weighted against crowded spots
set chosen {}
dict for {root registers} $anchors {
  set bucket_of {}
  set index 0
  foreach register $registers {
    lassign $register inst x y
    dict lappend bucket_of [list [expr {$x / $reach}] [expr {$y / $reach}]] $index
    incr index
  }
  set covers {}
  set covered_by {}
  set spot 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    set list {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$cx / $reach + $dx}] [expr {$cy / $reach + $dy}]]
        if {![dict exists $bucket_of $key]} {
          continue
        }
        foreach index [dict get $bucket_of $key] {
          lassign [lindex $registers $index] inst x y
          if {abs($x - $cx) + abs($y - $cy) <= $reach} {
            lappend list $index
            dict lappend covered_by $index $spot
          }
        }
      }
    }
    lappend covers $list
    incr spot
  }

  set open [llength $registers]
  set waiting [lrepeat $open 1]
  set count [lmap list $covers {llength $list}]
  while {$open > 0} {
    set best -1
    set best_score 0.0
    set spot 0
    foreach candidate $candidates n $count {
      set score [expr {$n * (1.2 - min(1.0, [lindex $candidate 2]))}]
      if {$n > 0 && $score > $best_score} {
        set best $spot
        set best_score $score
      }
      incr spot
    }
    # A register that global placement left over a macro, out of reach of
    # every spot, gets the spot nearest to it, since the legalizer will move
    # it out to the rows there.
    set stray -1
    if {$best < 0} {
      set stray [lsearch -exact $waiting 1]
      lassign [lindex $registers $stray] inst x y
      set best_distance 0
      set spot 0
      foreach candidate $candidates {
        lassign $candidate cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $spot
          set best_distance $distance
        }
        incr spot
      }
      puts [format "Spares: %s at (%.1f, %.1f) lies out of reach of every spot, so the nearest (%.1f um) is taken" \
        [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_distance) / $dbu}]]
      lset waiting $stray 0
      incr open -1
    }
    lappend chosen [list $best $root]
    foreach index [lindex $covers $best] {
      if {[lindex $waiting $index]} {
        lset waiting $index 0
        incr open -1
        foreach other [dict get $covered_by $index] {
          lset count $other [expr {[lindex $count $other] - 1}]
        }
      }
    }
  }
}

# Chain of a scan flop: its scan input traced back to a scan_in port
proc chain_of {inst} {
  set net [[$inst findITerm SI] getNet]
  set path {}
  while {![info exists ::spare_chain_of([$net getName])]} {
    lappend path [$net getName]
    if {[llength $path] > 100000} {
      error "spares: chain of [$inst getName] does not end"
    }
    if {[llength [$net getBTerms]] > 0} {
      set name [[lindex [$net getBTerms] 0] getName]
      if {![regexp {^scan_in\[(\d+)\]$} $name -> port]} {
        error "spares: chain of [$inst getName] starts at port $name"
      }
      set ::spare_chain_of([$net getName]) $port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      error "spares: no driver of scan net [$net getName]"
    }
    set cell [$driver getInst]
    set input [expr {[string match SDFH* [[$cell getMaster] getName]] ? "SI" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  set port $::spare_chain_of([$net getName])
  foreach name $path {
    set ::spare_chain_of($name) $port
  }
  return $port
}

# Chain link after a scan flop: the scan input that its output drives alone
proc link_after {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      if {$next ne ""} {
        return ""
      }
      set next $iterm
    }
  }
  return $next
}

# Scan flops of the design, where a group's flops can join a chain
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y]
  }
}

# Groups
set added {}
set group 0
foreach entry $chosen {
  lassign $entry spot root_name
  lassign [lindex $candidates $spot] cx cy
  set root [$block findNet $root_name]
  set name [format "spare_g%02d" $group]

  # Cells side by side on the spot's row and the row above, centred on the spot
  set x [list [expr {$cx - [lindex $row_width 0] / 2}] [expr {$cx - [lindex $row_width 1] / 2}]]
  set cells {}
  foreach {role master_name row} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setLocation [lindex $x $row] [expr {$cy + $row * $row_height}]
    $inst setPlacementStatus PLACED
    lset x $row [expr {[lindex $x $row] + [$master getWidth]}]
    dict set cells $role $inst
  }

  # Inputs on the tie cell, outputs open
  set tie [odb::dbNet_create $block ${name}_low]
  [[dict get $cells tie_lo] findITerm L] connect $tie
  dict for {role inst} $cells {
    if {$role eq "tie_lo" || [string match flop* $role]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        $iterm connect $tie
      }
    }
  }

  # Nearest chain link on the group's clock
  set after ""
  set after_distance 0
  foreach flop $scan_flops {
    lassign $flop inst x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$after ne "" && $distance >= $after_distance} {
      continue
    }
    if {[string match spare_* [$inst getName]] || [clock_root $inst] ne $root || [link_after $inst] eq ""} {
      continue
    }
    set after $inst
    set after_distance $distance
  }
  if {$after eq ""} {
    error "spares: no chain link on $root_name for $name"
  }
  set chain [chain_of $after]
  set enable [[$after findITerm SE] getNet]

  # Flops: D tied, clock from the root, spliced after that flop in its chain
  foreach role {flop0 flop1} {
    set flop [dict get $cells $role]
    [$flop findITerm D] connect $tie
    [$flop findITerm CLK] connect $root
    [$flop findITerm SE] connect $enable
    set next [link_after $after]
    set link [$next getNet]
    $next disconnect
    [$flop findITerm SI] connect $link
    set output [odb::dbNet_create $block ${name}_${role}_qn]
    [$flop findITerm QN] connect $output
    $next connect $output
    set after $flop
  }

  # Gates and the tie stay as they are through repair, the flops do not
  dict for {role inst} $cells {
    if {![string match flop* $role]} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1

  lappend added [list $name $cx $cy [lindex [lindex $candidates $spot] 2] $chain $root_name]
  incr group
}

# Supplies of the new cells, by the rules of the power grid
global_connect

# Chain report with the flops of each chain counted again on the database
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr chain_flops [chain_of $inst]
  }
}
set path $::env(REPORTS_DIR)/scan_chains.rpt
set file [open $path]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set file [open $path w]
puts $file [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)  (.*)$} $line -> chain clock flops ends]} {
    error "spares: unread line of $path: $line"
  }
  set flops [expr {[dict exists $chain_flops $chain] ? [dict get $chain_flops $chain] : 0}]
  if {$flops > $::env(SCAN_CHAIN_LIMIT)} {
    error "spares: chain $chain would hold $flops flops"
  }
  puts $file [format "%-6d %-10s %6d  %s" $chain $clock $flops $ends]
}
close $file

# Reach of every control register from a spot of its clock, and the list of groups
set worst 0
set registers 0
dict for {root members} $anchors {
  foreach anchor $members {
    lassign $anchor inst x y
    set nearest -1
    foreach entry $added {
      lassign $entry name cx cy crowd chain clock
      if {$clock ne $root} {
        continue
      }
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
    incr registers
  }
}
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "%-10s %10s %10s %8s %6s  %s" group x_um y_um density chain clock]
foreach entry $added {
  lassign $entry name cx cy crowd chain clock
  puts $report [format "%-10s %10.3f %10.3f %8.2f %6d  %s" $name [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $crowd $chain $clock]
}
close $report
puts [format "Spares: %d groups of %d cells for %d control registers on %d clocks, the farthest %.1f um from a spot of its clock (spot reach %.1f um)" \
  [llength $added] [expr {[llength $group_cells] / 3}] $registers [dict size $anchors] [expr {double($worst) / $dbu}] \
  [expr {double($reach) / $dbu}]]
