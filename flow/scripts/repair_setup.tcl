# Edits of the routed repair stage's third pass (make final): setup repair by resizing on the extraction
# of the second pass's result, then hold repair in both modes
#
# The second pass's repeater chains leave paths whose slack hangs on a few small drivers: on run P's
# second-pass extraction u_sequencer/fetched[57] read -0.097 ns at ss, behind two buf_2 repeaters of the
# ROM (rebuffer17730 and rebuffer17729, 0.45 and 0.51 ns into 0.049 and 0.035 pF). The first pass repaired
# setup on global-route parasitics, which read the ROM's long nets faster than the extraction, and the
# second makes no setup repair. Resizing creates no net, so every other net's extracted parasitics stand;
# a resized cell that legalization moves is timed again by the extraction after routing. No buffers are
# added, removed or cloned here. The margin is the flow's (SETUP_SLACK_MARGIN), in the functional mode as
# sign-off times it; hold follows with the flow's margin, since upsizing a driver also speeds its short
# paths.
set repair_args [list -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose]
set test_ports [get_ports {scan_en scan_mode}]
set_case_analysis 0 $test_ports
repair_timing -setup -skip_buffering -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$repair_args
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_args
set_case_analysis 1 $test_ports
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_args
unset_case_analysis $test_ports
