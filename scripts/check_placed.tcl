# Placed design gate: constraints that match, constrained endpoints, legal macros, connected supplies
# openroad -no_init -exit scripts/check_placed.tcl, with LEVEL, DEF, SDC and PLATFORM_DIR set (BLOCK_VIEWS at the top)
set root [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set kit $::env(PLATFORM_DIR)
set passed 0
set failed 0

proc result {name ok detail} {
  global level passed failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $level $name: $detail"
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

proc finish {} {
  global level passed failed
  puts "placed $level: $passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# Views
if {[catch {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeram_256x64.lef
  if {[info exists ::env(BLOCK_VIEWS)]} {
    read_lef $::env(BLOCK_VIEWS)/harq_slice.lef
  }
  source $root/flow/libraries.tcl
  foreach file [corner_libraries slow] {
    read_liberty $file
  }
  read_def $::env(DEF)
} message]} {
  result read 0 "cannot read the placed design: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints that match nothing
# Every warning that reading the SDC gives (an object not found, above all) fails the gate.
utl::redirectStringBegin
set sdc_error [catch {read_sdc $::env(SDC)} message]
set sdc_log [utl::redirectStringEnd]
set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log]
if {$sdc_error} {
  lappend warnings $message
}
result sdc/matches [expr {![llength $warnings]}] \
  "[llength $warnings] warnings reading [file tail $::env(SDC)][expr {[llength $warnings] ? ": [join [lrange $warnings 0 3] {; }]" : ""}]"

# Unconstrained endpoints
utl::redirectStringBegin
catch {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} message
set setup_log [string trim [utl::redirectStringEnd]]
set lines [lsearch -all -inline -not -regexp [split $setup_log "\n"] {^\s*$}]
result timing/constrained [expr {![llength $lines]}] \
  "[llength $lines] lines from check_setup[expr {[llength $lines] ? ": [join [lrange $lines 0 5] {; }]" : ""}]"

# Macros: placed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend faults "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
result macros/legal [expr {[llength $macros] && ![llength $faults]}] \
  "[llength $macros] macros[expr {[llength $faults] ? ": [join [lrange $faults 0 3] {; }]" : ""}]"

# Placement legality of every instance
utl::redirectStringBegin
set placement_error [catch {check_placement -verbose} message]
set placement_log [string trim [utl::redirectStringEnd]]
result placement/legal [expr {!$placement_error}] \
  [expr {$placement_error ? "check_placement: $message" : "check_placement is clean"}]

# Supply pins on supply nets
set open 0
set first ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open
      if {$first eq ""} {
        set first "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result supply/pins [expr {!$open}] "$open supply pins on no supply net[expr {$open ? ", such as $first" : ""}]"

# Supply nets reach every instance through the grid
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  utl::redirectStringBegin
  set grid_error [catch {check_power_grid -net [$net getName]} message]
  set grid_log [utl::redirectStringEnd]
  set unconnected [regexp -all -line {(?i)unconnected|not connected} $grid_log]
  result supply/[$net getName] [expr {!$grid_error && !$unconnected}] \
    [expr {$grid_error || $unconnected ? "check_power_grid: [string range [string trim "$message $grid_log"] 0 300]" : "check_power_grid is clean"}]
}

finish
