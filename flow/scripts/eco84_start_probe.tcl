# Setup at ss at the ECO revision's period (11.851 ns) on the repaired base's routed database and the
# routed repair stage's last extraction at ss, in the functional mode: worst and total slack and the
# failing endpoints, as the starting point of the ECO rounds.
# usage: RESULTS=build/flow/results/sky130hd/ersa_fpe/repaired SRAM_VIEW_DIR=build/flow/views \
#        openroad -no_init -exit flow/scripts/eco84_start_probe.tcl
foreach name {RESULTS SRAM_VIEW_DIR PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "FAIL eco84_start_probe: $name is not set"
    exit 1
  }
}
set results $::env(RESULTS)
foreach file [list $results/5_2_route.odb $results/5_2_route_eco_after_max.spef] {
  if {![file readable $file]} {
    puts "FAIL eco84_start_probe: no $file"
    exit 1
  }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(SRAM_VIEW_DIR)/*_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $results/5_2_route.odb
set ::clock_tree_built 1
set ::env(PERIOD) 11.851
source constraints/ersa_fpe_flow.sdc
set_propagated_clock [all_clocks]
read_spef $results/5_2_route_eco_after_max.spef
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_worst_slack -max -digits 3
report_tns -digits 3
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max 0.0] {
  incr failing
  if {$failing <= 15} {
    puts "endpoint [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] ->\
      [get_full_name [get_property $path endpoint]]"
  }
}
puts "failing endpoints: $failing"
