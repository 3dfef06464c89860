# Routed repair stage: edits on 5_2_route.odb, with new wires only where the edits reach (make eco, make
# final's last stage, and the rounds of make eco84; doc/spec/eco.rst)
#
# Parasitic extraction orders every wire of the database again (ITERM and junction codes), and the router
# misreads many of the rewritten wires: askew (DRT-1010) or in the wrong place. Run D's try of this stage
# extracted first and began detailed routing at 1.1 million violations. Extraction therefore runs in
# sessions of their own (ECO_STEP=extract before the edits, extract_after after them), and so does each
# round of antenna repair (antennas) and the report (report).
#
# The edits come from ECO_EDITS (an ECO round under eco/) or, without it, from the repair below. Once they
# are made, every cell they left alone is locked, so no legalizer can move it. A net loses its wires when
# its pins changed or it reaches a new, resized or moved cell. The incremental global route destroys the
# wires of every net it reroutes, so its list is checked against ours. With ECO_HOLD_NETS=1 every other
# net is held as a special net while the router runs, which it can neither rip up nor route over, and is
# given back unchanged (make eco-proof); otherwise the router may move neighbours.
source $::env(SCRIPTS_DIR)/load.tcl
# The edit step reads the revision's SDC (ECO_SDC) itself, into a session that holds no constraints yet;
# the other steps load the SDC that it wrote
set eco_edit_step [expr {[env_var_exists_and_non_empty ECO_SDC] && ![env_var_exists_and_non_empty ECO_STEP]}]
set eco_load_sdc 5_route.sdc
if {$eco_edit_step} {
  set eco_load_sdc eco_no_constraints.sdc
  set sdc_file [open $::env(RESULTS_DIR)/$eco_load_sdc w]
  puts $sdc_file "# No constraints: the routed repair stage reads its SDC after loading (flow/scripts/eco.tcl)"
  close $sdc_file
}
# ECO_STEP=route resumes the routing of an edit step from its last database before detailed routing
set eco_load_db 5_2_route.odb
if {[env_var_equals ECO_STEP route]} {
  set eco_load_db 5_2_route_released.odb
}
load_design $eco_load_db $eco_load_sdc
set block [ord::get_db_block]

# Setup and hold as sign-off times them in the functional mode (scan_en and scan_mode at 0), and hold again
# with both at 1; the flow's SDC leaves them free, and its scan-enable paths at the clk period are no path
# that sign-off times
proc eco_report {tag} {
  puts "eco $tag:"
  set test_ports [get_ports {scan_en scan_mode}]
  set_case_analysis 0 $test_ports
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  eco_corner_slacks
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
  set_case_analysis 1 $test_ports
  puts "scan_en and scan_mode at 1:"
  report_worst_slack -min -digits 3
  eco_corner_slacks
  unset_case_analysis $test_ports
}

# Worst setup and hold slack of each corner, on that corner's own extraction
proc eco_corner_slacks {} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "corner %-5s setup %8.4f hold %8.4f" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Extraction for one corner (ECO_RC_CORNER: max, nom or min rules, for ss, tt and ff), as sign-off
# extracts each corner with its own rules. With the max rules alone the stage timed ff on slow wires and
# read hold 0.07 ns worse than sign-off on run M's base, and it did not time tt.
proc eco_extract {stem} {
  set rc_corner $::env(ECO_RC_CORNER)
  set rules [string map [list .max. .$rc_corner.] $::env(RCX_RULES)]
  if {![file readable $rules]} {
    utl::error FLW 967 "eco: no extraction rules $rules"
  }
  # The cuts take the kit's contact resistances (ohm), as in sign-off's extraction: the database keeps the
  # platform's, where via3 and via4 are about 9 and 65 times lower
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef ${stem}_$rc_corner.spef
}

# Each corner's parasitics from its own SPEF
set eco_spef_corners {slow max typ nom fast min}
proc eco_read_spef {stem} {
  foreach {corner rc_corner} $::eco_spef_corners {
    if {$corner ni $::env(CORNERS)} {
      utl::error FLW 968 "eco: corner $corner is not loaded (CORNERS $::env(CORNERS))"
    }
    read_spef -corner $corner ${stem}_$rc_corner.spef
  }
}

