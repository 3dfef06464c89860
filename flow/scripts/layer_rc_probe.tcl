# One routing layer's resistance and capacitance per micron, extracted with a kit's OpenRCX rules
#
# A 200 um victim wire runs among parallel wires on every EVERY-th track of its layer, under and over
# wires on every EVERY-th track of the crossing layers, and is extracted as sign-off extracts.

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] probe]
set dbu [$tech getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {500 * $dbu}] [expr {500 * $dbu}]]

set target $::env(LAYER)
set every $::env(EVERY)
set length 200.0
set stack {met1 met2 met3 met4 met5}

proc add_wire {name layer x0 y0 x1 y1} {
  global block dbu
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]
  $encoder addPoint [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $encoder end
}

proc add_layer {name victim} {
  global tech length every
  set layer [$tech findLayer $name]
  set pitch [expr {[$layer getPitch] / 1000.0}]
  set step [expr {$every * $pitch}]
  set count [expr {int(($length + 80) / $step)}]
  # Wires on the layer's tracks, since the extractor looks for neighbours track by track
  set first [expr {[$layer getOffset] / 1000.0 + ceil((60 - [$layer getOffset] / 1000.0) / $pitch) * $pitch}]
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {$first + $index * $step}]
    set net_name [expr {$victim && $index == $count / 2 ? "victim" : "${name}_$index"}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      add_wire $net_name $layer 100 $offset [expr {100 + $length}] $offset
    } else {
      add_wire $net_name $layer $offset 100 $offset [expr {100 + $length}]
    }
  }
}

add_layer $target 1
set index [lsearch $stack $target]
foreach neighbour [list [lindex $stack [expr {$index - 1}]] [lindex $stack [expr {$index + 1}]]] {
  if {$neighbour ne ""} {
    add_layer $neighbour 0
  }
}

define_process_corner -ext_model_index 0 probe
extract_parasitics -ext_model_file $::env(RULES) -coupling_threshold 0

# Coupling counts in full, as timing without crosstalk counts it
set net [$block findNet victim]
puts [format "LAYER_RC %s %.6g %.6g" $target [expr {[$net getTotalResistance] / $length}] \
  [expr {([$net getTotalCapacitance] + [$net getTotalCouplingCap]) / $length}]]
