# Floorplan and scan targets on a placed design; run with openroad, exits 1 on any miss
#
# Environment: ODB (placed database) or DEF with LEFS (technology LEF first), FLOW_CONFIG (flow/config.mk),
# SYNTH_STAT (the flow's synth_stat.txt) and NETLIST (the flow's 1_2_yosys.v).

set misses 0
proc check {name ok detail} {
  global misses
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr misses
  }
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "$::env(FLOW_CONFIG) does not set $name"
  }
  return [dict get $settings $name]
}

# Flow settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Design
if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Outline
set die_want [setting DIE_AREA]
set core_want [setting CORE_AREA]
set die_have [format "%.2f %.2f %.2f %.2f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_have [format "%.2f %.2f %.2f %.2f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set same 1
foreach want [concat $die_want $core_want] have [concat $die_have $core_have] {
  if {abs($want - $have) > 0.005} {
    set same 0
  }
}
check outline $same "die $die_have, core $core_have um"
set aspect [expr {double([$core dx]) / [$core dy]}]
check "aspect ratio" [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format "core %.2f:1 west to east" $aspect]

# Starting utilization: synthesized cells and macros over the core
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set synth_area 0.0
set stat [open $::env(SYNTH_STAT)]
while {[gets $stat line] >= 0} {
  if {[regexp {Chip area for module '[^']*': ([0-9.]+)} $line -> area]} {
    set synth_area [expr {$synth_area + $area}]
  }
}
close $stat
set cell_area [expr {$synth_area - $macro_area}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check "starting utilization" [expr {abs($utilization - 0.46) <= 0.01}] \
  [format "%.1f%% (cells %.0f um2 + macros %.0f um2 over %.0f um2), target 46%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "INFO placed utilization %.1f%% (cells, taps and buffers %.0f um2 + macros)" \
  [expr {100 * ($placed_area + $macro_area) / $core_area}] $placed_area]

# Macros: name, master, orientation, row
set plan {
  u_cbuf0 sky130_sram_2kbyte_1rw1r_32x512_8 MY north
  u_tbuf0 sky130_sram_1kbyte_1rw1r_32x256_8 R0 north
  u_dict0 sky130_sram_1kbyte_1rw1r_8x1024_8 R0 north
  u_dict1 sky130_sram_1kbyte_1rw1r_8x1024_8 R0 north
  u_dict2 sky130_sram_1kbyte_1rw1r_8x1024_8 R0 north
  u_cbuf1 sky130_sram_2kbyte_1rw1r_32x512_8 R180 south
  u_tbuf1 sky130_sram_1kbyte_1rw1r_32x256_8 MX south
  u_dict3 sky130_sram_1kbyte_1rw1r_8x1024_8 MX south
  u_dict4 sky130_sram_1kbyte_1rw1r_8x1024_8 MX south
}
set macros {}
foreach {name master orient row} $plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$name/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    check "macro $name" 0 "expected one $master under $name, found [llength $found]"
    continue
  }
  set inst [lindex $found 0]
  dict set macros $name $inst
  set box [$inst getBBox]
  set problems {}
  if {[$inst getOrient] ne $orient} {
    lappend problems "orientation [$inst getOrient], planned $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend problems "off the 5 nm grid"
  }
  if {$row eq "north" && [$box yMax] != [$core yMax]} {
    lappend problems "top edge [um [$box yMax]] um, not on the core's north edge"
  }
  if {$row eq "south" && [$box yMin] != [$core yMin]} {
    lappend problems "bottom edge [um [$box yMin]] um, not on the core's south edge"
  }

  # Port 0's data pins face the spine and its control pins a channel
  set data [[$inst findITerm "dout0\[0\]"] getBBox]
  set control [[$inst findITerm csb0] getBBox]
  set data_y [expr {([$data yMin] + [$data yMax]) / 2}]
  if {($row eq "north" && $data_y - [$box yMin] > 2000) || ($row eq "south" && [$box yMax] - $data_y > 2000)} {
    lappend problems "data pins away from the spine"
  }
  set control_x [expr {([$control xMin] + [$control xMax]) / 2}]
  if {$control_x - [$core xMin] < 25 * $dbu || [$core xMax] - $control_x < 25 * $dbu} {
    lappend problems "control pins face the core edge"
  }
  check "macro $name" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : [format "%s at (%.2f, %.2f) %s" $master [um [$box xMin]] [um [$box yMin]] $orient]}]
}

