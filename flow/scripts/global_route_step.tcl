# Global routing step in place of the flow's own, which stops on any overflow left after its rounds, also
# in the incremental passes that follow. Here the rounds end with an overflow report and the step goes on:
# repair with global-route parasitics (slew, capacitance, setup and hold at both corners, unless
# SKIP_INCREMENTAL_REPAIR), then antenna diodes (unless SKIP_ANTENNA_REPAIR). Whatever overflow is left
# goes to detailed routing, which works with the capacity kept back in global_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

proc route_report {tag} {
  puts "global route $tag:"
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}

proc route_changed {tag} {
  # Legalize what repair added or resized and route the nets that changed
  global_route -start_incremental
  source $::env(PROJECT_DIR)/flow/scripts/cell_padding.tcl
  # Run F's repair put six ROM wire buffers where the legalizer's window (500 sites by 100 rows) held no
  # free site (DPL-0036), so a failed legalization is tried again with a window four times as wide and
  # high. If that fails too, the database is left behind for the cells that it names. The buffers stand
  # on the router's detours over u_cbuf1 in the congested ROM region; the wider window moved run G's 16 up
  # to 688 um (setup repair then started from -4.569 ns). Taking them out with remove_buffers inside the
  # incremental routing failed in run I (GRT-0703, then DPL-0036 in the parasitics update), so this try
  # stays until the ROM's congestion is gone (runs/route_fifth.rst).
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 970 "legalization after $tag failed, tried again with a larger window"
    if {[catch {detailed_placement -max_displacement {2000 400}} message]} {
      write_db $::env(RESULTS_DIR)/5_1_grt_unplaced_$tag.odb
      error $message
    }
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$tag.rpt
}

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
route_report "before repair"

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  repair_design_helper
  route_changed post_repair_design
  estimate_parasitics -global_routing
  # Setup and hold in the functional mode, hold again in the shift mode (post_cts.tcl)
  set test_ports [get_ports {scan_en scan_mode}]
  set_case_analysis 0 $test_ports
  repair_timing_helper -setup
  repair_timing_helper -hold
  set_case_analysis 1 $test_ports
  repair_timing_helper -hold
  unset_case_analysis $test_ports
  route_changed post_repair_timing
  route_report "after repair"
}

if {!$::env(SKIP_ANTENNA_REPAIR)} {
  source $::env(PROJECT_DIR)/flow/scripts/antenna_repair.tcl
  route_report "after antenna repair"
}

check_placement -verbose
source_step_tcl POST GLOBAL_ROUTE
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
