# Timing, slew and antenna ECO on the routed database (make eco)
#
# The routed block is extracted and repaired in place: slew and capacitance first, then setup at the slow
# corner and hold at both, then diodes. Cells that the repairs leave alone are locked while the new and
# resized ones are legalized, so only those move, and only the nets whose pins changed lose their wires and
# are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
set block [ord::get_db_block]

proc eco_report {tag} {
  puts "eco $tag:"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

# Pins of every signal net, to find the nets that an edit touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Parasitics of the routed wires
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
eco_report "before"

set pins_before [net_pins]
set places_before [instance_places]

# Repairs
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells move in legalization
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
      && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
source $::env(PROJECT_DIR)/flow/scripts/cell_padding.tcl
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion

# Diodes on the nets that still break a ratio, with the margin of the routing stage; no jumpers, which
# would edit the wires of nets that keep their routing. The antenna repair's own global routing stopped on
# run D with GRT-0232 (congestion too high) after two rounds of diodes; like the incremental route above,
# it now allows congestion.
repair_antennas -diode_only -allow_congestion -iterations 3 -ratio_margin 30
check_placement -verbose

# Wires off every net whose pins changed or moved, then detailed routing of those
set places_after [instance_places]
set moved {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set rerouted 0
dict for {name members} [net_pins] {
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $members}]
  if {!$changed} {
    foreach member $members {
      if {[dict exists $moved [file dirname $member]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 960 "eco: [dict size $moved] cells new or moved, $rerouted nets to route again"

# Wires with an extended point (POINT_EXT) off too. In the first two tries of this stage (run C), detailed
# routing stopped on 82 wires that it read back as askew in x and y (DRT-1010), although every segment of
# them is orthogonal in the database; each of the ten looked at has an extended point, as 1,323 of the
# 135,747 routed nets do. Those nets are routed again from their guides.
set extended 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      odb::dbWire_destroy $wire
      incr extended
      break
    }
  }
}
utl::info FLW 961 "eco: $extended more nets with extended points to route again"


set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
eco_report "after"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