if {[dict size $macros] == 9} {
  proc box {name} { [dict get $::macros $name] getBBox }

  # Rows, west to east, with channels of 60 um at least
  foreach row {{u_cbuf0 u_tbuf0 u_dict0 u_dict1 u_dict2} {u_cbuf1 u_tbuf1}  {u_dict3 u_dict4}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set gap [um [expr {[[box $east] xMin] - [[box $west] xMax]}]]
      check "channel $west-$east" [expr {$gap >= 60.0}] [format "%.1f um" $gap]
    }
  }
  set window [um [expr {[[box u_dict3] xMin] - [[box u_tbuf1] xMax]}]]
  check "pin window" [expr {$window >= 800.0 && $window <= 1000.0}] [format "%.1f um between u_tbuf1 and u_dict3" $window]
  foreach name {u_cbuf0 u_cbuf1} {
    set gap [um [expr {[[box $name] xMin] - [$core xMin]}]]
    check "end macro $name" [expr {$gap >= 15.0 && $gap <= 20.0}] [format "%.2f um in from the core's west edge" $gap]
  }
  foreach name {u_dict2 u_dict4} {
    set gap [um [expr {[$core xMax] - [[box $name] xMax]}]]
    check "end macro $name" [expr {$gap >= 15.0 && $gap <= 20.0}] [format "%.2f um in from the core's east edge" $gap]
  }
  set names [dict keys $macros]
  set overlaps 0
  foreach a $names {
    foreach b $names {
      set p [box $a]
      set q [box $b]
      if {$a < $b && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        incr overlaps
      }
    }
  }
  check "macro overlap" [expr {!$overlaps}] "$overlaps overlapping pairs"

  # Keep-outs: hard halos around every macro, soft blockages at the channel mouths
  set halo [expr {round([setting MACRO_HALO] * $dbu)}]
  set halos 0
  set mouths 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft]} {
      incr mouths
      continue
    }
    foreach name $names {
      set box [box $name]
      if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo \
          && [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
        incr halos
        break
      }
    }
  }
  check halos [expr {$halos == 9}] "$halos of 9 macros have a [setting MACRO_HALO] um placement blockage"
  check "channel mouths" [expr {$mouths == 6}] "$mouths soft blockages, 6 planned"
  # Rows stop at every halo, so that no legal cell can stand in one
  set rows_in {}
  foreach row [$block getRows] {
    set area [$row getBBox]
    foreach name $names {
      set box [box $name]
      if {[$area xMax] > [$box xMin] - $halo && [$area xMin] < [$box xMax] + $halo \
          && [$area yMax] > [$box yMin] - $halo && [$area yMin] < [$box yMax] + $halo} {
        lappend rows_in "[$row getName] at $name"
        break
      }
    }
  }
  check "row cuts" [expr {![llength $rows_in]}] "[llength $rows_in] rows reach into a macro's halo [lrange $rows_in 0 4]"

  # Cells: judged once they are legalized, on rows
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set intruders {}
  set loose 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [$inst getBBox]
    if {([$cell yMin] - [$core yMin]) % $row_height} {
      incr loose
      continue
    }
    foreach name $names {
      set box [box $name]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo \
          && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        lappend intruders "[$inst getName] at $name"
        break
      }
    }
  }
  if {$loose} {
    puts "INFO keep-out: $loose cells not yet legalized, so cells are held only by the row cuts above"
  } else {
    check "keep-out" [expr {![llength $intruders]}] \
      "[llength $intruders] cells within a macro's halo [lrange $intruders 0 4]"
  }

  # Pins: streams on the west mouth, pose on the east mouth, the rest in the pin window
  set west_low [[box u_cbuf1] yMax]
  set west_high [[box u_cbuf0] yMin]
  set east_low [[box u_dict4] yMax]
  set east_high [[box u_dict2] yMin]
  set south_low [[box u_tbuf1] xMax]
  set south_high [[box u_dict3] xMin]
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      lappend wrong "$name unplaced"
      continue
    }
    set pin [[lindex $pins 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni [list [setting IO_PLACER_H] [setting IO_PLACER_V]]} {
      lappend wrong "$name on $layer"
    }
    if {[string match s_cnt_* $name] || [string match s_tile_* $name]} {
      if {[$pin xMin] != [$die xMin] || $y < $west_low || $y > $west_high} {
        lappend wrong "$name not on the west mouth"
      }
    } elseif {[string match m_pose_* $name]} {
      if {[$pin xMax] != [$die xMax] || $y < $east_low || $y > $east_high} {
        lappend wrong "$name not on the east mouth"
      }
    } elseif {[$pin yMin] != [$die yMin] || $x < $south_low || $x > $south_high} {
      lappend wrong "$name not in the south pin window"
    }
  }
  check "pin sides" [expr {![llength $wrong]}] "$count signal pins, [llength $wrong] misplaced [lrange $wrong 0 5]"
  set clock [lindex [[$block findBTerm clk] getBPins] 0]
  if {$clock eq "" || [$clock getPlacementStatus] eq "NONE"} {
    check "clock pin" 0 "clk unplaced"
  } else {
    set box [$clock getBBox]
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ($south_low + $south_high) / 2}]]
    check "clock pin" [expr {abs($offset) <= 5.0}] [format "clk %.1f um from the pin window's centre" $offset]
  }
}

