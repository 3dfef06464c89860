# Hand-off views of one corner (CORNER), or the SDC of one mode (MODE) at that corner, from the final
# database (make views, run from the project root, where the constraints are read)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set out $::env(OUT)
set spef $out/ersa_fpe_$::env(CORNER).spef

# Parasitics on every net that has a load
# A net that the SPEF reader does not match keeps wires of no delay, which would move the timing model
# and the choice of reference register without a message.
proc check_annotation {spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated_drivers {}
  foreach line [split [sta::redirect_string_end] \n] {
    dict set unannotated_drivers [string map {\\ {}} [string trim $line]] 1
  }
  set unannotated {}
  foreach net [[ord::get_db_block] getNets] {
    set terms [concat [$net getITerms] [$net getBTerms]]
    if {[$net getSigType] in {POWER GROUND} || [llength $terms] < 2} {
      continue
    }
    foreach term $terms {
      if {[dict exists $unannotated_drivers [string map {\\ {}} [$term getName]]]} {
        lappend unannotated [$net getName]
        break
      }
    }
  }
  if {[llength $unannotated]} {
    utl::error FLW 981 "views: $spef leaves [llength $unannotated] nets with loads without parasitics, among them [lrange $unannotated 0 4]"
  }
}

# SDC of a mode at one corner
# Each port delay takes as -reference_pin the register nearest the clock's mean arrival, and the extracted
# wires re-rank those arrivals. The corner's SPEF is therefore read before the constraints, as sign-off
# reads it, so that the SDC names the register that sign-off chooses at this corner.
if {[info exists ::env(MODE)]} {
  if {![file readable $spef]} {
    utl::error FLW 980 "views: no parasitics $spef for the $::env(MODE) constraints"
  }
  read_spef $spef
  check_annotation $spef
  set ::clock_tree_built 1
  source constraints/ersa_fpe_$::env(MODE).sdc
  write_sdc -no_timestamp $out/ersa_fpe_$::env(MODE)_$::env(CORNER).sdc
  exit
}

# Parasitics with the corner's own extraction rules
# The rules hold no via resistance, so extraction takes the cut layers' figures from the database, where
# the platform's via3 and via4 are about 9 and 65 times below the kit's (set_layer_rc changes only the
# estimates). They are set to the kit's contact resistances first, as sign-off extracts with the kit's.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $spef
read_spef $spef
check_annotation $spef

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
