# Repeaters of their own for the far loads of long buffer chains on setup paths under the margin (the
# routed repair stage's second pass, flow/scripts/repair_second.tcl)
#
# repair_design at global routing buffers a net whose loads are strung out along a line as a chain: each
# repeater drives one load, or a small buffer for a few, and the next repeater. Run P's base has such a
# chain on a decode net of the microcode ROM: 45 loads between x = 334 and 1,000 um, and eleven buffers
# (load_slew5847 to wire5836) from u_sequencer/u_rom/_4329_ to the last load, 2.6 ns at ss on the worst
# setup path (-0.773 ns at ss after the first pass). Sizing cannot shorten such a chain, and the setup
# repair does not rebuffer it.
#
# For each endpoint under the margin (ECO_CHAIN_MARGIN, default the flow's SETUP_SLACK_MARGIN) in the
# functional mode, its worst path at ss is read. Where that path passes through at least chain_min
# buffers in a row, and the run takes longer than repeaters of its own would, the load at the run's end
# leaves the last buffer's net for the net that the run's first buffer hangs on, and gets buf_8 repeaters
# on the straight line from that net's driver: the first beside the driver, so that the driver's net gains
# only a buffer's input however many loads leave chains there, and the others at equal steps of at most
# 400 um (a buf_8 with 400 um of wire takes about 0.3 ns at ss). Every buffer passes its signal unchanged, so the logic stays the same; the
# other loads keep the chain. Each load is moved once. The new nets have no parasitics until the
# extraction after routing, which times them.

if {![info exists ::env(ECO_PARASITICS)] || $::env(ECO_PARASITICS) ne "spef"} {
  utl::error FLW 969 "repair_chains: insert_buffer needs the SPEF's parasitics alone (ECO_PARASITICS=spef)"
}
source $::env(PROJECT_DIR)/flow/scripts/repeaters.tcl

set chain_margin $::env(SETUP_SLACK_MARGIN)
if {[info exists ::env(ECO_CHAIN_MARGIN)]} {
  set chain_margin $::env(ECO_CHAIN_MARGIN)
}
# Buffers in a row that make a chain, the segment length (database units), the delay of one new repeater
# and of the driver's extra wire (ns), the least gain for an edit (ns), and the most loads moved
set chain_min 4
set chain_segment 400000
set chain_stage_delay 0.3
set chain_gain 0.2
set chain_limit 200

proc repair_chains_is_buffer {pin} {
  set cell [get_cells -of_objects $pin]
  string match sky130_fd_sc_hd__buf_* [get_property $cell ref_name]
}

# Runs of buffers on one path: a list of {root load delay count}, where root is the pin that drives the
# run's first buffer, load the input pin after its last buffer, delay the arrival difference between the
# two, and count the run's buffers
proc repair_chains_runs {path} {
  set pins {}
  set arrivals {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
    lappend arrivals [get_property $point arrival]
  }
  set runs {}
  set count 0
  set first -1
  set index 0
  set last [expr {[llength $pins] - 1}]
  while {$index < $last} {
    set pin [lindex $pins $index]
    set next [lindex $pins [expr {$index + 1}]]
    # A buffer's input and output in turn
    if {[get_property $pin direction] eq "input" && [sta::object_type $pin] eq "Pin"
        && [repair_chains_is_buffer $pin]
        && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $next]]} {
      if {$count == 0} {
        set first $index
      }
      incr count
      incr index 2
      continue
    }
    if {$count >= $::chain_min && $first > 0} {
      set root_index [expr {$first - 1}]
      lappend runs [list [lindex $pins $root_index] $pin \
        [expr {[lindex $arrivals $index] - [lindex $arrivals $root_index]}] $count]
    }
    set count 0
    incr index
  }
  return $runs
}

# Rounds: once a path's chains are cut, another path to the same endpoint can become its worst, through
# chains of its own (run P: u_sequencer/fetched[48] went on to a run of nine buffers from
# u_sequencer/u_rom/_4188_ after its first three runs were cut). The new nets have no parasitics until
# the extraction after routing, so later rounds read them without wires; up to four rounds, until one
# finds nothing to cut.
set test_ports [get_ports {scan_en scan_mode}]
set moved 0
set buffers 0
set done {}
for {set round 1} {$round <= 4 && $moved < $chain_limit} {incr round} {
  set_case_analysis 0 $test_ports
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $chain_margin -sort_by_slack]
  puts "repair_chains: round $round, [llength $paths] endpoints under $chain_margin ns at the setup corner"

  # Every run of the round first, from the timing before its edits
  set edits {}
  foreach path $paths {
    foreach run [repair_chains_runs $path] {
      lassign $run root load delay count
      set load_name [get_full_name $load]
      if {[dict exists $edits $load_name] || [dict exists $done $load_name]} {
        continue
      }
      set span [repair_slew_distance [repair_slew_xy $root] [repair_slew_xy $load]]
      set repeaters [expr {max(1, int(ceil(double($span) / $chain_segment)))}]
      set estimate [expr {$repeaters * $chain_stage_delay + $chain_stage_delay / 3.0}]
      set line [format "%s -> %s: %d buffers, %.3f ns over %.1f um (%d repeaters, about %.2f ns), path slack %.3f" \
        [get_full_name $root] $load_name $count $delay [expr {$span / 1000.0}] $repeaters $estimate \
        [get_property $path slack]]
      if {$delay - $estimate < $chain_gain} {
        puts "repair_chains: left $line"
        continue
      }
      dict set edits $load_name [list $root $load $repeaters $line]
    }
  }
  unset_case_analysis $test_ports
  if {[dict size $edits] == 0} {
    break
  }

  dict for {load_name edit} $edits {
    if {$moved >= $chain_limit} {
      puts "repair_chains: stopped at $chain_limit loads"
      break
    }
    dict set done $load_name 1
    lassign $edit root load repeaters line
    set root_net [get_nets -of_objects $root]
    set old_net [get_nets -of_objects $load]
    if {[get_full_name $root_net] eq [get_full_name $old_net]} {
      continue
    }
    disconnect_pin $old_net $load
    connect_pin $root_net $load
    incr moved
    # The repeater nearest the load first, each further one taking the input of the one before it
    set root_xy [repair_slew_xy $root]
    set load_xy [repair_slew_xy $load]
    set loads [list $load]
    for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
      set xy [repair_slew_between $root_xy $load_xy [expr {double($index) / $repeaters}]]
      set buffer [repair_slew_insert $root_net $loads $xy ${moved}_$index chain]
      set loads [get_pins [get_full_name $buffer]/A]
    }
    incr buffers $repeaters
    puts "repair_chains: moved $line"
  }
}
puts "repair_chains: $moved loads moved off chains, $buffers repeaters"
