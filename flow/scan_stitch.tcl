# Scan chains stitched by location after a first global placement
# SCAN_CHAINS lists clock:count in chain order, and chain c runs from
# scan_in[SCAN_FIRST_PORT + c] to scan_out[SCAN_FIRST_PORT + c].
set block [ord::get_db_block]
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set limit $::env(SCAN_CHAIN_LIMIT)

# Clock port behind each clock pin, through clock gates and buffers
proc clock_source {net} {
  global clock_source_of
  set key [$net getName]
  if {[info exists clock_source_of($key)]} {
    return $clock_source_of($key)
  }
  set source ""
  if {[llength [$net getBTerms]] > 0} {
    set source [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set upstream [$inst findITerm $input]
      if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
        set source [clock_source [$upstream getNet]]
      }
      break
    }
  }
  set clock_source_of($key) $source
  return $source
}

set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}

# Scan flops by clock
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_source [[$inst findITerm CLK] getNet]]
  set clock [expr {[dict exists $clock_of_port $port] ? [dict get $clock_of_port $port] : "none"}]
  lassign [$inst getLocation] x y
  dict lappend flops_of $clock [list $inst $x $y]
}

# Serpentine order within a clock, cut into chains of equal length
# Rows of flops are swept east and west in turn, so each chain covers one
# compact band of the placement.
proc serpentine {flops bands} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band_height [expr {max(1, ([$core yMax] - [$core yMin]) / $bands)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s  %-24s %s" chain clock flops first last]
set chain 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  if {![dict exists $flops_of $clock]} {
    error "scan: no scan flops on clock $clock"
  }
  set flops [dict get $flops_of $clock]
  set total [llength $flops]
  if {$total > $count * $limit} {
    puts "Scan: $total flops on $clock do not fit $count chains of $limit"
  }
  set ordered [serpentine $flops [expr {2 * $count}]]

  for {set part 0} {$part < $count} {incr part} {
    set from [expr {$part * $total / $count}]
    set to [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $ordered $from $to]

    # A synchronizer's first stage never ends a chain
    if {[llength $members] > 1 && [string match *stage1* [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set port [expr {$first_port + $chain}]
    set in_port [$block findBTerm "scan_in\[$port\]"]
    set out_port [$block findBTerm "scan_out\[$port\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan: no port pair for chain $port"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $in_port connect $previous
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "scan_chain${port}_[$inst getName]"]
    }

    # The RTL ties scan_out low: drop that tie and drive the port from the chain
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
  dict unset flops_of $clock
}

dict for {clock flops} $flops_of {
  puts "Scan: [llength $flops] scan flops on $clock are in no chain"
}
close $report
