# Round 4 at 11.851 ns: clock nets over the slew limit, each split between its driver and a copy of it
# placed beside it (round 5 then repairs hold)
#
# Not a round of make eco84: run M ran it, with round 5, on its round-3 database (files then under eco/,
# make eco84 ECO_VARIANT=eco84b ECO84_RESUME=round4 ECO84_SPEF_ROUNDS="round2 round3 round4"). Slew fell
# from 31 pins to 4 by sign-off, but hold at tt missed by 0.011 ns on one scan input (the flow repairs hold
# at ss and ff only) and the clock report's skew rose to 1.18 ns at ss, so the revision keeps rounds 1
# to 3 (runs/runM.rst).
#
# Run L's ECO sign-off counted 31 clock-tree pins among its 42 slew pins at ss: clknet_2_2_0_pclk (15 leaf
# buffers, 0.56 ns at ss), the clk_lanes root (two buffers and five diodes on a long wire, 0.58 ns) and
# the clk_regs root (0.50 ns), each driven by a clkbuf_16, the family's largest. Run L's trial on the base
# put each copy beside the far loads: it took every load of three root nets, moved their trees and left
# hold at -1.3 ns. Here the copy stands beside its driver, on the driver's input net, and takes the half
# of the loads that lies on one side along the net's longer axis, so that both halves keep their route
# from the driver's place and both see about half the load.
#
# The nets are chosen on the round's extraction (the SPEF alone, ECO84_SPEF_ROUNDS in flow/flow.mk): those
# with a pin over sign-off's 0.5 ns at ss. Each split is judged on global-route parasitics of the whole
# design, before and after it: a split that does not lower the net's slew, or takes the worst setup at ss
# down by more than 5 ps, is taken out again. A split of a root makes its whole tree earlier; on run M's
# final base the roots of clk_regs, clk_mom and clk_lanes, split alone, left 37 to 136 hold violators at
# ff (worst -0.066 ns on global routes; runs/runM.rst). Hold is therefore repaired in round 5, on the
# routed result: in this session, after the SPEF and the estimates, repair_timing stops with EST-0104
# (inconsistent parasitics state).

set round4_target 0.5
set round4_setup_loss 0.005
set round4_test_ports [get_ports {scan_en scan_mode}]
set round4_block [ord::get_db_block]
foreach corner {slow fast} {
  if {[sta::find_scene $corner] eq "NULL"} {
    utl::error FLW 972 "round4: the session has no corner $corner"
  }
}

# Clock nets with a pin over the target at ss on the extraction, driven by one clock buffer
set round4_nets {}
foreach net [$round4_block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set worst 0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && $pin ne ""} {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$worst > $round4_target} {
    lappend round4_nets [list [$net getName] $worst]
  }
}
puts "round4: [llength $round4_nets] clock nets with a pin over $round4_target ns at ss on the extraction"
foreach entry $round4_nets {
  puts [format "round4:   %s %.3f ns" {*}$entry]
}

proc round4_parasitics {} {
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
  estimate_parasitics -global_routing
}

proc round4_worst {args} {
  set paths [find_timing_paths -sort_by_slack {*}$args]
  if {$paths eq ""} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst setup at ss in the functional mode; worst hold and hold violators at ss and ff with scan_en free
proc round4_figures {} {
  set_case_analysis 0 $::round4_test_ports
  set setup [round4_worst -path_delay max -corner slow]
  unset_case_analysis $::round4_test_ports
  set figures [dict create setup $setup]
  foreach corner {slow fast} {
    dict set figures hold_$corner [round4_worst -path_delay min -corner $corner]
    dict set figures violators_$corner [llength [find_timing_paths -path_delay min -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
  }
  return $figures
}

proc round4_format {figures} {
  format "setup %.3f; hold %.3f (ss, %d under 0), %.3f (ff, %d under 0)" [dict get $figures setup] \
    [dict get $figures hold_slow] [dict get $figures violators_slow] [dict get $figures hold_fast] \
    [dict get $figures violators_fast]
}

proc round4_net_slew {net_name} {
  set worst 0
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Splits a net: a copy of its driver beside it takes the loads on the far side of the median along the
# longer axis of their spread. Returns {copy new_net moved_iterms}
proc round4_split {net_name tag} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set master [$inst getMaster]
  set input [$inst findITerm A]
  set in_net [$input getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index 1
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
    set index 2
  }
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  # The copy takes the side that does not hold the driver's own place
  lassign [$inst getLocation] x y
  set driver_coordinate [expr {$index == 1 ? $x : $y}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set median [lindex [lindex $sorted $half] $index]
  set moved [expr {$driver_coordinate < $median ? $high : $low}]
  set copy [odb::dbInst_create $block $master clkcopy_$tag]
  $copy setOrient [$inst getOrient]
  $copy setLocation [expr {$x + [$master getWidth]}] $y
  $copy setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block clkcopy_net_$tag]
  $new_net setSigType CLOCK
  [$copy findITerm A] connect $in_net
  [$copy findITerm X] connect $new_net
  set iterms {}
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $new_net
    lappend iterms $iterm
  }
  return [list $copy $new_net $iterms]
}

proc round4_undo {net_name split} {
  lassign $split copy new_net iterms
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$copy findITerm A] disconnect
  [$copy findITerm X] disconnect
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $new_net
}

set round4_added 0
if {[llength $round4_nets] > 0} {
  round4_parasitics
  set round4_before [round4_figures]
  puts "round4: global-route parasitics before the splits: [round4_format $round4_before]"
  set round4_index 0
  foreach entry $round4_nets {
    set net_name [lindex $entry 0]
    incr round4_index
    set slew_before [round4_net_slew $net_name]
    set split [round4_split $net_name $round4_index]
    round4_parasitics
    set after [round4_figures]
    set slew_after [expr {max([round4_net_slew $net_name], [round4_net_slew [[lindex $split 1] getName]])}]
    set text [format "%s: %d of its loads to %s, slew %.3f to %.3f ns (global routes); %s" $net_name \
      [llength [lindex $split 2]] [[lindex $split 0] getName] $slew_before $slew_after [round4_format $after]]
    if {[dict get $after setup] < [dict get $round4_before setup] - $round4_setup_loss || $slew_after >= $slew_before} {
      puts "round4:   taken out again, $text"
      round4_undo $net_name $split
      round4_parasitics
      continue
    }
    puts "round4:   kept, $text"
    incr round4_added
    set round4_before $after
  }
}
puts "round4: $round4_added clock nets split"

puts "round4: global-route parasitics after the splits: [round4_format [round4_figures]]"
