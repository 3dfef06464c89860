# Cells of the combinational port-to-port paths go beside their ports
# s_cnt_tready follows s_cnt_tlast through one gate, and both ports have 40% of the period outside. After
# global placement that gate sat among the contour intake's registers, about 300 um from the west pins, and
# the wire and its buffers took more than the 2 ns left between the budgets. Every cell on such a path is
# moved to the middle of its ports, just inside the core, and legalized later with the rest.

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved {}
foreach path [find_timing_paths -from [all_inputs] -to [all_outputs] -group_path_count 100 -endpoint_path_count 10] {
  set xs {}
  set ys {}
  set cells {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL"} {
        lappend cells [$iterm getInst]
      }
    }
  }
  if {[llength $xs] != 2} {
    utl::error FLW 971 "port-to-port path without two port pins: [llength $xs] found"
  }
  set x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
  foreach inst [lsort -unique $cells] {
    if {[$inst isFixed]} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved [$inst getName]
  }
}
set moved [lsort -unique $moved]
utl::info FLW 970 "[llength $moved] cells of port-to-port paths moved beside their ports: [join $moved {, }]"