proc eco_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc eco_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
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

# Cells that are new, resized or moved since the start
proc eco_changed_cells {} {
  set changed {}
  dict for {name place} [eco_places] {
    if {![dict exists $::eco_places_start $name] || [dict get $::eco_places_start $name] ne $place} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Wires off every net that the edits reach; returns the nets that have to be routed
proc eco_release_nets {tag} {
  set block [ord::get_db_block]
  set changed [eco_changed_cells]
  set to_route {}
  set lost 0
  dict for {name members} [eco_pins] {
    set reached [expr {![dict exists $::eco_pins_start $name] || [dict get $::eco_pins_start $name] ne $members}]
    foreach member $members {
      if {[dict exists $changed [file dirname $member]]} {
        set reached 1
        break
      }
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$reached} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set to_route $name 1
    } elseif {$wire eq "NULL" && [llength $members] > 1} {
      # Lost its wires to an earlier step although no edit reaches it: route it too, and say so
      incr lost
      dict set to_route $name 1
      if {$lost <= 20} {
        puts "eco $tag: $name has no wires, and no edit reaches it"
      }
    }
  }
  # Nets in the routed database's own violations (ECO_DRC_REPORT, the router's report) lose their wires
  # too, so that they are routed again with the edits: run O's base kept 27 shorts on met1 around one
  # pin of u_moment after its last iterations.
  set from_report 0
  if {[env_var_exists_and_non_empty ECO_DRC_REPORT]} {
    if {![file readable $::env(ECO_DRC_REPORT)]} {
      utl::error FLW 967 "eco $tag: no violation report $::env(ECO_DRC_REPORT)"
    }
    set report [open $::env(ECO_DRC_REPORT)]
    foreach line [split [read $report] "\n"] {
      if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        continue
      }
      foreach source [split [string trim $sources] " "] {
        if {![regexp {^net:(.+)$} $source -> name]} {
          continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $to_route $name] || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set to_route $name 1
        incr from_report
      }
    }
    close $report
  }
  utl::info FLW 960 "eco $tag: [dict size $changed] cells new, resized or moved, [dict size $to_route] nets\
    to route, $lost of them without wires but not reached by an edit, $from_report from the violation report"
  return $to_route
}

proc eco_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort -unique $shapes]
}

