# Lane cluster, after the second global placement (POST_GLOBAL_PLACE_TCL)
#
# Every operand A crosses u_exchange in the cycle that reads it, so the four lanes sit 2x2 in the middle of
# the spine around the exchange, with the sequencer west of them and the reciprocal unit east. Each of
# these units is drawn into its own box, keeping the arrangement that global placement gave its cells, and
# every other cell in a box is moved just outside it. Global placement then runs again from there, without
# a new initial placement, and spreads what overlaps. The units are not fenced: with placement regions the
# placer's top level did not converge (overflow held at 0.3 for 1,000 iterations while the wire length grew
# twentyfold), and legalisation would push every repair and clock buffer out of a fence.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set pad [expr {$::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) * $site_width}]

# Box fill by padded cell area, below PLACE_DENSITY, so that the placer has little to spread
set fill 0.45
set side_gap [expr {int(ceil(40.0 * $dbu / $site_width)) * $site_width}]

proc cells_under {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
proc padded_area {insts pad} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth] + 2 * $pad) * [$master getHeight]}]
  }
  return $area
}

# Centres of the cells, and the 2nd and 98th percentiles in x and y
proc extent {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int(0.02 * [llength $xs])}]
  set high [expr {int(0.98 * [llength $xs])}]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

# Where a cell lands in the box, as fractions of the unit's extent, mirrored if asked
proc place_in {inst from box flip_x flip_y} {
  lassign $from fx0 fy0 fx1 fy1
  lassign $box x0 y0 x1 y1
  set cell [$inst getBBox]
  set u [expr {max(0.0, min(1.0, double(([$cell xMin] + [$cell xMax]) / 2 - $fx0) / max(1, $fx1 - $fx0)))}]
  set v [expr {max(0.0, min(1.0, double(([$cell yMin] + [$cell yMax]) / 2 - $fy0) / max(1, $fy1 - $fy0)))}]
  if {$flip_x} {
    set u [expr {1.0 - $u}]
  }
  if {$flip_y} {
    set v [expr {1.0 - $v}]
  }
  list [expr {round($x0 + $u * ($x1 - $x0 - [$cell getDX]))}] [expr {round($y0 + $v * ($y1 - $y0 - [$cell getDY]))}]
}

