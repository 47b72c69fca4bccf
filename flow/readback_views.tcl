# Hand-off views of one level read back as chip integration reads them
# CHECK=views loads the LEF and the three Liberty files and links a block instance against them. CHECK=sdc links
# the level's netlist and reads one mode's SDC. Every failure raises an error, so the session exits non-zero.
source [file dirname [info script]]/libraries.tcl
set level $::env(LEVEL)
set handoff $::env(HANDOFF)
set views $handoff/$level

proc fail {message} {
  error "READBACK FAIL $::level: $message"
}

# Technology, cells and SRAM
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
if {$level eq "harq_buffer"} {
  read_lef $handoff/harq_slice/harq_slice.lef
}

# Ports of the level, from its netlist's header
proc netlist_ports {file} {
  set ports {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[llength $ports] && ![regexp {^\s*(wire|input|output|inout)\b} $line]} {
      break
    }
  }
  close $channel
  if {![llength $ports]} {
    fail "no port declarations in $file"
  }
  return $ports
}

proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction range name
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    } else {
      lappend bits $name
    }
  }
  return [lsort $bits]
}

set ports [netlist_ports $views/$level.v]
set bits [port_bits $ports]
puts "netlist $level.v: [llength $ports] ports, [llength $bits] bits"

if {$::env(CHECK) eq "views"} {

  # Abstract
  read_lef $views/$level.lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || $master eq ""} {
    fail "$level.lef defines no macro $level"
  }
  set unit [[ord::get_db] getDbuPerMicron]
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  set lef_pins [lsort $lef_pins]
  puts [format "lef %s: %s, %.3f x %.3f um, %d signal pins" $level [$master getType] \
    [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}] [llength $lef_pins]]
  if {$lef_pins ne $bits} {
    fail "the LEF's signal pins differ from the netlist's ports"
  }

  # Timing views, one a corner
  foreach tag {SS TT FF} {
    read_liberty $views/${level}_$tag.lib
    set cell [get_lib_cells -quiet ${level}_$tag/$level]
    if {![llength $cell]} {
      fail "${level}_$tag.lib has no cell $level"
    }
    set lib_pins [lsort [lmap pin [get_lib_pins ${level}_$tag/$level/*] {get_property $pin name}]]
    puts "liberty ${level}_$tag: [llength $lib_pins] pins"
    if {$lib_pins ne $bits} {
      fail "${level}_$tag.lib's pins differ from the netlist's ports"
    }
  }

  # One instance of the block, linked against both views
  set wrapper [file join [pwd] block_test_$level.v]
  set channel [open $wrapper w]
  puts $channel "module block_test ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $channel "  $direction $range $name;"
  }
  puts $channel "  $level u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $channel "endmodule"
  close $channel
  foreach file [corner_libraries slow] {
    read_liberty $file
  }
  read_verilog $wrapper
  link_design block_test
  set block [[ord::get_db_block] findInst u_block]
  if {$block eq "NULL" || [[$block getMaster] getName] ne $level} {
    fail "the block instance did not link to the LEF's $level"
  }
  create_clock -name core_clk -period 943 [get_ports clk]
  set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay 0 -clock core_clk [all_outputs]
  report_checks -path_delay max -format end
  puts "block instance: linked, [llength [get_pins u_block/*]] pins timed through ${level}_SS"

} else {

  # Netlist against the views of the level below, and one mode's constraints
  foreach file [corner_libraries slow] {
    read_liberty $file
  }
  read_verilog $views/$level.v
  link_design $level
  puts "netlist $level: [llength [get_cells *]] instances linked"

  # Constraints of one mode
  # Warnings while the SDC is read fail the check, except that case analysis reaching a timing model's pins
  # (STA-3793) is expected where scan_en is held at the slices.
  set mode $::env(MODE)
  utl::redirectStringBegin
  set status [catch {read_sdc $views/${level}_$mode.sdc} message]
  set sdc_log [utl::redirectStringEnd]
  if {$status} {
    fail "${level}_$mode.sdc: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {WARNING|ERROR}]
  set unexpected [lsearch -all -inline -not -regexp $warnings {STA-3793}]
  foreach line $warnings {
    puts "sdc warning: $line"
  }
  if {[llength $unexpected]} {
    fail "${level}_$mode.sdc gives [llength $unexpected] warnings on the netlist"
  }

  # Unconstrained endpoints
  # OpenSTA lists an input that nothing reads, and a pin that only a set_max_delay from an unclocked port reaches
  # (the reset synchronizers' first stages), though sign-off counts the second as constrained. Both are named
  # here, and any other endpoint fails.
  utl::redirectStringBegin
  catch {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set setup_log [utl::redirectStringEnd]
  set listed {}
  set other {}
  foreach line [split $setup_log "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend listed $name
    } elseif {[regexp {STA-3793} $line]} {
      puts "check_setup note: $line"
    } elseif {[string trim $line] ne "" && ![regexp {unconstrained endpoints} $line]} {
      lappend other [string trim $line]
    }
  }
  if {[llength $other]} {
    foreach line $other {
      puts "check_setup: $line"
    }
    fail "check_setup reports clocks, loops or generated clocks on ${level}_$mode.sdc"
  }
  set unread {}
  set bounded {}
  set open {}
  foreach name $listed {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input" \
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
      lappend unread $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
      lappend bounded $name
      continue
    }
    lappend open $name
  }
  puts "sdc ${level}_$mode: [llength $listed] endpoints without a clocked check"
  puts "  unread inputs: [llength $unread] ([join $unread {, }])"
  puts "  bounded by set_max_delay alone: [llength $bounded] ([join $bounded {, }])"
  puts "  unconstrained: [llength $open] ([join $open {, }])"
  if {[llength $open]} {
    fail "${level}_$mode.sdc leaves [llength $open] endpoints unconstrained"
  }
}
