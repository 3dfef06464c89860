# Antenna repair after global routing
# A diode is placed wherever a net's ratio comes within 30% of the limit, since detailed routing makes
# wires longer than their guides and every later repair costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# In run N's trial B the repair left no global routes behind (EST-0005 at the next estimate, after
# GRT-0243 on a net that already had diodes), and the guides would have been empty. The nets are then
# routed again with the diodes in place.
if {![grt::have_routes]} {
  utl::warn FLW 971 "no global routes after the antenna repair; the design is routed again"
  global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna_reroute.rpt
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_rerouted.log
}
