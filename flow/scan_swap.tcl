set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# The stock scan_replace fails on ASAP7, so every DFFHQN is swapped for the SDFH of the same drive
# pin by pin. The two flops of the reset synchroniser stay plain.
set swapped 0
set kept {}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
      error "SCAN: $name is a $master_name, which has no scan twin"
    }
    continue
  }
  if {[string match *u_reset_sync* $name]} {
    lappend kept $name
    continue
  }

  set twin_name "SDFH${drive}_ASAP7_75t_${flavour}"
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "SCAN: no master $twin_name for $name"
  }
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict incr counts "$master_name -> $twin_name"
  incr swapped
}

dict for {pair count} $counts {
  puts "SCAN: $count $pair"
}
puts "SCAN: $swapped flops swapped, [llength $kept] kept plain: [join $kept {, }]"
if {[llength $kept] != 2} {
  error "SCAN: expected the two synchroniser flops to stay plain, found [llength $kept]"
}
