# Slew repair on the extracted wires: every pin over ECO_SLEW_TARGET (default 0.45 ns) at ss on the stage's
# extraction of its start (the SPEF of its extract step) has the cell that drives it given the next larger
# drive of its family, a step at a time while the pin stays over, up to eight steps; then long nets whose
# drivers are at their largest size get repeaters (below). Resizing creates no net, so the extracted
# parasitics of every other net stand. The routed repair stage's second pass (make final) and the
# 84.375 MHz round 2 (eco/round2.tcl) run it.
#
# The stage's first pass repairs slew on global-route parasitics, which read lower than the extraction:
# run K's repaired base still had 62 pins at ss over 0.5 ns by sign-off (the APB outputs prdata, pready
# and pslverr, the pclk and clk_lanes trunks, a few data pins) that the global routes did not show.
#
# Steps: a resized cell loads the net before it more. Run L's final base (three steps) upsized
# g_lane[2].u_lane/_07845_ to nor2_8 and u_moment/_22164_ to a21oi_4 in its third step, and their
# drivers (nand4_2, a21oi_1, never resized) then read 0.586 and 0.503 ns at sign-off.

# The second pass reads the SPEF once, before flow/scripts/repair_chains.tcl
if {![info exists ::eco_spef_read]} {
  eco_read_spef $::spef_before
}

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
for {set step 1} {$step <= 8} {incr step} {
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

# Drivers of moved loads
# Legalization finds a resized cell a site where there is room, up to 38 um away on run M's base, and the
# small cell that drives it then sees a wire that the SPEF does not hold: ten of the 13 data pins over
# 0.5 ns at sign-off came from such drivers. The resized cells are legalized here with every other cell
# locked, and the driver of each input of a cell that moved more than 5 um takes the next size up where
# its drive is 1 or 2.
# The names are OpenSTA's, with brackets escaped (u_sequencer/intrinsics_pending\[3\]$_DFFE_PP_), so each
# cell is found through OpenSTA
set block [ord::get_db_block]
set moved_from {}
dict for {name master} $resized {
  dict set moved_from $name [[sta::sta_to_db_inst [get_cells $name]] getLocation]
}
set locked [eco_lock [eco_changed_cells]]
source $::env(PROJECT_DIR)/flow/scripts/cell_padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set step_limit [expr {5 * [$block getDbUnitsPerMicron]}]
set upsized 0
dict for {name from} $moved_from {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  lassign [$inst getLocation] x y
  set moved [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
  if {$moved <= $step_limit} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [repair_slew_driver [sta::find_pin "$name/[[$iterm getMTerm] getName]"]]
    if {$driver eq "" || [dict exists $resized $driver]} {
      continue
    }
    set master [get_property [get_cells $driver] ref_name]
    set next [repair_slew_next_size $master]
    if {![regexp {_[12]$} $master] || $next eq ""} {
      continue
    }
    replace_cell [get_cells $driver] $next
    dict set resized $driver $next
    incr upsized
    puts [format "repair_slew: %s -> %s, driver of %s, which moved %.1f um" $driver $next $name \
      [expr {$moved / double([$block getDbUnitsPerMicron])}]]
  }
}
puts "repair_slew: $upsized drivers of moved cells upsized"

# Buffering
# Pins still over the target after resizing sit at the far end of long wires (run K: the APB outputs, 1.2 mm
# from their output buffers round u_dict3) or on short nets whose drivers are at their family's largest
# size. Long nets get buf_8 repeaters (repair_slew_buffer_net); short ones are left and listed. Clock nets
# are left alone: a copy of the driver beside the far loads, tried on run L, took every load of three tree
# roots, moved their trees and left hold at -1.3 ns. insert_buffer needs the SPEF's parasitics alone
# (EST-0104 after any estimate), so the stage's second pass runs with ECO_PARASITICS=spef; the new nets
# are timed by the extraction after routing.
if {![info exists ::env(ECO_PARASITICS)] || $::env(ECO_PARASITICS) ne "spef"} {
  puts "repair_slew: buffering skipped, the stage estimated parasitics (ECO_PARASITICS is not spef)"
  return
}

# Repeater helpers (flow/scripts/repeaters.tcl), shared with flow/scripts/repair_chains.tcl
source $::env(PROJECT_DIR)/flow/scripts/repeaters.tcl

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

# One net with pins over the target; returns the number of buffers added. By the span from the driver
# to the loads over the target:
# - an output port among them: a buffer at the port, and repeaters at most 450 um apart from the driver to
#   it. Run L's round 2 put one buffer halfway, and the APB outputs still read 0.51 to 0.57 ns at ss over
#   the 0.8 mm from that buffer to the pins on the bottom edge;
# - under 200 um: left, since the wire is short and a buffer would take the driver's slew over to its own
#   input. Run L's round 2 put u_sequencer/slew_buffer_4021199 halfway along such a net (a21oi_4, 61 um to
#   it), and the router then took the driver's net round a 230 um detour (1.56 ns at ss);
# - else repeaters at most 450 um apart (one halfway up to 900 um, as in run L's round 2) for the loads
#   nearer the pins over the target than the driver.
proc repair_slew_buffer_net {net_name net over tag} {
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
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK"} {
    puts "repair_slew: $net_name left, a clock net ($driver_master)"
    return 0
  }
  set driver_xy [repair_slew_xy $driver]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] eq "output" && [get_full_name $port] eq $net_name} {
      lappend loads $port
    }
  }
  set ports [lmap pin $over {expr {[repair_slew_is_port $pin] ? $pin : [continue]}}]
  if {[llength $ports] == 1} {
    set port [lindex $ports 0]
    set port_xy [repair_slew_xy $port]
    set span [repair_slew_distance $driver_xy $port_xy]
    set count [expr {int(ceil(double($span) / $::repair_slew_step)) - 1}]
    set buffer [repair_slew_insert $net [list $port] $port_xy ${tag}_port]
    set count [repair_slew_chain $net $driver_xy $port_xy [get_pins [get_full_name $buffer]/A] $count $tag]
    puts [format "repair_slew: %s (%s) buffered at its port and by %d repeaters over %.1f um" $net_name \
      $driver_master $count [expr {$span / 1000.0}]]
    return [expr {$count + 1}]
  }

  # The far group grows round the pins over the target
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
  set span [repair_slew_distance $driver_xy $far_xy]
  if {$span < 200000} {
    puts [format "repair_slew: %s (%s) left, a short net (%.1f um to the far loads)" $net_name $driver_master \
      [expr {$span / 1000.0}]]
    return 0
  }
  set count [expr {max(1, int(ceil(double($span) / $::repair_slew_step)) - 1)}]
  repair_slew_chain $net $driver_xy $far_xy $far $count $tag
  puts [format "repair_slew: %s (%s) buffered by %d repeaters for %d of %d loads over %.1f um" $net_name \
    $driver_master $count [llength $far] [llength $loads] [expr {$span / 1000.0}]]
  return $count
}

set buffered_nets 0
set buffers 0
dict for {net_name net} $over_nets {
  set added [repair_slew_buffer_net $net_name $net [dict get $over_pins $net_name] [expr {$buffered_nets + 1}]]
  if {$added > 0} {
    incr buffered_nets
    incr buffers $added
  }
}
puts "repair_slew: $buffered_nets nets buffered by $buffers buffers"
