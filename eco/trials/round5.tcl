# Round 5 at 11.851 ns: hold, after round 4's clock splits
#
# Not a round of make eco84: run M's trial with round 4 (see eco/trials/round4.tcl and runs/runM.rst).
#
# A split clock root reaches its flops earlier at every corner, so paths from its tree into the others lose
# hold: on run M's final base, the roots of clk_regs, clk_mom and clk_lanes, split alone, left 37 to 136
# violators at ff on global routes (worst -0.066 ns; runs/runM.rst). This round repairs hold as round 1
# does, on global-route parasitics with the flow's 50 ps margin, in the functional mode and with scan_en
# and scan_mode at 1, and reports setup and hold before and after.
set round5_args [list -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -repair_tns 100 -verbose]
set round5_test_ports [get_ports {scan_en scan_mode}]

proc round5_report {tag} {
  set_case_analysis 0 $::round5_test_ports
  puts "round5 $tag: setup at ss, functional mode:"
  report_worst_slack -max -digits 3
  unset_case_analysis $::round5_test_ports
  puts "round5 $tag: hold, scan_en free:"
  report_worst_slack -min -digits 3
}

round5_report before
foreach mode {0 1} {
  set_case_analysis $mode $round5_test_ports
  if {[catch {repair_timing -hold -hold_margin 0.05 {*}$round5_args} message]} {
    puts "round5: hold repair with scan_en and scan_mode at $mode stopped: $message"
  }
}
unset_case_analysis $round5_test_ports
round5_report after
