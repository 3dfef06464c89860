# Round 3 at 11.851 ns: useful skew at the capture flops of the endpoints that rounds 1 and 2 left short
#
# Run L's ECO sign-off left setup at -0.222 ns on 26 endpoints (u_sequencer/in_data[85], u_moment's sums,
# u_config_sync, u_apb_regs), behind 11 leaf buffers of the clk_regs and clk_mom trees. Their worst paths
# are wire-bound (long select fan-outs at buf_16 already), but the flops behind those leaves have 3.3 to
# 8.7 ns of setup to spare on the paths that start at them, and 0.15 to 0.23 ns of hold at ff on the paths
# that end at them (probed on that sign-off's extraction; runs/eco_rounds.rst). A leaf clocked later
# moves setup from the paths that leave its flops to the paths that reach them.
#
# Each such leaf gets clkbuf_1 cells in front of its input, one at a time, up to three, while its flops'
# setup at ss stays short of the target. A buffer is kept only if, timed again, the flops' incoming setup
# improved, their outgoing setup at ss and their incoming hold at ss and ff (scan_en free, so that the
# shift paths count) stay above the floor; otherwise it is taken out again. The buffers stand beside the
# leaf, so only the leaf's input net and the new one are routed. The round needs the SPEF's parasitics
# alone (insert_buffer; ECO84_SPEF_ROUNDS in flow/flow.mk), and a new net is timed without wires until
# the extraction after routing.

set round3_target 0.03
set round3_floor 0.03
set round3_per_leaf 3
set round3_cell sky130_fd_sc_hd__clkbuf_1
if {[info exists ::env(ROUND3_TARGET)]} {
  set round3_target $::env(ROUND3_TARGET)
}

set round3_test_ports [get_ports {scan_en scan_mode}]
foreach corner {slow fast} {
  if {[sta::find_scene $corner] eq "NULL"} {
    utl::error FLW 971 "round3: the session has no corner $corner"
  }
}

# Worst slack of the paths that find_timing_paths gives for args, or 1e9 with none
proc round3_worst {args} {
  set paths [find_timing_paths -sort_by_slack {*}$args]
  if {$paths eq ""} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# The leaf buffer that clocks an endpoint's register, or "" unless it is a clock buffer whose every load
# is a flip-flop's clock pin or a dummy load of the tree (a cell whose output drives nothing, such as the
# tree builder's clkload cells)
proc round3_leaf {endpoint} {
  set cell [get_cells -quiet -of_objects $endpoint]
  if {$cell eq ""} {
    return ""
  }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
  if {[llength $clock_pin] != 1} {
    return ""
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set leaf [get_cells -of_objects $driver]
  if {![string match sky130_fd_sc_hd__clkbuf_* [get_property $leaf ref_name]]} {
    return ""
  }
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {![string match *__*df* [get_property $cell ref_name]] && ![round3_dummy $cell]} {
      return ""
    }
  }
  return [get_full_name $leaf]
}

proc round3_dummy {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      return 0
    }
  }
  return 1
}

# The flip-flops of a leaf
proc round3_sinks {leaf} {
  set sinks {}
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match *__*df* [get_property $cell ref_name]]} {
      lappend sinks $cell
    }
  }
  return $sinks
}

# Setup into and out of a leaf's flops at ss in the functional mode; hold into them at ss and ff with
# scan_en free
proc round3_figures {leaf} {
  set in_setup 1e9
  set out_setup 1e9
  set hold_slow 1e9
  set hold_fast 1e9
  set sinks [round3_sinks $leaf]
  set_case_analysis 0 $::round3_test_ports
  foreach sink $sinks {
    set in_setup [expr {min($in_setup, [round3_worst -to $sink -path_delay max -corner slow])}]
    set out_setup [expr {min($out_setup, [round3_worst -from $sink -path_delay max -corner slow])}]
  }
  unset_case_analysis $::round3_test_ports
  foreach sink $sinks {
    set hold_slow [expr {min($hold_slow, [round3_worst -to $sink -path_delay min -corner slow])}]
    set hold_fast [expr {min($hold_fast, [round3_worst -to $sink -path_delay min -corner fast])}]
  }
  return [dict create in_setup $in_setup out_setup $out_setup hold_slow $hold_slow hold_fast $hold_fast]
}

