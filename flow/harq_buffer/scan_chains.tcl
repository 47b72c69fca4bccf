# Scan chains of the top, stitched guide by guide after a first global placement
# The top's flops stand in the west and east columns, the spine and the
# margins, with slices between. Bands swept across the whole die join west
# and east flops of one band in a 700 um hop, so here each chain runs through
# the guides in order around the die and snakes inside each guide.
# SCAN_CHAINS lists clock:count in chain order, and chain c runs from
# scan_in[SCAN_FIRST_PORT + c] to scan_out[SCAN_FIRST_PORT + c].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_port $::env(SCAN_FIRST_PORT)
set limit $::env(SCAN_CHAIN_LIMIT)

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  global port_of_net
  set key [$net getName]
  if {![info exists port_of_net($key)]} {
    set port ""
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set inst [$iterm getInst]
          set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
          set upstream [$inst findITerm $pin]
          if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
            set port [clock_port [$upstream getNet]]
          }
          break
        }
      }
    }
    set port_of_net($key) $port
  }
  return $port_of_net($key)
}

set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}

# Guides in the order the chains visit them: the west column, the spine from
# west to east and the east column. Flops in no guide come last, west to east.
set order {west}
set spine {}
foreach group [$block getGroups] {
  set name [$group getName]
  if {[regexp {^(column\d|middle)$} $name]} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lappend spine [list $name [$box xMin]]
  }
}
foreach entry [lsort -integer -index 1 $spine] {
  lappend order [lindex $entry 0]
}
lappend order east free

# Flops by clock and guide, keyed {clock guide}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set clock [expr {[dict exists $clock_of_port $port] ? [dict get $clock_of_port $port] : "none"}]
  set group [$inst getGroup]
  set guide [expr {$group eq "NULL" ? "free" : [$group getName]}]
  if {$guide ni $order} {
    set guide free
  }
  lassign [$inst getLocation] x y
  dict lappend flops [list $clock $guide] [list $inst $x $y]
}

# A snake inside one guide: bands 10 um wide across its short side, swept
# along its long side in turn, so consecutive flops stay close
proc snake {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    if {$width >= $height} {
      set across [expr {$y / $band}]
      set along [expr {$across % 2 ? -$x : $x}]
    } else {
      set across [expr {$x / $band}]
      set along [expr {$across % 2 ? -$y : $y}]
    }
    lappend keyed [list $across $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s  %-24s %s" chain clock flops first last]
set chain 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  set ordered {}
  foreach guide $order {
    if {[dict exists $flops [list $clock $guide]]} {
      set members [dict get $flops [list $clock $guide]]
      dict unset flops [list $clock $guide]
      if {$guide eq "free"} {
        set ordered [concat $ordered [lmap entry [lsort -integer -index 1 $members] {lindex $entry 0}]]
      } else {
        set ordered [concat $ordered [snake $members]]
      }
    }
  }
  set total [llength $ordered]
  if {$total == 0} {
    error "scan: no scan flops on clock $clock"
  }
  if {$total > $count * $limit} {
    puts "Scan: $total flops on $clock do not fit $count chains of $limit"
  }

  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # A synchronizer's first stage never ends a chain
    if {[llength $members] > 1 && [string match *stage1* [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set port [expr {$first_port + $chain}]
    set in_port [port_net $block "scan_in\[$port\]"]
    set out_port [port_net $block "scan_out\[$port\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $in_port connect $previous
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${port}_[$inst getName]"]
        $output connect $previous
      }
    }

    # The RTL ties scan_out low: that tie goes and the chain drives the port
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
      $out_port disconnect
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $out_port connect $previous

    puts $report [format "%-6d %-10s %6d  %-24s %s" $port $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts "Scan: chain $port on $clock, [llength $members] flops"
    incr chain
  }
}

dict for {key members} $flops {
  puts "Scan: [llength $members] scan flops on [lindex $key 0] in [lindex $key 1] are in no chain"
}
close $report