# Lane cluster: an operand A leaves its lane's read mux, crosses u_exchange and enters a lane's factor_a in
# one cycle. The route from lane i's centroid through the exchange's to lane j's, plus half of the largest
# lane's span for the way inside the lane, must stay within the budget that the floorplan specification
# derives for the 11.851 ns period (2.5 mm).
set route_budget 2500.0
proc cells_under {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
      lappend found $inst
    }
  }
  return $found
}
proc centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  set count [llength $xs]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.05 * $count)}]
  set high [expr {int(0.95 * $count)}]
  list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [expr {[lindex $xs $high] - [lindex $xs $low] + [lindex $ys $high] - [lindex $ys $low]}]
}
set exchange [cells_under u_exchange/]
set lane_reach {}
set lane_span 0.0
set missing {}
for {set lane 0} {$lane < 4} {incr lane} {
  set insts [cells_under "g_lane\\\[$lane\\\].u_lane/"]
  if {![llength $insts]} {
    lappend missing "lane $lane"
    continue
  }
  lassign [centre $insts] x y span
  dict set lane_reach $lane [list $x $y]
  set lane_span [expr {max($lane_span, $span)}]
}
if {![llength $exchange]} {
  lappend missing u_exchange
}
if {[llength $missing]} {
  check "lane route" 0 "no placed cells under [join $missing {, }]"
} else {
  lassign [centre $exchange] exchange_x exchange_y
  set reaches {}
  dict for {lane point} $lane_reach {
    lassign $point x y
    set reach [expr {abs($x - $exchange_x) + abs($y - $exchange_y)}]
    dict set lane_reach $lane $reach
    lappend reaches $reach
    puts [format "INFO lane %d: centroid (%.0f, %.0f) um, %.0f um from the exchange's (%.0f, %.0f)" \
      $lane $x $y $reach $exchange_x $exchange_y]
  }
  set far [lindex [lsort -real -decreasing $reaches] 0]
  set route [expr {2 * $far + $lane_span / 2}]
  check "lane route" [expr {$route <= $route_budget}] \
    [format "%.0f um lane to exchange to lane (2 x %.0f + %.0f inside the lane), budget %.0f um" \
      $route $far [expr {$lane_span / 2}] $route_budget]
}

