# Placed timing at ss_100C_1v60 with the functional SDC, by path class; PERIOD and ODB from the environment

set libs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
foreach lib [glob $::env(SRAM_VIEW_DIR)/*.lib] {
  lappend libs $lib
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ODB)
# After the tree the clocks are propagated and the port budgets count from the registers' mean arrival
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/ersa_fpe_func.sdc
# Wire RC as the flow estimates it at ss (extracted figures)
source [file join [file dirname [info script]] set_rc.tcl]
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "period $clk_period ns"
report_worst_slack -max -digits 3
report_tns -digits 1
report_worst_slack -min -digits 3

# Path classes: the unit that launches and the unit that captures, worst slack and count
proc unit {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port"
  }
  return [regsub {\[[0-9]+\]} [lindex [split $name /] 0] {[k]}]
}
set classes {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set key "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {[dict exists $classes $key]} {
    lassign [dict get $classes $key] worst count
    dict set classes $key [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set classes $key [list $slack 1]
  }
}
set rows {}
dict for {key value} $classes {
  lappend rows [list $key {*}$value]
}
puts "failing endpoints by class (worst slack ns, endpoints):"
foreach row [lrange [lsort -real -index 1 $rows] 0 14] {
  puts [format "  %-45s %8.3f %6d" {*}$row]
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3
