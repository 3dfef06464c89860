# Hand-off views of one corner (CORNER) or the SDC of one mode (MODE), from the final database (make views,
# run from the project root, where the constraints are read)

read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set out $::env(OUT)

# SDC of a mode, as the sign-off reads it, against the built tree
if {[info exists ::env(MODE)]} {
  set ::clock_tree_built 1
  source constraints/ersa_fpe_$::env(MODE).sdc
  write_sdc -no_timestamp $out/ersa_fpe_$::env(MODE).sdc
  exit
}

# Parasitics with the corner's own extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $out/ersa_fpe_$::env(CORNER).spef
read_spef $out/ersa_fpe_$::env(CORNER).spef

# Timing model
# Only the clocks and the functional case analysis are read: write_timing_model would count the ports'
# driving cells into every arc.
set clk_period $::env(PERIOD)
set pclk_period 20.0
set clk_setup_uncertainty 0.371
set pclk_setup_uncertainty 0.600
source constraints/ersa_fpe_clocks.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ersa_fpe_$::env(CORNER) $out/ersa_fpe_$::env(CORNER).lib

# Abstract and netlist, once; the netlist leaves out fill, decap and tap cells
if {[info exists ::env(SHARED)]} {
  write_abstract_lef -bloat_occupied_layers $out/ersa_fpe.lef
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $out/ersa_fpe.v
}
