# Edits of the routed repair stage's second pass (make final), all on the extraction before the pass:
# repeaters for the far loads of long buffer chains on setup paths under the margin
# (flow/scripts/repair_chains.tcl), slew repair (flow/scripts/repair_slew.tcl), and hold repair in both
# modes. The first pass repairs hold on global-route parasitics; run P's extraction after it read
# -0.023 ns at ff and -0.015 ns at tt.
eco_read_spef $::spef_before
set ::eco_spef_read 1
source $::env(PROJECT_DIR)/flow/scripts/repair_chains.tcl
source $::env(PROJECT_DIR)/flow/scripts/repair_slew.tcl

set repair_args [list -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose \
  -hold_margin $::env(HOLD_SLACK_MARGIN)]
set test_ports [get_ports {scan_en scan_mode}]
set_case_analysis 0 $test_ports
repair_timing -hold {*}$repair_args
set_case_analysis 1 $test_ports
repair_timing -hold {*}$repair_args
unset_case_analysis $test_ports
