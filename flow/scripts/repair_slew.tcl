# Slew repair on the extracted wires by resizing alone: every pin over ECO_SLEW_TARGET (default 0.45 ns)
# at ss on the stage's extraction of its start (the SPEF of its extract step) has the cell that drives it
# given the next larger drive of its family, up to three steps while the pin stays over. No net is
# created, so the extracted parasitics of every other net stand. The routed repair stage's second pass
# (make final) and the 84.375 MHz round 2 (eco/round2.tcl) run it.
#
# The stage's first pass repairs slew on global-route parasitics, which read lower than the extraction:
# run K's repaired base still had 62 pins at ss over 0.5 ns by sign-off (the APB outputs prdata, pready
# and pslverr, the pclk and clk_lanes trunks, a few data pins) that the global routes did not show.

read_spef $::spef_before

set slew_target 0.45
if {[info exists ::env(ECO_SLEW_TARGET)]} {
  set slew_target $::env(ECO_SLEW_TARGET)
}
set db [ord::get_db]

# The driving cell of the net at a pin, or "" for a port or a macro
proc repair_slew_driver {pin {port 0}} {
  if {$port} {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[string match sky130_fd_sc_hd__* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
  }
  return ""
}

# The next larger drive of a cell's family (sky130_fd_sc_hd__NAME_N), or "" at the largest
proc repair_slew_next_size {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__.*)_([0-9]+)$} $master_name -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib_cell [get_lib_cells -quiet ${family}_*] {
    set name [get_name $lib_cell]
    if {[regexp {_([0-9]+)$} $name -> other] && $other > $size && ($best eq "" || $other < $best_size)} {
      if {[$::db findMaster $name] ne "NULL"} {
        set best $name
        set best_size $other
      }
    }
  }
  return $best
}

proc repair_slew_violators {target} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $target} {
      set driver [repair_slew_driver $pin]
      if {$driver ne ""} {
        dict set drivers $driver 1
      }
    }
  }
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] eq "output"} {
      set slew [get_property $port slew_max]
      if {$slew ne "" && $slew > $target} {
        set driver [repair_slew_driver $port 1]
        if {$driver ne ""} {
          dict set drivers $driver 1
        }
      }
    }
  }
  return [dict keys $drivers]
}

set resized {}
for {set step 1} {$step <= 3} {incr step} {
  set drivers [repair_slew_violators $slew_target]
  puts "repair_slew: step $step, [llength $drivers] driving cells with a pin over $slew_target ns"
  set changed 0
  foreach name $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set next [repair_slew_next_size $master]
    if {$next eq ""} {
      puts "repair_slew: $name is at its largest size ($master)"
      continue
    }
    replace_cell $cell $next
    dict set resized $name $next
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
puts "repair_slew: [dict size $resized] cells resized"
dict for {name master} $resized {
  puts "repair_slew:   $name -> $master"
}

# Buffering
# Pins still over the target after resizing sit at the far end of long wires (run K: the APB outputs, 1.2 mm
# from their output buffers round u_dict3). Each such net gets a buf_8 halfway from its driver to the loads
# nearer the pins over the target than to the driver. Clock nets are left alone: a copy of the driver
# beside the far loads, tried on run L, took every load of three tree roots, moved their trees and left
# hold at -1.3 ns. insert_buffer needs the SPEF's parasitics alone (EST-0104 after any estimate), so the
# stage's second pass runs with ECO_PARASITICS=spef; the new nets are timed by the extraction after routing.
if {![info exists ::env(ECO_PARASITICS)] || $::env(ECO_PARASITICS) ne "spef"} {
  puts "repair_slew: buffering skipped, the stage estimated parasitics (ECO_PARASITICS is not spef)"
  return
}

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

# Nets with a pin over the target, and the pins over, by net name
set over_nets {}
set over_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input"} {
    set slew [get_property $pin slew_max]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $slew ne "" && $slew > $slew_target} {
      dict set over_nets [get_full_name $net] $net
      dict lappend over_pins [get_full_name $net] $pin
    }
  }
}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "output"} {
    set slew [get_property $port slew_max]
    set net [get_nets -quiet [get_full_name $port]]
    if {$net ne "" && $slew ne "" && $slew > $slew_target} {
      dict set over_nets [get_full_name $net] $net
      dict lappend over_pins [get_full_name $net] $port
    }
  }
}
puts "repair_slew: [dict size $over_nets] nets with a pin over $slew_target ns after resizing"

# One net: a repeater for the far group of loads; returns 1 if the net was buffered
proc repair_slew_buffer_net {net_name net over tag} {
  set block [ord::get_db_block]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "repair_slew: $net_name left, not driven by one cell"
    return 0
  }
  set driver [lindex $drivers 0]
  set driver_cell [get_cells -of_objects $driver]
  set driver_master [get_property $driver_cell ref_name]
  if {![string match sky130_fd_sc_hd__* $driver_master]} {
    puts "repair_slew: $net_name left, driven by $driver_master"
    return 0
  }
  set driver_xy [repair_slew_xy $driver]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] eq "output" && [get_full_name $port] eq $net_name} {
      lappend loads $port
    }
  }

  # Two groups: the far group grows round the pins over the target
  set far_xy [repair_slew_centroid [lmap pin $over {repair_slew_xy $pin}]]
  set over_names [lmap pin $over {get_full_name $pin}]
  set far {}
  set far_points {}
  foreach pin $loads {
    set xy [repair_slew_xy $pin]
    if {[get_full_name $pin] in $over_names || [repair_slew_distance $xy $far_xy] < [repair_slew_distance $xy $driver_xy]} {
      lappend far $pin
      lappend far_points $xy
    }
  }
  set far_xy [repair_slew_centroid $far_points]
  set db_net [sta::sta_to_db_net $net]

  if {[$db_net getSigType] eq "CLOCK"} {
    puts "repair_slew: $net_name left, a clock net ($driver_master)"
    return 0
  }
  # Repeater halfway to the far group
  set mid_x [expr {([lindex $driver_xy 0] + [lindex $far_xy 0]) / 2}]
  set mid_y [expr {([lindex $driver_xy 1] + [lindex $far_xy 1]) / 2}]
  lassign [repair_slew_free_point $mid_x $mid_y] x y
  set location [list [format %.3f [expr {$x / 1000.0}]] [format %.3f [expr {$y / 1000.0}]]]
  set buffer [insert_buffer -net $net -load_pins $far -location $location -buffer_cell sky130_fd_sc_hd__buf_8 \
    -buffer_name slew_buffer_$tag -net_name slew_net_$tag]
  puts [format "repair_slew: %s (%s) buffered by %s for %d of %d loads at (%.1f, %.1f) um" $net_name \
    $driver_master [get_full_name $buffer] [llength $far] [llength $loads] {*}$location]
  return 1
}

set buffered 0
dict for {net_name net} $over_nets {
  incr buffered [repair_slew_buffer_net $net_name $net [dict get $over_pins $net_name] [expr {$buffered + 1}]]
}
puts "repair_slew: $buffered nets buffered"
