# Cell outlines of a placed design by unit, for the layout picture; ODB and OUT from the environment
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *tapvpwrvgnd* [$master getName]] || [string match *__fill_* [$master getName]]
      || [string match *__decap_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set unit [expr {[$master isBlock] ? "macro" : [string map {\\ ""} [lindex [split [$inst getName] /] 0]]}]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
