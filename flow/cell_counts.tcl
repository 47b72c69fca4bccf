# Cells by unit (the first level of each cell's name, spares apart), with flops and buffers
set block [ord::get_db_block]
set cells {}
set buffers {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match TAPCELL* $master_name]} {
    continue
  }
  set name [string map [list "\\" ""] [$inst getName]]
  set parts [split $name .]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(own)"}]
  if {[$master getType] eq "BLOCK"} {
    set unit "(blocks)"
  }
  if {[string match spare_g* $name]} {
    set unit "(spares)"
  }
  dict incr cells $unit
  dict incr cells total
  if {[regexp {^(BUF|HB)} $master_name]} {
    dict incr buffers $unit
    dict incr buffers total
  }
  if {[$master isSequential] && ![string match ICG* $master_name] && [$master getType] ne "BLOCK"} {
    dict incr flops $unit
    dict incr flops total
  }
}

puts [format "%-28s %8s %8s %8s %8s" unit cells unbuffered flops buffers]
foreach unit [lsort [dict keys $cells]] {
  set count [dict get $cells $unit]
  set buffered [expr {[dict exists $buffers $unit] ? [dict get $buffers $unit] : 0}]
  set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  puts [format "%-28s %8d %8d %8d %8d" $unit $count [expr {$count - $buffered}] $flop_count $buffered]
}