proc round3_format {figures} {
  format "setup in %.3f, out %.3f; hold in %.3f (ss), %.3f (ff)" [dict get $figures in_setup] \
    [dict get $figures out_setup] [dict get $figures hold_slow] [dict get $figures hold_fast]
}

# Takes an inserted buffer out again: the leaf's input goes back to the buffer's input net
proc round3_undo {buffer leaf} {
  set in_net [get_nets -of_objects [get_pins $buffer/A]]
  set out_net [get_nets -of_objects [get_pins $buffer/X]]
  disconnect_pin $out_net [get_pins $leaf/A]
  disconnect_pin $in_net [get_pins $buffer/A]
  disconnect_pin $out_net [get_pins $buffer/X]
  connect_pin $in_net [get_pins $leaf/A]
  delete_instance [get_cells $buffer]
  delete_net $out_net
}

# Endpoints short of the target at ss in the functional mode, by leaf (the paths are read before the case
# analysis changes, which frees them)
set_case_analysis 0 $round3_test_ports
set round3_endpoints [lmap path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $round3_target] {get_property $path endpoint}]
unset_case_analysis $round3_test_ports
set round3_leaves {}
set round3_other 0
foreach endpoint $round3_endpoints {
  set leaf [round3_leaf $endpoint]
  if {$leaf eq ""} {
    incr round3_other
    continue
  }
  dict set round3_leaves $leaf 1
}
puts "round3: [llength $round3_endpoints] endpoints under $round3_target ns at ss, behind [dict size $round3_leaves] leaf buffers ($round3_other endpoints without one: ports, macros or mixed leaves)"

set round3_added 0
set round3_index 0
foreach leaf [dict keys $round3_leaves] {
  incr round3_index
  set before [round3_figures $leaf]
  puts "round3: $leaf ([get_property [get_cells $leaf] ref_name], [llength [round3_sinks $leaf]] flops): [round3_format $before]"
  lassign [[sta::sta_to_db_inst [get_cells $leaf]] getLocation] x y
  set location [list [format %.3f [expr {$x / 1000.0}]] [format %.3f [expr {$y / 1000.0}]]]
  for {set count 1} {$count <= $round3_per_leaf} {incr count} {
    if {[dict get $before in_setup] >= $round3_target} {
      break
    }
    set in_net [get_nets -of_objects [get_pins $leaf/A]]
    set buffer [get_full_name [insert_buffer -net $in_net -load_pins [get_pins $leaf/A] -location $location \
      -buffer_cell $round3_cell -buffer_name skew_buffer_${round3_index}_$count]]
    [sta::sta_to_db_net [get_nets -of_objects [get_pins $buffer/X]]] setSigType CLOCK
    set after [round3_figures $leaf]
    if {[dict get $after in_setup] <= [dict get $before in_setup] || [dict get $after out_setup] < $round3_floor
        || [dict get $after hold_slow] < $round3_floor || [dict get $after hold_fast] < $round3_floor} {
      puts "round3:   $buffer taken out again: [round3_format $after]"
      round3_undo $buffer $leaf
      break
    }
    puts "round3:   $buffer kept: [round3_format $after]"
    incr round3_added
    set before $after
  }
}
puts "round3: $round3_added clock buffers added"

set_case_analysis 0 $round3_test_ports
puts "round3: worst setup at ss, functional mode: [format %.3f [round3_worst -path_delay max -corner slow]]"
unset_case_analysis $round3_test_ports
puts "round3: worst hold, scan_en free: [format %.3f [round3_worst -path_delay min -corner slow]] (ss), [format %.3f [round3_worst -path_delay min -corner fast]] (ff)"
