# Spare cell groups for metal-only fixes
# Groups go where the control registers (SPARE_ANCHORS) are, chosen greedily
# until every such register has a group within SPARE_DISTANCE um (Manhattan),
# with less crowded spots preferred. The gates wait on a tie cell with their
# outputs open and are dont_touch, so that repair neither uses nor removes
# them. The flops are left free for the tree builder, clocked from the root
# of their anchors' clock, and spliced into the nearest scan chain link, so
# that a fix which takes one into use keeps full scan. Every spare is named
# spare_g<group>_<cell>. The detailed placer legalizes them after this.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_DISTANCE) * $dbu)}]
set step [expr {round($::env(SPARE_STEP) * $dbu)}]

# One group
set group_cells {
  tie_lo TIELOx1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R
  nor1 NOR2x1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R
  oai OAI21x1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
}
foreach {role master_name} $group_cells {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spares: no master $master_name"
  }
}

# Anchors: the control registers, by name
set anchors {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  foreach pattern $::env(SPARE_ANCHORS) {
    if {[string match $pattern $name]} {
      lassign [$inst getLocation] x y
      lappend anchors [list $inst $x $y]
      break
    }
  }
}
if {[llength $anchors] == 0} {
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

# Candidate spots: bin centres on a row, with room for a group on that row
set room [expr {round(8.0 * $dbu)}]
set candidates {}
set core [$block getCoreArea]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  if {![dict exists $rows_at $row_y]} {
    continue
  }
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    foreach span [dict get $rows_at $row_y] {
      lassign $span x0 x1
      if {$x - $room / 2 >= $x0 && $x + $room / 2 <= $x1} {
        lappend candidates [list $x $row_y [density [expr {$x / $step}] [expr {$y / $step}]]]
        break
      }
    }
  }
}

# Registers within reach of each spot, found through buckets of the reach
set bucket_of {}
set index 0
foreach anchor $anchors {
  lassign $anchor inst x y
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
      foreach register [dict get $bucket_of $key] {
        lassign [lindex $anchors $register] inst x y
        if {abs($x - $cx) + abs($y - $cy) <= $reach} {
          lappend list $register
          dict lappend covered_by $register $spot
        }
      }
    }
  }
  lappend covers $list
  incr spot
}

# Greedy cover, weighted against crowded spots
set open [llength $anchors]
set waiting [lrepeat $open 1]
set count [lmap list $covers {llength $list}]
set chosen {}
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
  if {$best < 0} {
    error "spares: $open control registers lie out of reach of every row"
  }
  lappend chosen $best
  foreach register [lindex $covers $best] {
    if {[lindex $waiting $register]} {
      lset waiting $register 0
      incr open -1
      foreach other [dict get $covered_by $register] {
        lset count $other [expr {[lindex $count $other] - 1}]
      }
    }
  }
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

# Chain of a scan flop: its scan input traced back to a scan_in port
proc chain_of {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set hops 0} {$hops < 100000} {incr hops} {
    if {[llength [$net getBTerms]] > 0} {
      set name [[lindex [$net getBTerms] 0] getName]
      if {![regexp {^scan_in\[(\d+)\]$} $name -> port]} {
        error "spares: chain of [$inst getName] starts at port $name"
      }
      return $port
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
  error "spares: chain of [$inst getName] does not end"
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
set masters [dict create {*}$group_cells]
set chain_spares {}
set added {}
set group 0
foreach spot $chosen {
  lassign [lindex $candidates $spot] cx cy
  set name [format "spare_g%02d" $group]

  # Cells side by side on the spot's row, left to the legalizer
  set x [expr {$cx - $room / 2}]
  set cells {}
  foreach {role master_name} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setLocation $x $cy
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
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

  # Nearest anchor register: its clock root, and a chain link on that clock
  set nearest ""
  set nearest_distance 0
  foreach anchor $anchors {
    lassign $anchor inst x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set root [clock_root $nearest]
  set after ""
  set after_distance 0
  foreach entry $scan_flops {
    lassign $entry inst x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$after ne "" && $distance >= $after_distance} {
      continue
    }
    if {[clock_root $inst] ne $root || [link_after $inst] eq ""} {
      continue
    }
    set after $inst
    set after_distance $distance
  }
  if {$after eq ""} {
    error "spares: no chain link on [$root getName] for $name"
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
    dict incr chain_spares $chain
    set after $flop
  }

  # Gates and the tie stay as they are through repair, the flops do not
  dict for {role inst} $cells {
    if {![string match flop* $role]} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1

  lappend added [list $name $cx $cy [lindex [lindex $candidates $spot] 2] $chain [$root getName]]
  incr group
}

# Chain report with the spliced flops counted
set path $::env(REPORTS_DIR)/scan_chains.rpt
set lines [split [string trimright [read [set file [open $path]]] "\n"] "\n"]
close $file
set file [open $path w]
puts $file [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)  (.*)$} $line -> chain clock flops ends]} {
    error "spares: unread line of $path: $line"
  }
  if {[dict exists $chain_spares $chain]} {
    set flops [expr {$flops + [dict get $chain_spares $chain]}]
    if {$flops > $::env(SCAN_CHAIN_LIMIT)} {
      error "spares: chain $chain would hold $flops flops"
    }
  }
  puts $file [format "%-6d %-10s %6d  %s" $chain $clock $flops $ends]
}
close $file

# Reach of every control register, and the list of groups
set worst 0
foreach anchor $anchors {
  lassign $anchor inst x y
  set nearest -1
  foreach entry $added {
    lassign $entry name cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
}
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "%-10s %10s %10s %8s %6s  %s" group x_um y_um density chain clock]
foreach entry $added {
  lassign $entry name cx cy crowd chain clock
  puts $report [format "%-10s %10.3f %10.3f %8.2f %6d  %s" $name [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $crowd $chain $clock]
}
close $report
puts [format "Spares: %d groups of %d cells for %d control registers, the farthest %.1f um from its group (reach %.1f um)" \
  [llength $added] [dict size $masters] [llength $anchors] [expr {double($worst) / $dbu}] $::env(SPARE_DISTANCE)]
