# Antenna repair after global routing
# A diode is placed wherever a net's ratio comes within 30% of the limit, since detailed routing makes
# wires longer than their guides and every later repair costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