# Every other routed net is held: its wire is detached, so that the router neither reads it nor, when it
# writes its results, destroys it, and its shapes stand in its place as special wires, which the router
# can neither rip up nor cross. The special boxes are COREWIRE, so that the router reads them as they are
# and does not extend their ends, and a box with both sides odd grows by one unit (the router reads no
# such box, DRT-0102). The net's guides are kept aside, since the router refuses guides on a special
# net (DRT-0218).
proc eco_hold_nets {to_route} {
  set held {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $to_route [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin [$path_shape cget -point]
          odb::dbSBox_create $swire $via [$origin getX] [$origin getY] COREWIRE
        } else {
          set x2 [$shape xMax]
          if {([$shape getDX] % 2) && ([$shape getDY] % 2)} {
            incr x2
          }
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x2 [$shape yMax] COREWIRE
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  utl::info FLW 962 "eco: [llength $held] routed nets held while the router runs"
  return $held
}

# The router writes a wire of its own for every held net, from the special boxes; that wire gives way to
# the held one. A held net whose written shapes are not its own was routed again, so its place may now
# be taken: it is counted, and the stage fails on it.
proc eco_release_held {held} {
  set moved 0
  foreach entry $held {
    lassign $entry net wire guides
    set written [$net getWire]
    if {$written ne "NULL"} {
      if {[eco_shapes $written] ne [eco_shapes $wire]} {
        incr moved
        if {$moved <= 20} {
          puts "eco: held net [$net getName] was routed again"
        }
      }
      odb::dbWire_destroy $written
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      odb::dbGuide_create $net {*}$guide
    }
  }
  if {$moved > 0} {
    utl::error FLW 964 "eco: $moved held nets were routed again"
  }
}

# Access points that the base's router stored are cleared, so that it computes them all again. With some
# nets held as special nets, it otherwise stops while writing its results (DRT-0300) and loses them.
proc eco_clear_access {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    set master [$inst getMaster]
    set index [$inst getPinAccessIdx]
    if {![dict exists $masters $master] || [dict get $masters $master] < $index} {
      dict set masters $master $index
    }
  }
  dict for {master last} $masters {
    for {set index 0} {$index <= $last} {incr index} {
      $master clearPinAccess $index
    }
  }
}

# Detailed routing of the released nets with the flow's own arguments. With ECO_HOLD_NETS=1 every other
# net is held and comes back unchanged (make eco-proof); otherwise the router may rip up and reroute
# neighbours where the new wires need room, as the flow's own detailed routing does. Held, run K's repair
# (25,342 nets released, 112,398 held) came down from 59,457 violations only to 3,650 in eight
# iterations: a violation against a held net is one the router cannot mend.
proc eco_route {tag} {
  set to_route [eco_release_nets $tag]
  if {[dict size $to_route] == 0} {
    return
  }
  # The database as released, for ECO_STEP=route
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_released.odb
  set hold [env_var_equals ECO_HOLD_NETS 1]
  if {$hold} {
    set held [eco_hold_nets $to_route]
  }
  # Access points are computed anew for every pin. With the base router's stored ones, run K's repair
  # stopped in the first iteration with DRT-1231 on the reset pins of two flops that no edit touched
  # (g_lane[3].u_lane/accumulator[42], u_formatter/m_pose_tdata[3]), beside resized cells.
  eco_clear_access
  set args ""
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args OR_SEED -or_seed 1
  append_env_var args OR_K -or_k 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append args " -verbose 1"
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set args $::env(DETAILED_ROUTE_ARGS)
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_${tag}_drc.rpt {*}$args
  if {$hold} {
    eco_release_held $held
  }
}

# Constraints of the revision against the built tree (PERIOD from the environment), in the edit step
# only; it writes them into 5_route.sdc, which the later steps load. Sourced on top of a loaded SDC, they
# replaced its port delays, whose reference pins they choose anew, and a later timing update after
# read_spef then stopped OpenSTA with a segmentation fault (run K's report step, in
# ArrivalVisitor::enqueueRefPinInputDelays); every step now reads its constraints once.
if {$eco_edit_step} {
  set ::clock_tree_built 1
  set flow_dir [pwd]
  cd $::env(PROJECT_DIR)
  source $::env(ECO_SDC)
  cd $flow_dir
}
set_propagated_clock [all_clocks]

set eco_places_start [eco_places]
set eco_pins_start [eco_pins]

# Fresh guides for the nets at the given pins. The global router loads its routes from the guides in a
# new session and takes a net as changed only when its pins differ from those, so the pins leave their
# nets in one incremental pass and come back in a second.
proc eco_guides {iterms} {
  set pairs {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pairs [list $iterm $net]
    }
  }
  global_route -start_incremental
  foreach pair $pairs {
    [lindex $pair 0] disconnect
  }
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
  foreach pair $pairs {
    lassign $pair iterm net
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion
}

# Tie cells stay free too: run O's base held a conb_1 (u_moment/_36936__337) against its neighbour, inside
# the padding that sky130's npc.2 rule needs (flow/scripts/cell_padding.tcl), and check_placement stopped the
# stage; the legalizer moves only cells that break a rule, and a moved cell's nets are routed again.
proc eco_lock {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]
        && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_write {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}

# Each step runs in a session of its own. The router keeps its own model of the design from one call to
# the next in a session, and a net that it met there as a held special net it can no longer route
# (DRT-0218); extraction rewrites every wire.
set spef_before $::env(RESULTS_DIR)/5_2_route_eco_before
set spef_after $::env(RESULTS_DIR)/5_2_route_eco_after

# Parasitics of the routed wires before the edits
if {[env_var_equals ECO_STEP extract]} {
  eco_extract $spef_before
  exit
}

# Parasitics after the edits and diodes, in a session of their own, as before the edits
if {[env_var_equals ECO_STEP extract_after]} {
  eco_extract $spef_after
  exit
}

# Timing after the edits and diodes
if {[env_var_equals ECO_STEP report]} {
  eco_read_spef $spef_after
  eco_report "after"
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  exit
}

# A cell whose own input pins the last routing left shorted to each other (a Short in ECO_DRC_REPORT
# between two nets that both end on its pins, inside its outline) takes the next drive strength of its
# family, whose pins have other shapes and more access points, and the legalizer places it with every
# other cell held; its nets are routed again as a resized cell's. Run P's third pass left four met1 shorts
# between the A and B pins of one nand2_1 in the ROM (u_sequencer/u_rom/_6902_), which two routings of its
# nets did not mend. Returns the number of cells resized.
proc eco_mend_pin_shorts {tag} {
  if {![env_var_exists_and_non_empty ECO_DRC_REPORT]} {
    return 0
  }
  if {![file readable $::env(ECO_DRC_REPORT)]} {
    utl::error FLW 967 "eco $tag: no violation report $::env(ECO_DRC_REPORT)"
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $::env(ECO_DRC_REPORT)]
  set lines [split [read $report] "\n"]
  close $report
  set cells {}
  set type ""
  set names {}
  foreach line $lines {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set type [string trim $type]
      set names {}
      continue
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set names {}
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
      continue
    }
    if {$type ne "Short" || [llength $names] != 2
        || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    set nets {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        break
      }
      lappend nets $net
    }
    if {[llength $nets] != 2} {
      continue
    }
    set on_second {}
    foreach iterm [[lindex $nets 1] getITerms] {
      dict set on_second [[$iterm getInst] getName] 1
    }
    foreach iterm [[lindex $nets 0] getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $on_second [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] <= $x1 * $dbu && [$box xMax] >= $x0 * $dbu && [$box yMin] <= $y1 * $dbu && [$box yMax] >= $y0 * $dbu} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  set dont_use {}
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set dont_use $::env(DONT_USE_CELLS)
  }
  set resized 0
  dict for {name inst} $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
      utl::warn FLW 972 "eco $tag: $name ($master) has its pins shorted and no drive strength in its name; left as it is"
      continue
    }
    set next ""
    for {set larger [expr {$size + 1}]} {$larger <= 16} {incr larger} {
      set candidate [$db findMaster ${family}_$larger]
      if {$candidate ne "NULL" && [lsearch -glob $dont_use ${family}_$larger] < 0
          && [lsearch -exact $dont_use ${family}_$larger] < 0} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      utl::warn FLW 972 "eco $tag: $name ($master) has its pins shorted and no larger drive strength; left as it is"
      continue
    }
    $inst swapMaster $next
    utl::info FLW 973 "eco $tag: $name resized from $master to [$next getName], its input pins were shorted"
    incr resized
  }
  if {$resized > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells [$inst getName]]
          && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    if {[env_var_exists_and_non_empty PRE_DETAIL_PLACE_TCL]} {
      source $::env(PRE_DETAIL_PLACE_TCL)
    }
    detailed_placement
    check_placement -verbose
    # The padding stays with this placement: the antenna step's diodes are placed without it, as in every
    # earlier round, and its check would otherwise fail on a diode beside a tie cell (run P's third pass,
    # u_moment/_36900__275); a diode has no poly, which the padding keeps apart
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  return $resized
}

