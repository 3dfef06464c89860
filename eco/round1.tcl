# Round 1 at 11.851 ns: slew and capacitance, setup at ss, hold at ss and ff, by resizing and buffering

# repair_design buffers along the nets' global routes. On the repaired bases it stops at once with
# RSZ-0074 on a net whose route from the database's guides reaches only one of its pins (run M:
# u_sequencer/u_rom/_0016_; run P: u_recip/_06623_), so it runs in catch and the round goes on without
# what it left undone; the round's record and the sign-off say what slew and capacitance remain.
if {[catch {repair_design_helper} message]} {
  puts "round1: repair_design stopped: $message"
}

# The stage times the edits on global-route parasitics, which read setup 0.33 ns better than the
# extraction at run K's worst endpoint; a setup margin of 0.4 ns allows for that and no more, since every
# repair past the target spends the 3% share. Setup is mended by resizing alone (no tree is built from the
# global routes); hold keeps the flow's 50 ps.
set round_args [list -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -repair_tns 100 -verbose]
# Setup and hold in the functional mode, as sign-off times them, and hold again in the shift mode
set test_ports [get_ports {scan_en scan_mode}]
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 0.4 -skip_buffering {*}$round_args
foreach mode {0 1} {
  set_case_analysis $mode $test_ports
  if {[catch {repair_timing -hold -hold_margin 0.05 {*}$round_args} message]} {
    puts "round1: hold repair with scan_en and scan_mode at $mode stopped: $message"
  }
}
unset_case_analysis $test_ports
