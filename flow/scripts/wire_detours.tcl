# Routed nets that run far beyond their pins' bounding box: length of the wire's segments (vias left out)
# against the half perimeter of the pins' cell centres. A net is listed when it is over 300 um and over
# three times (half perimeter + 50 um). usage: ODB=... openroad -no_init -exit flow/scripts/wire_detours.tcl
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL wire_detours: no database (ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set rows {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  incr routed
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
  set length 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set length [expr {$length + max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      }
    }
  }
  set length [expr {$length / 1000.0}]
  if {$length > 300 && $length > 3 * ($hpwl + 50)} {
    lappend rows [list [$net getName] $length $hpwl [llength [$net getITerms]]]
  }
}
puts "wire_detours: $routed routed nets, [llength $rows] over 300 um and over 3 x (half perimeter + 50 um)"
foreach row [lsort -real -decreasing -index 1 $rows] {
  puts [format "%-55s wire %8.1f um  half perimeter %7.1f um  pins %d" {*}$row]
}
