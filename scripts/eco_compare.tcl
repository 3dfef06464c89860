# ECO share of the base's instances, and the nets whose wiring changed (START and FINAL databases)
#
# An instance is any cell of START but fill, decap and tap cells. It is touched when FINAL adds it,
# removes it, gives it another master or another place or orientation. A moved macro and any change to
# the special nets (the power grid) fail. WIRES_EXACT=1 also fails when a net changed its wiring although
# none of its cells was touched and its pins are the same.

proc load_block {path} {
  if {![file exists $path]} {
    utl::error FLW 970 "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc counted {inst} {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    return 0
  }
  return [expr {![regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]}]
}

proc instance_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[counted $inst]} {
      dict set places [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

# Rectangles and vias of a wire, sorted, so that two encodings of one shape compare equal
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [lsort $shapes]
}

proc net_wiring {block} {
  set wiring {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    dict set wiring [$net getName] [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  }
  return $wiring
}

# Boxes of every special net, sorted
proc grid_boxes {block} {
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        lappend shapes "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    dict set boxes [$net getName] [lsort $shapes]
  }
  return $boxes
}

proc macro_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend members [$bterm getName]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 3.0}]
set wires_exact [expr {[info exists ::env(WIRES_EXACT)] && $::env(WIRES_EXACT)}]
set start [load_block $::env(START)]
set final [load_block $::env(FINAL)]

# Instances
set before [instance_places $start]
set after [instance_places $final]
if {[dict size $before] == 0} {
  utl::error FLW 971 "$::env(START) has no instance to count"
}
set added {}
set removed {}
set resized {}
set moved {}
dict for {name place} $after {
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
    lappend resized $name
  } elseif {[dict get $before $name] ne $place} {
    lappend moved $name
  }
}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
set touched [concat $added $removed $resized $moved]
set share [expr {100.0 * [llength $touched] / [dict size $before]}]
puts [format "instances: %d in the start, %d added, %d removed, %d resized, %d moved" \
  [dict size $before] [llength $added] [llength $removed] [llength $resized] [llength $moved]]
if {[info exists ::env(TOUCHED)]} {
  set out [open $::env(TOUCHED) w]
  foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name $names {
      puts $out "$kind $name"
    }
  }
  close $out
}

# Nets
set touched_set {}
foreach name $touched {
  dict set touched_set $name 1
}
set pins_before [net_pins $start]
set pins_after [net_pins $final]
set wiring_before [net_wiring $start]
set wiring_after [net_wiring $final]
set rerouted 0
set unrouted 0
set stray {}
dict for {name shapes} $wiring_after {
  if {$shapes eq {} && [llength [dict get $pins_after $name]] > 1} {
    incr unrouted
  }
  if {[dict exists $wiring_before $name] && [dict get $wiring_before $name] eq $shapes} {
    continue
  }
  incr rerouted
  set expected [expr {![dict exists $pins_before $name]
    || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  foreach member [dict get $pins_after $name] {
    if {[dict exists $touched_set [file dirname $member]]} {
      set expected 1
      break
    }
  }
  if {!$expected} {
    lappend stray $name
  }
}
puts [format "nets: %d in the final database, %d with new wiring, %d of them on no touched cell, %d of two or more pins without wires" \
  [dict size $wiring_after] $rerouted [llength $stray] $unrouted]
foreach name [lrange $stray 0 19] {
  puts "  rewired, not touched: $name"
}

# Macros and grid
set macros_moved {}
set macros_after [macro_places $final]
dict for {name place} [macro_places $start] {
  if {![dict exists $macros_after $name] || [dict get $macros_after $name] ne $place} {
    lappend macros_moved $name
  }
}
set grid_changed {}
set grid_after [grid_boxes $final]
dict for {name boxes} [grid_boxes $start] {
  if {![dict exists $grid_after $name] || [dict get $grid_after $name] ne $boxes} {
    lappend grid_changed $name
  }
}

# Verdict
set failed 0
if {[llength $macros_moved] > 0} {
  puts "FAIL macros: [join $macros_moved {, }] moved or removed"
  set failed 1
} else {
  puts "PASS macros: [dict size $macros_after] in place"
}
if {[llength $grid_changed] > 0} {
  puts "FAIL grid: special wiring of [join $grid_changed {, }] changed"
  set failed 1
} else {
  puts "PASS grid: special wiring unchanged"
}
if {$share > $limit_pct} {
  puts [format "FAIL share: %d of %d instances touched, %.3f%% (at most %.1f%%)" \
    [llength $touched] [dict size $before] $share $limit_pct]
  set failed 1
} else {
  puts [format "PASS share: %d of %d instances touched, %.3f%% (at most %.1f%%)" \
    [llength $touched] [dict size $before] $share $limit_pct]
}
if {$wires_exact} {
  if {[llength $stray] > 0 || $unrouted > 0} {
    puts "FAIL wires: [llength $stray] nets rewired that no touched cell or pin change explains, $unrouted nets without wires"
    set failed 1
  } else {
    puts "PASS wires: only nets of touched cells were rewired"
  }
}
if {$failed} {
  puts "ECO COMPARE FAIL"
  exit 1
}
puts "ECO COMPARE PASS"
