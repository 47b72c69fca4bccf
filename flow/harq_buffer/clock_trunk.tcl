# Core clock trunk along the spine, ahead of the tree builder
# Left to itself, the tree builder split the die geometrically, and buffers
# of clusters that fell over the slices were legalized into the north and
# south margins in turn: one path crossed the die's height eight times and
# reached 1,294 ps, with 827 ps of skew. The top's registers sit in the
# spine, the margins and the edge columns, and every vertical wire can cross
# the slices on M7, so we build a binary trunk of CLOCK_TRUNK_LEVELS levels
# along the spine's centre line, with equal wires on each level, and hang
# every register on the nearest of its leaves. The tree builder then grows a
# local tree below each leaf only (-clk_nets).
#
# The slices' clock pins stand in the margins, and each slice's own tree
# takes about 260 ps at the slow corner, so their pins must see the clock
# that much ahead of the top's registers. Each pin gets a driver fed from
# trunk level CLOCK_SLICE_LEVEL, which skips the lower levels and the local
# tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ux [$core xMax]
set spine_y [expr {([[[$block findInst u_slice4] getBBox] yMax] + [[[$block findInst u_slice0] getBBox] yMin]) / 2}]
set levels $::env(CLOCK_TRUNK_LEVELS)
set slice_level $::env(CLOCK_SLICE_LEVEL)
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]

# Trunk and group buffers stand exactly on their sites and are held there
# (FIRM), so that legalizing moves the spine's cells aside, not the buffer:
# left to the legalizer in the full spine, trunk buffers moved up to 120 um,
# and group buffers went to the margins, 125 um from their registers, which
# made those groups up to 300 ps late.
proc clock_buffer {name master x y input_net {hold 0}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  if {$hold} {
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$x < [$box xMin] || $x > [$box xMax]} {
        continue
      }
      if {$best eq "" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} {
        set best $row
      }
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    set y [$box yMin]
    $inst setOrient [$best getOrient]
    # Step east, a site at a time, off any fixed cell (taps) of the row
    set cell_width [$master getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach fixed $::clock_fixed_cells {
        lassign $fixed fixed_lx fixed_ly fixed_ux
        if {$fixed_ly == $y && $x < $fixed_ux && $x + $cell_width > $fixed_lx} {
          set x [expr {$x + $site}]
          set moved 1
        }
      }
    }
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus [expr {$hold ? "FIRM" : "PLACED"}]
  return $net
}

# Clock wires on M5 to M7
# The trunk's long wires go on the upper layers. Before the global route
# they are still estimated far slower than they route (156 ps against 37 ps
# for the first 194 um), so hold is repaired only after it
# (clock_repair.tcl).
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# Fixed cells that a held buffer must not overlap
set ::clock_fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"
      || ([$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK")} {
    set box [$inst getBBox]
    lappend ::clock_fixed_cells [list [$box xMin] [$box yMin] [$box xMax]]
  }
}

# Sinks of the core clock
# Registers and clock gates by place; the slices' clock pins apart.
set root_net [$block findNet clk]
set registers {}
set slices {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend slices $iterm
  } else {
    lappend registers $iterm
  }
}
foreach iterm [concat $registers $slices] {
  $iterm disconnect
}

# Trunk
# Level k has 2^(k-1) nodes at the centres of equal stretches of the core.
set width [expr {$core_ux - $core_lx}]
set nodes [list [list [expr {$core_lx + $width / 2.0}] $root_net]]
set level_nodes [dict create]
for {set level 1} {$level <= $levels} {incr level} {
  set next {}
  set count [expr {1 << ($level - 1)}]
  foreach node $nodes {
    lassign $node parent_x parent_net
    set index [llength $next]
    if {$level == 1} {
      set xs [list $parent_x]
    } else {
      set step [expr {$width / (1 << $level)}]
      set xs [list [expr {$parent_x - $step}] [expr {$parent_x + $step}]]
    }
    foreach x $xs {
      set net [clock_buffer clock_trunk_${level}_[llength $next] $trunk_master $x $spine_y $parent_net 1]
      lappend next [list $x $net]
    }
  }
  dict set level_nodes $level $next
  set nodes $next
}

# Registers on their nearest leaf, in groups of at most CLOCK_GROUP_SINKS
# The west column holds a fifth of the registers over the die's full height,
# so a leaf's registers are split by height into groups of about equal size,
# and each group gets a buffer at its centre. Every register is then the
# same number of buffers from the root, and no local tree is much deeper
# than another.
set group_sinks $::env(CLOCK_GROUP_SINKS)
set leaf_width [expr {$width / double([llength $nodes])}]
set leaf_sinks [dict create]
foreach iterm $registers {
  lassign [[$iterm getInst] getLocation] x y
  set leaf [expr {min([llength $nodes] - 1, max(0, int(($x - $core_lx) / $leaf_width)))}]
  dict lappend leaf_sinks $leaf [list $y $iterm]
}
set ::clock_tree_nets {}
dict for {leaf sinks} $leaf_sinks {
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {([llength $sinks] + $group_sinks - 1) / $group_sinks}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      lassign [[[lindex $member 1] getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set net [clock_buffer clock_group_${leaf}_$group $leaf_master $x $y [lindex $nodes $leaf 1] 1]
    foreach member $members {
      [lindex $member 1] connect $net
    }
    lappend ::clock_tree_nets [$net getName]
  }
  puts [format "Clock: leaf %d at x = %.1f um, %d sinks in %d groups" $leaf \
    [expr {[lindex $nodes $leaf 0] / $dbu}] [llength $sinks] $groups]
}

# Slices from their own drivers
set feeders [dict get $level_nodes $slice_level]
foreach iterm $slices {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach node $feeders {
    if {$best eq "" || abs([lindex $node 0] - $pin_x) < abs([lindex $best 0] - $pin_x)} {
      set best $node
    }
  }
  set driver_y [expr {$pin_y > $spine_y ? $pin_y - $dbu : $pin_y + $dbu}]
  set net [clock_buffer clock_slice_[$inst getName] $leaf_master $pin_x $driver_y [lindex $best 1] 1]
  $iterm connect $net
  puts [format "Clock: %s from trunk level %d at x = %.1f um" [$inst getName] $slice_level [expr {[lindex $best 0] / $dbu}]]
}

# Nets behind the clock gates get a tree only if they are named too, and the
# APB clock gets the builder's own tree.
lappend ::clock_tree_nets pclk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend ::clock_tree_nets [$gated getName]
    }
  }
}
detailed_placement
set ::env(CTS_ARGS) [list -clk_nets $::clock_tree_nets]
puts "Clock: trunk of $levels levels, trees on [llength $::clock_tree_nets] nets"
