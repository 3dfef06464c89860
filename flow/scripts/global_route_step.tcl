# Global routing step in place of the flow's own, which stops on any overflow left after its rounds, also
# in the incremental passes that follow. Here the rounds end with an overflow report, and detailed routing
# clears the rest with the capacity kept back.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

source_step_tcl POST GLOBAL_ROUTE
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