# Antenna repair: diodes where a ratio still comes within 10% of its limit (the wires are final here),
# then routing of the nets that got one. The step does nothing on a clean database.
if {[env_var_equals ECO_STEP antennas]} {
  if {[check_antennas] == 0} {
    puts "eco antennas: no violation"
    exit
  }
  eco_mend_pin_shorts "antennas"
  set locked [eco_lock {}]
  repair_antennas -diode_only -allow_congestion -iterations 1 -ratio_margin 10
  check_placement -verbose

  # The repair leaves the guides of the nets with diodes as they were, and the router refuses a guide
  # that misses a diode's pin (DRT-0218)
  source_step_tcl PRE GLOBAL_ROUTE
  set diode_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![dict exists $eco_places_start [$inst getName]]} {
      lappend diode_pins {*}[$inst getITerms]
    }
  }
  eco_guides $diode_pins
  # Unlocked before the router runs, so that the released database that a DRT-1231 resume starts from
  # (ECO_STEP=route, flow/scripts/eco_edit_step.sh) holds the cells as placed
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  eco_route "antennas"
  eco_write {}
  exit
}

# Routing again of the nets in the last routing's violations (ECO_DRC_REPORT): run P's second pass left
# two met2 spacing violations between one ROM net and VGND after its 20 iterations
if {[env_var_equals ECO_STEP drc]} {
  eco_mend_pin_shorts "drc"
  eco_route "drc"
  eco_write {}
  exit
}

