# Every microcode ROM gate back to the master that synthesis gave it (see rom_spread.tcl), before
# repair_design; the gates keep the places that global placement gave them at the larger size.

set rom_property "ersa_rom_master"
set block [ord::get_db_block]
set db [ord::get_db]
set restored 0
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst $rom_property]
  if {$property eq "NULL"} {
    continue
  }
  set name [$property getValue]
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 998 "[$inst getName]: cannot restore master $name"
  }
  odb::dbProperty_destroy $property
  incr restored
}
if {$restored == 0} {
  utl::error FLW 999 "no microcode ROM gate carries $rom_property: rom_spread.tcl did not run before global placement"
}
utl::info FLW 994 "microcode ROM: $restored gates restored to their synthesized masters"