# SRAM read data: every cell on a dout0 net lies within 50 um of the pin, and the capture register behind
# it within 100 um, which keeps the net well under the 27.56 fF limit of the macro's output. Unread bits
# (dout0[22] to [31] of the contour buffers) have no load. Repair buffers on the way count as gates but
# not against the two gates of the hold mux.
# Buffers and delay cells, which chains and read-data nets pass through
proc passes_through {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]
}
proc capture_loads {net wrapper depth} {
  set found {}
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
      continue
    }
    set buffer [passes_through $cell]
    if {!$buffer && ![string match "$wrapper/*" [$cell getName]]} {
      continue
    }
    if {[[$cell getMaster] isSequential]} {
      lappend found [list $cell 1]
    } elseif {$depth > 0 || $buffer} {
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set beyond [capture_loads [$output getNet] $wrapper [expr {$buffer ? $depth : $depth - 1}]]
          if {[llength $beyond]} {
            lappend found [list $cell 0] {*}$beyond
          }
        }
      }
    }
  }
  return $found
}
if {[dict size $macros] == 9} {
  set far_cells {}
  set farthest {0.0 0.0}
  set registers 0
  dict for {name macro} $macros {
    foreach iterm [$macro getITerms] {
      if {![string match {dout0\[*\]} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
      set loads [capture_loads [$iterm getNet] $name 2]
      set direct {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $macro} {
          lappend direct [$load getInst]
        }
      }
      set found_register 0
      foreach entry $loads {
        lassign $entry cell register
        set box [$cell getBBox]
        set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]]
        set limit [expr {$cell in $direct ? 50.0 : 100.0}]
        if {$register} {
          incr registers
          set found_register 1
        }
        set slot [expr {$cell in $direct ? 0 : 1}]
        lset farthest $slot [expr {max([lindex $farthest $slot], $distance)}]
        if {$distance > $limit} {
          lappend far_cells [format "%s %.0f um from %s/%s" [$cell getName] $distance $name [[$iterm getMTerm] getName]]
        }
      }
      if {!$found_register && [llength $direct]} {
        lappend far_cells "$name/[[$iterm getMTerm] getName] has no capture register"
      }
    }
  }
  check "SRAM capture" [expr {![llength $far_cells] && $registers}] \
    [format "%d capture registers, farthest cells %.0f um (on the pin's net) and %.0f um (behind it), %d too far %s" \
      $registers {*}$farthest [llength $far_cells] [lrange $far_cells 0 3]]
}

# Routing layers: signals on met1 to met4, met5 for the grid alone
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
check "routing layers" [expr {$low eq "met1" && $high eq "met4"}] "flow routes signals on $low to $high"
set above {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend above $net
  }
}
if {[llength $above]} {
  close [file tempfile def_file check_floorplan.def]
  write_def $def_file
  set high_wires [exec sh -c "sed -n '/^NETS/,/^END NETS/p' $def_file | grep -c ' met5 ' || true"]
  file delete $def_file
  check "signal wiring" [expr {$high_wires == 0}] "$high_wires routed segments on met5"
} else {
  puts "INFO signal wiring: none yet, so the layers are held by the settings above"
}