# Detailed routing of every net that the released database left without wires. ECO_RELEASE_PINS names a
# file of pins whose nets lose their wires too, such as the pins of a DRT-1231 stop (a pin without
# access point on a net that no edit reached)
if {[env_var_equals ECO_STEP route]} {
  if {[env_var_exists_and_non_empty ECO_RELEASE_PINS]} {
    set pin_file [open $::env(ECO_RELEASE_PINS)]
    foreach name [split [string trim [read $pin_file]] "\n"] {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $name]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 966 "eco route: no net on pin $name"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco route: [[$iterm getNet] getName] released at $name"
    }
    close $pin_file
  }
  eco_route "edits"
  eco_write {}
  exit
}

eco_read_spef $spef_before
eco_report "before"

# Edits
# Resizing and buffering only: gate cloning, pin swaps and buffer removal change the netlist beyond what
# an ECO round may touch.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# The global router follows the edits from here, with the flow's layers and capacity. On a routed
# database the repair needs it: without it, it crashed in the router's callback on the first resized cell.
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental
# The clock tree is repaired first, on the extracted wires, so that the timing repair sees its final
# arrivals; in run M the clock repair came after the hold repair and could undo it
if {[env_var_exists_and_non_empty ECO_CLOCK_TCL]} {
  source $::env(ECO_CLOCK_TCL)
}
# The repairs time every net on its global route, as the flow's repair after global routing does. With
# the SPEF alone, a net that an edit makes has no parasitics (EST-0027) and is timed on the wire-load
# model: run K's first pass of this stage put a buf_1 on a ROM net that routed to 0.219 pF (slew 4.0 ns),
# and its setup went from -0.987 to -2.584 ns. Global-route parasitics read setup 0.33 ns better than
# the extraction at run K's worst endpoint, and slew lower; the margins allow for both.
# ECO_PARASITICS=spef keeps the SPEF alone, for edits by insert_buffer, which stops with EST-0104
# (inconsistent parasitics state) once any estimate has been made in the session (make eco-proof).
if {![env_var_equals ECO_PARASITICS spef]} {
  estimate_parasitics -global_routing
}
if {[env_var_exists_and_non_empty ECO_EDITS]} {
  source $::env(ECO_EDITS)
} else {
  repair_design_helper
  set repair_args [list -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose]
  append_env_var repair_args SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var repair_args HOLD_SLACK_MARGIN -hold_margin 1
  # Setup and hold in the functional mode, as sign-off times them, and hold again in the shift mode
  set test_ports [get_ports {scan_en scan_mode}]
  set_case_analysis 0 $test_ports
  repair_timing -setup {*}$repair_args
  repair_timing -hold {*}$repair_args
  set_case_analysis 1 $test_ports
  repair_timing -hold {*}$repair_args
  unset_case_analysis $test_ports
}

# Legalization moves only the new and resized cells
set changed [eco_changed_cells]
set locked [eco_lock $changed]
utl::info FLW 963 "eco: [llength $locked] cells locked, [dict size $changed] changed by the edits"

# A round that touches more than its share stops here, before the routing; fill and tap cells do not count
if {[env_var_exists_and_non_empty ECO_SHARE_PCT]} {
  set counted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr counted
    }
  }
  set limit [expr {int($::env(ECO_SHARE_PCT) * $counted / 100.0)}]
  if {[dict size $changed] > $limit} {
    utl::error FLW 965 "eco: the edits touch [dict size $changed] cells, more than $limit ($::env(ECO_SHARE_PCT)% of $counted)"
  }
}
if {[env_var_exists_and_non_empty PRE_DETAIL_PLACE_TCL]} {
  source $::env(PRE_DETAIL_PLACE_TCL)
}
detailed_placement
check_placement -verbose
global_connect

global_route -end_incremental -allow_congestion
if {[env_var_exists_and_non_empty ECO_SDC]} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
eco_route "edits"
eco_write {}