# Lane cells that share a net with the exchange, the side that should face it
proc facing_exchange {insts} {
  set found {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50} {
        continue
      }
      foreach other [$net getITerms] {
        if {[string match u_exchange/* [[$other getInst] getName]]} {
          lappend found $inst
          break
        }
      }
      if {[lindex $found end] eq $inst} {
        break
      }
    }
  }
  return $found
}

# Spine between the macro rows, less the halos and the rows of the SRAM capture cells
set spine_y0 [$core yMin]
set spine_y1 [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  }
}
set band_y0 [expr {[$core yMin] + int(ceil(double($spine_y0 + $halo - [$core yMin]) / $row_height) + 2) * $row_height}]
set band_y1 [expr {[$core yMin] + int(floor(double($spine_y1 - $halo - [$core yMin]) / $row_height) - 2) * $row_height}]
set centre_x [expr {[$core xMin] + round(([$core xMax] - [$core xMin]) / 2.0 / $site_width) * $site_width}]

# Units
set lanes {}
set lane_area 0.0
for {set lane 0} {$lane < 4} {incr lane} {
  set insts [cells_under [list "g_lane\\\[$lane\\\].u_lane/"]]
  if {![llength $insts]} {
    utl::error FLW 915 "no cells found under lane $lane"
  }
  dict set lanes $lane $insts
  set lane_area [expr {max($lane_area, [padded_area $insts $pad])}]
}
set exchange [cells_under {u_exchange/}]
set sequencer [cells_under {u_sequencer/}]
set recip [cells_under {u_recip/}]
foreach {name insts} [list u_exchange $exchange u_sequencer $sequencer u_recip $recip] {
  if {![llength $insts]} {
    utl::error FLW 915 "no cells found under $name"
  }
}

# Boxes: the lanes share the band's rows with a gap of at least 100 um, and the exchange takes the crossing
# of the gaps
set band_rows [expr {($band_y1 - $band_y0) / $row_height}]
set gap_rows [expr {int(ceil(100.0 * $dbu / $row_height))}]
set lane_rows [expr {($band_rows - $gap_rows) / 2}]
set gap_rows [expr {$band_rows - 2 * $lane_rows}]
set lane_height [expr {$lane_rows * $row_height}]
set gap_y [expr {$gap_rows * $row_height}]
set half_gap_sites [expr {int(ceil(max(100.0 * $dbu, [padded_area $exchange $pad] / $fill / $gap_y) / 2 / $site_width))}]
set gap_x [expr {2 * $half_gap_sites * $site_width}]
set lane_width [expr {int(ceil($lane_area / $fill / $lane_height / $site_width)) * $site_width}]

set low [expr {$band_y0 + $lane_height}]
set high [expr {$low + $gap_y}]
set inner_west [expr {$centre_x - $gap_x / 2}]
set inner_east [expr {$centre_x + $gap_x / 2}]
set west [expr {$inner_west - $lane_width}]
set east [expr {$inner_east + $lane_width}]
set band [expr {$band_y1 - $band_y0}]
set sequencer_width [expr {int(ceil([padded_area $sequencer $pad] / $fill / $band / $site_width)) * $site_width}]
set recip_width [expr {int(ceil([padded_area $recip $pad] / $fill / $band / $site_width)) * $site_width}]

# Lanes 0 and 1 north, 2 and 3 south, even lanes west
set boxes [dict create \
  lane0 [list $west $high $inner_west [expr {$high + $lane_height}]] \
  lane1 [list $inner_east $high $east [expr {$high + $lane_height}]] \
  lane2 [list $west [expr {$low - $lane_height}] $inner_west $low] \
  lane3 [list $inner_east [expr {$low - $lane_height}] $east $low] \
  exchange [list $inner_west $low $inner_east $high] \
  sequencer [list [expr {$west - $side_gap - $sequencer_width}] $band_y0 [expr {$west - $side_gap}] $band_y1] \
  recip [list [expr {$east + $side_gap}] $band_y0 [expr {$east + $side_gap + $recip_width}] $band_y1]]
set members [dict create lane0 [dict get $lanes 0] lane1 [dict get $lanes 1] lane2 [dict get $lanes 2] \
  lane3 [dict get $lanes 3] exchange $exchange sequencer $sequencer recip $recip]

# Each unit into its box. A lane is mirrored so that its cells on the exchange's nets face the centre.
set moved {}
dict for {name box} $boxes {
  set insts [dict get $members $name]
  set from [extent $insts]
  set flips {0 0}
  if {[string match lane* $name]} {
    set facing [facing_exchange $insts]
    set best ""
    foreach flip {{0 0} {1 0} {0 1} {1 1}} {
      set distance 0.0
      foreach inst $facing {
        lassign [place_in $inst $from $box {*}$flip] x y
        set distance [expr {$distance + abs($x - $centre_x) + abs($y - ($low + $high) / 2)}]
      }
      if {$best eq "" || $distance < $best} {
        set best $distance
        set flips $flip
      }
    }
  }
  foreach inst $insts {
    $inst setLocation {*}[place_in $inst $from $box {*}$flips]
    dict set moved $inst 1
  }
  lassign $box x0 y0 x1 y1
  utl::info FLW 911 [format "%s: %d cells into (%.1f %.1f) (%.1f %.1f), %.2f of the box padded, mirrored %s" \
    $name [llength $insts] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] [expr {[padded_area $insts $pad] / (double($x1 - $x0) * ($y1 - $y0))}] $flips]
}

# Other cells out of the boxes, to the nearest side
set evicted 0
foreach inst [$block getInsts] {
  if {[dict exists $moved $inst] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set sides [list [expr {$x - $x0}] west [expr {$x1 - $x}] east [expr {$y - $y0}] south [expr {$y1 - $y}] north]
    set side [lindex [lsort -stride 2 -integer $sides] 1]
    switch $side {
      west { $inst setLocation [expr {$x0 - [$cell getDX]}] [$cell yMin] }
      east { $inst setLocation $x1 [$cell yMin] }
      south { $inst setLocation [$cell xMin] [expr {$y0 - [$cell getDY]}] }
      north { $inst setLocation [$cell xMin] $y1 }
    }
    incr evicted
    break
  }
}
utl::info FLW 916 [format "lane cluster: lanes %.1f x %.1f um, gaps %.1f and %.1f um, %d other cells moved out of the boxes" \
  [expr {$lane_width / double($dbu)}] [expr {$lane_height / double($dbu)}] [expr {$gap_x / double($dbu)}] \
  [expr {$gap_y / double($dbu)}] $evicted]

# A partial blockage over the crossing for this placement only. In run F the placer drew the four lanes
# inward over the gaps (lane 0's cells reached x 2,026 um, east of the crossing) and packed the crossing to
# the same density as everywhere else, while every lane-exchange net, in_data and the reciprocal results
# cross it: global routing then overflowed on 357 gcells, 316 of them within 300 um of the crossing in x
# and 250 um in y, by one or two tracks of 12 to 15 (runs/route_fourth.rst). The global placer blocks
# that share of the sites under a blockage of the given maximum density, so the cells there are spread to
# a lower density and the tracks they free carry the crossing nets. The blockage is removed again before
# legalisation, which would treat it as a hard one.
set crossing_density [expr {[info exists ::env(CROSSING_MAX_DENSITY)] ? $::env(CROSSING_MAX_DENSITY) : 50}]
set crossing_half_x [expr {round([expr {[info exists ::env(CROSSING_HALF_X)] ? $::env(CROSSING_HALF_X) : 300}] * $dbu)}]
set crossing_half_y [expr {round([expr {[info exists ::env(CROSSING_HALF_Y)] ? $::env(CROSSING_HALF_Y) : 250}] * $dbu)}]
set crossing_y [expr {($low + $high) / 2}]
set crossing [odb::dbBlockage_create $block [expr {$centre_x - $crossing_half_x}] \
  [expr {max($band_y0, $crossing_y - $crossing_half_y)}] [expr {$centre_x + $crossing_half_x}] \
  [expr {min($band_y1, $crossing_y + $crossing_half_y)}]]
$crossing setMaxDensity $crossing_density
set crossing_box [$crossing getBBox]
utl::info FLW 918 [format "crossing blockage for global placement: (%.1f %.1f) (%.1f %.1f), max density %s%%" \
  [expr {[$crossing_box xMin] / double($dbu)}] [expr {[$crossing_box yMin] / double($dbu)}] \
  [expr {[$crossing_box xMax] / double($dbu)}] [expr {[$crossing_box yMax] / double($dbu)}] $crossing_density]

# Optionally a second blockage for this placement: a strip along the tops of the south SRAM row, west of
# the lanes, where run I's microcode ROM lay on u_cbuf1's top edge and its routes overflowed over the
# macro, which leaves only met4 there (runs/route_fifth.rst). SOUTH_EDGE_HEIGHT (um, 0 for none) and
# SOUTH_EDGE_MAX_DENSITY (%) set it; it is removed with the other one.
set edge_height [expr {[info exists ::env(SOUTH_EDGE_HEIGHT)] ? $::env(SOUTH_EDGE_HEIGHT) : 0}]
set edge_blockage ""
if {$edge_height > 0} {
  set edge_density [expr {[info exists ::env(SOUTH_EDGE_MAX_DENSITY)] ? $::env(SOUTH_EDGE_MAX_DENSITY) : 0}]
  set edge_blockage [odb::dbBlockage_create $block [$core xMin] $spine_y0 $west \
    [expr {$spine_y0 + round($edge_height * $dbu)}]]
  $edge_blockage setMaxDensity $edge_density
  utl::info FLW 914 [format "south edge blockage for global placement: (%.1f %.1f) (%.1f %.1f), max density %s%%" \
    [expr {[$core xMin] / double($dbu)}] [expr {$spine_y0 / double($dbu)}] [expr {$west / double($dbu)}] \
    [expr {$spine_y0 / double($dbu) + $edge_height}] $edge_density]
}

# Global placement from here
log_cmd global_placement -skip_initial_place -density [place_density_with_lb_addon] \
  -init_density_penalty $::env(CLUSTER_DENSITY_PENALTY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

odb::dbBlockage_destroy $crossing
if {$edge_blockage ne ""} {
  odb::dbBlockage_destroy $edge_blockage
}

# The SRAM capture cells (sram_capture.tcl) free for legalisation
set freed 0
foreach inst [$block getInsts] {
  set mark [odb::dbIntProperty_find $inst ersa_capture]
  if {$mark ne "NULL"} {
    $inst setPlacementStatus PLACED
    odb::dbProperty_destroy $mark
    incr freed
  }
}
utl::info FLW 917 "SRAM capture cells freed: $freed"

foreach name {lane0 lane1 lane2 lane3 exchange sequencer recip} {
  lassign [extent [dict get $members $name]] x0 y0 x1 y1
  utl::info FLW 919 [format "%s after global placement: 96%% of its cells in (%.0f %.0f) (%.0f %.0f)" $name \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# The port buffers that global placement adds have no supply yet; the floorplan check reads this database
global_connect
