# Scan flops in place of the plain ones
# The flow's own scan replacement fails on this kit, so each DFFHQNx<n> is
# rebuilt as SDFHx<n> of the same Vt. Both have only QN, with the same polarity,
# so the functional wiring is kept pin for pin. SI is wired by the stitch step.
set block [ord::get_db_block]
set db [ord::get_db]

# Shift enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set plain {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    lappend plain [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] ne "BLOCK" && ![string match ICG* $master_name]} {
    dict incr others $master_name
  }
}

foreach entry $plain {
  lassign $entry inst twin_name
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster $twin_name] ${name}_scan_swap]
  foreach term {CLK D QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan rename $name
}

puts "Scan: [llength $plain] flops swapped to SDFH"
dict for {master count} $others {
  puts "Scan: $count $master left as they are (no scan twin)"
}
