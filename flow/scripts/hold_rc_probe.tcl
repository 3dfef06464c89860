# Hold at the fast corner on one routed database, timed twice: with the SPEF that the routed repair stage
# reads (max-RC rules, read once for both of its corners), and with a fresh extraction by the min-RC rules,
# as a fast corner is extracted for sign-off. Functional mode (scan_en and scan_mode at 0).
#   ODB, SDC, SPEF (the stage's), SRAM_VIEW_DIR, OUT (folder for min.spef), RULES_MIN
foreach var {ODB SDC SPEF SRAM_VIEW_DIR OUT RULES_MIN} {
  if {![info exists ::env($var)]} {
    puts "hold_rc_probe: $var is not set"
    exit 1
  }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach m {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty $::env(SRAM_VIEW_DIR)/${m}_TT_1p8V_25C.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

proc probe_report {label} {
  puts "== $label"
  report_worst_slack -min -digits 4
  report_checks -path_delay min -format full_clock_expanded -digits 3
}

read_spef $::env(SPEF)
probe_report "stage SPEF (max-RC rules), ff library"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES_MIN)
write_spef $::env(OUT)/min.spef
read_spef $::env(OUT)/min.spef
probe_report "min-RC extraction, ff library"
