# Setup repair after global placement, at both corners, with the margin kept for the 84.375 MHz revision.
# The worst fifth of the failing endpoints is enough here; the tree stage repairs the rest.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 20 -match_cell_footprint -verbose

# repair_timing strung 51 rebuffer cells in a row on one path from the moment accumulator into the
# contour intake, 11 ns of delay. Chains of four or more are taken out again.
proc rebuffer {inst} {
  string match "rebuffer*" [lindex [split [$inst getName] /] end]
}
proc next_load {inst} {
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && ![llength [$net getBTerms]]} {
    return [lindex $loads 0]
  }
  return ""
}
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![rebuffer $inst]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [rebuffer [$driver getInst]] && [next_load [$driver getInst]] eq $inst} {
    continue
  }
  set chain [list $inst]
  set next [next_load $inst]
  while {$next ne "" && [rebuffer $next]} {
    lappend chain $next
    set next [next_load $next]
  }
  if {[llength $chain] >= 4} {
    foreach member $chain {
      lappend chained [$member getName]
    }
  }
}
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
}
utl::info FLW 981 "[llength $chained] chained rebuffer cells removed"
report_worst_slack -max
report_tns

# Buffers from the repairs join the supply nets by the grid's rules
global_connect
