# Logical netlist of a database, without taps, fill, decap and diode cells; ODB and NETLIST from the environment

read_db $::env(ODB)

# Physical-only masters: by LEF class, or with supply and well pins alone (the decaps are plain CORE)
set physical_classes {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP*}
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set physical [expr {[lsearch -glob $physical_classes [$master getType]] >= 0}]
    if {!$physical} {
      set physical 1
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni {VPB VNB}} {
          set physical 0
          break
        }
      }
    }
    if {$physical} {
      lappend removed [$master getName]
    }
  }
}

write_verilog -remove_cells $removed $::env(NETLIST)
puts "netlist $::env(NETLIST) without [llength $removed] physical-only masters"
