# Microcode ROM at a lower density in global placement (PRE_GLOBAL_PLACE_SKIP_IO_TCL)
#
# The ROM (u_sequencer/u_rom, about 4,250 small gates decoding 1,015 words of 60 bits) needs more routing
# tracks per unit area than any other logic: at one density for all, global routing of the first full pass
# left 612 overflowed edges, nearly all over the ROM, and detailed routing could not clear them. Global
# placement has padding only for all cells at once, so here each ROM gate takes, for the length of global
# placement, the drive of its family whose area is at least ROM_SPREAD times its own (or the largest there
# is). The placer then gives the ROM that much more room. rom_restore.tcl puts every gate back to its own
# master before repair_design, and the gates keep their spread-out places. The original master is kept on
# each instance in a property, since global placement runs in two processes.

set rom_pattern "u_sequencer/u_rom/*"
set rom_factor [expr {[info exists ::env(ROM_SPREAD)] ? $::env(ROM_SPREAD) : 4.0}]
set rom_property "ersa_rom_master"

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set gates 0
set before 0.0
set after 0.0
foreach inst [$block getInsts] {
  if {![string match $rom_pattern [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [$master getName] -> family size]} {
    continue
  }
  if {$family eq "sky130_fd_sc_hd__conb"} {
    continue
  }
  incr gates
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set before [expr {$before + $area}]
  set chosen $master
  foreach larger {1 2 3 4 6 8 12 16} {
    if {$larger <= $size} {
      continue
    }
    set candidate [$db findMaster ${family}_$larger]
    if {$candidate eq "NULL"} {
      continue
    }
    set chosen $candidate
    if {double([$candidate getWidth]) * [$candidate getHeight] >= $rom_factor * $area} {
      break
    }
  }
  if {$chosen ne $master} {
    if {![$inst swapMaster $chosen]} {
      utl::error FLW 996 "[$inst getName]: swapMaster [$chosen getName] failed"
    }
    odb::dbStringProperty_create $inst $rom_property [$master getName]
    incr swapped
  }
  set after [expr {$after + double([$chosen getWidth]) * [$chosen getHeight]}]
}
if {$gates == 0} {
  utl::error FLW 997 "no gates found under $rom_pattern"
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
utl::info FLW 995 [format "microcode ROM spread: %d of %d gates sized up for global placement, %.0f um2 to %.0f um2 (%.2f times)" \
  $swapped $gates [expr {$before / $dbu2}] [expr {$after / $dbu2}] [expr {$after / $before}]]
