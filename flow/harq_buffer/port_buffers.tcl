# Input ports drive one buffer each, held through the later repairs
# The flow buffers every input port before global placement, but the
# timing-driven placement took 55 of those buffers out again (topA), and the
# repairs after the tree and the global route took out more, which left
# input ports driving logic beside their hold buffers (36 at top-32). Before
# detailed placement each input port whose net reaches any cell that is not a
# buffer gets a buffer at the port in front of those cells, and every
# port's buffer is then kept from removal and resizing (set_dont_touch), so
# that repairs add behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_cell $::env(PORT_BUFFER_CELL)
set added 0
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in $::env(PORT_BUFFER_SKIP)} {
    continue
  }
  set logic {}
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
    } else {
      lappend logic [get_pins [$iterm getName /]]
    }
  }
  if {[llength $logic]} {
    lassign [$bterm getFirstPinLocation] found x y
    set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell $port_cell -load_pins $logic \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_buffer_$name -net_name port_net_$name]
    lappend buffers [get_full_name $buffer]
    incr added
  }
  foreach name $buffers {
    set_dont_touch [get_cells $name]
    incr held
  }
}
puts "Port buffers: $added added, $held held"