# Supplies
foreach {net_name type} {VPWR POWER VGND GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check "supply $net_name" 0 "no such net"
    continue
  }
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ne $type} {
        continue
      }
      set iterm [$inst getITerm $mterm]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
        incr unconnected
      }
    }
  }
  check "supply $net_name pins" [expr {!$unconnected && [$net isSpecial]}] "$unconnected $type pins off $net_name"

  # met5 straps span the die west to east and cross every macro, joined to its ring by via4
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getTopLayer] getName] eq "met5"} {
          lappend vias $sbox
        }
      } elseif {[[$sbox getTechLayer] getName] eq "met5"} {
        lappend straps $sbox
      }
    }
  }
  set spanning 0
  foreach strap $straps {
    if {[$strap xMin] == [$die xMin] && [$strap xMax] == [$die xMax]} {
      incr spanning
    }
  }
  check "supply $net_name straps" [expr {$spanning > 0 && $spanning == [llength $straps]}] \
    "$spanning of [llength $straps] met5 straps run from the west to the east die edge"
  set fed {}
  dict for {name inst} $macros {
    set box [$inst getBBox]
    set count 0
    foreach via $vias {
      if {[$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax] && [$via yMin] >= [$box yMin] && [$via yMax] <= [$box yMax]} {
        incr count
      }
    }
    if {$count < 4} {
      lappend fed "$name ($count)"
    }
  }
  check "supply $net_name macros" [expr {![llength $fed]}] \
    "every macro ring joined to met5 by at least 4 via4 [expr {[llength $fed] ? "except $fed" : ""}]"
}

# Scan: every flop but the synchronizers is a scan flop, and the chains, once stitched
set synchronizers {}
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\(sync_2ff|reset_sync)\$[^.]+\.(\S+) } $line -> module path]} {
    lappend synchronizers "[string map {. /} $path]/*"
  }
}
close $netlist
proc synchronizer {inst} {
  foreach pattern $::synchronizers {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
set plain {}
set scanned_sync {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *dlclkp* [$master getName]]} {
    continue
  }
  set scan [expr {[$master findMTerm SCD] ne "NULL"}]
  if {[synchronizer $inst]} {
    if {$scan} {
      lappend scanned_sync [$inst getName]
    }
  } elseif {$scan} {
    lappend scan_flops $inst
  } else {
    lappend plain [$inst getName]
  }
}
check "scan flops" [expr {![llength $plain] && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops outside the synchronizers [lrange $plain 0 3]"
check "synchronizers" [expr {[llength $synchronizers] && ![llength $scanned_sync]}] \
  "[llength $synchronizers] synchronizer wrappers, [llength $scanned_sync] of their flops made scan flops"

# Chains: scan_in[i] through SCD and Q to scan_out[i], across buffers and delay cells
proc next_flop {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [passes_through $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_flop [$out getNet]]
        }
      }
    }
  }
  return $found
}

# The port that clocks a flop, back through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_ports
  if {[dict exists $clock_ports $net]} {
    return [dict get $clock_ports $net]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        set name [[$input getMTerm] getName]
        if {$name in {A CLK} && [$input getNet] ne "NULL"} {
          set port [clock_port [$input getNet]]
        }
      }
    }
  }
  dict set clock_ports $net $port
  return $port
}
set clock_ports {}

set chains {}
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {!$stitched} {
  check chains 0 "not stitched: no SCD pin of [llength $scan_flops] scan flops is connected"
} else {
  set lengths {}
  set faults {}
  for {set index 0} {$index < 9} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set length 0
    set flops [next_flop [$port getNet]]
    while {[llength $flops] == 1} {
      set flop [lindex $flops 0]
      incr length
      if {[synchronizer $flop]} {
        lappend faults "chain $index passes [$flop getName]"
      }
      set port [clock_port [[$flop findITerm CLK] getNet]]
      set wanted [expr {$index == 8 ? "pclk" : "clk"}]
      if {$port ne $wanted} {
        lappend faults "chain $index: [$flop getName] on $port"
      }
      set flops [next_flop [[$flop findITerm Q] getNet]]
      if {$length > 100000} {
        break
      }
    }
    if {[llength $flops] > 1} {
      lappend faults "chain $index forks"
    }
    lappend lengths $length
  }
  set total [tcl::mathop::+ {*}$lengths]
  set clk_lengths [lrange $lengths 0 7]
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  check chains [expr {![llength $faults] && $total == [llength $scan_flops] && $spread <= 1}] \
    "lengths $lengths (0 to 7 on clk, 8 on pclk), $total of [llength $scan_flops] scan flops [join [lrange $faults 0 4] {, }]"
}

if {$misses} {
  puts "CHECK FAILED: $misses misses"
  exit 1
}
puts "CHECK PASSED"
