# Repeater helpers of the routed repair stage's edits: locations clear of the macros' halos, and buf_8
# repeaters by insert_buffer (flow/scripts/repair_slew.tcl, flow/scripts/repair_chains.tcl). Locations are
# in database units. insert_buffer needs the SPEF's parasitics alone (EST-0104 after any estimate).

set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo 10000
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# A point moved out of the macros' halos to the nearest edge, and into the core
proc repair_slew_free_point {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {max([$::core xMin], min([$::core xMax] - 20000, $x))}]
  set y [expr {max([$::core yMin], min([$::core yMax] - 5000, $y))}]
  return [list $x $y]
}

proc repair_slew_is_port {object} {
  expr {[sta::object_type $object] eq "Port"}
}

# Location of a pin or port in database units
proc repair_slew_xy {pin} {
  if {[repair_slew_is_port $pin]} {
    set box [lindex [[lindex [[sta::sta_to_db_port $pin] getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list $x $y]
}

proc repair_slew_centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc repair_slew_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A point a fraction of the way from a to b
proc repair_slew_between {a b fraction} {
  list [expr {round([lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $fraction)}] \
    [expr {round([lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $fraction)}]
}

# A buf_8 on net for load_pins, at a point moved out of the halos, named PREFIX_buffer_TAG; returns the
# buffer
proc repair_slew_insert {net load_pins xy tag {prefix slew}} {
  lassign [repair_slew_free_point {*}$xy] x y
  set location [list [format %.3f [expr {$x / 1000.0}]] [format %.3f [expr {$y / 1000.0}]]]
  return [insert_buffer -net $net -load_pins $load_pins -location $location \
    -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name ${prefix}_buffer_$tag -net_name ${prefix}_net_$tag]
}

# Repeaters at equal steps of at most repair_slew_step from the driver to the point far_xy, for the loads
# far: the one nearest far_xy is inserted first and takes the loads, each further one takes the input of the
# one inserted before it. Returns the number of buffers.
set ::repair_slew_step 450000
proc repair_slew_chain {net driver_xy far_xy far count tag {prefix slew}} {
  set loads $far
  for {set index $count} {$index >= 1} {incr index -1} {
    set xy [repair_slew_between $driver_xy $far_xy [expr {double($index) / ($count + 1)}]]
    set buffer [repair_slew_insert $net $loads $xy ${tag}_$index $prefix]
    set loads [get_pins [get_full_name $buffer]/A]
  }
  return $count
}

