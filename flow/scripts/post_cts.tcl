# After the tree: gated branches, leaf trim, SRAM clock pins, constraints against the built tree, repair

report_clock_nets $::clock_slew_limit
hold_clock_slew $::clock_slew_limit
balance_gated_branches
trim_leaf_skew clk
trim_leaf_skew pclk
hang_sram_clocks
hold_clock_slew $::clock_slew_limit 0
report_clock_nets $::clock_slew_limit

# Constraints against the built tree
# The port budgets count from the registers' mean clock arrival, which exists only now. The SDC sources
# its parts relative to the project, so it is read from there.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set flow_dir [pwd]
cd $::env(PROJECT_DIR)
source $::env(FLOW_SDC)
cd $flow_dir
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

# Setup and hold at both corners, by mode
# The flow SDC leaves scan_en and scan_mode free, which would also time the scan-enable paths at this
# period, though sign-off times them only in the 40 ns shift mode. Setup and hold are therefore repaired
# with both held low, as sign-off's functional mode holds them, and hold once more with both held high,
# for the shift paths. With the ports free, hold repair would refuse buffers wherever a scan-enable path
# missed setup at the same flop.
set test_ports [get_ports {scan_en scan_mode}]
set_case_analysis 0 $test_ports
repair_timing_helper -setup
repair_timing_helper -hold
set_case_analysis 1 $test_ports
repair_timing_helper -hold
unset_case_analysis $test_ports
source $::env(PROJECT_DIR)/flow/scripts/cell_padding.tcl
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3

# The trunk rule (assign_trunk_rule) is left off: with it, run E0's antenna repair at global routing
# stopped on a trunk net (GRT-0183, heap underflow in 3D maze routing), the failure that taking a tree's
# non-default rules off is known to cure.
