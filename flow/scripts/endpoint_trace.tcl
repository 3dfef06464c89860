# Setup slack at a fixed list of endpoints at ss_100C_1v60 with the functional SDC, on any stage's database
#
# ODB, PERIOD and STAGE from the environment. ENDPOINTS names a file of endpoint pins: when it doesn't exist
# yet, the worst COUNT endpoints of this database are written to it, so later stages report the same ones.
# Parasitics: SPEF if given, else global-routing estimates when PARASITICS=global_routing, else placement.

set libs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
foreach lib [glob $::env(SRAM_VIEW_DIR)/*.lib] {
  lappend libs $lib
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ODB)
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/ersa_fpe_func.sdc
# Wire RC as the flow estimates it at ss (extracted figures)
source [file join [file dirname [info script]] set_rc.tcl]
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Endpoint list
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
if {![file exists $::env(ENDPOINTS)]} {
  set out [open $::env(ENDPOINTS) w]
  foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count $count -endpoint_path_count 1] {
    puts $out [get_full_name [get_property $path endpoint]]
  }
  close $out
}
set endpoints [split [string trim [read [open $::env(ENDPOINTS)]]] "\n"]
if {![llength $endpoints]} {
  error "no endpoints in $::env(ENDPOINTS)"
}

# Cell centres along each path, in database units, for the layout picture (PATHS_OUT)
proc path_places {points} {
  set block [ord::get_db_block]
  set places {}
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set separator [string last / $name]
    if {$separator < 0} {
      continue
    }
    set inst [$block findInst [string range $name 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend places [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $places
}
set paths_out [expr {[info exists ::env(PATHS_OUT)] ? [open $::env(PATHS_OUT) w] : ""}]

# Slack, data arrival and the arrival at the startpoint (launch clock and clock-to-Q) at each endpoint
puts "stage $::env(STAGE) period $clk_period"
report_worst_slack -max -digits 3
report_tns -digits 1
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "endpoint $name is not in $::env(ODB)"
  }
  set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path to $name"
  }
  # Path objects don't survive another timing query, so read them first
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  if {$paths_out ne ""} {
    puts $paths_out "path $name [path_places $points]"
  }
  puts [format "endpoint %-60s slack %7.3f arrival %7.3f start_arrival %6.3f start %s" \
    $name $slack $arrival $launch $start]
}
if {$paths_out ne ""} {
  close $paths_out
}
