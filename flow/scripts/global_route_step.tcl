# Global routing step in place of the flow's own, which stops on any overflow left after its rounds, also
# in the incremental passes that follow. Here the rounds end with an overflow report and the step goes on:
# repair with global-route parasitics (slew, capacitance, setup and hold at both corners, unless
# SKIP_INCREMENTAL_REPAIR), then antenna diodes (unless SKIP_ANTENNA_REPAIR). Whatever overflow is left
# goes to detailed routing, which works with the capacity kept back in global_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

proc route_report {tag} {
  puts "global route $tag:"
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}

# Data buffers (buf_*, never the tree's clkbuf_*) that stand where no legal site is near: on a macro or its halo, or off every row piece of 30 um
# or more. Run F's and
# run G's repair_design put wire buffers of ROM nets there (run F: a two-pin net from (444.8, 505.9) to
# (783.4, 505.9) um got one at (10.6, 57.1) um, in the strip west of u_cbuf1, and five on that macro's
# bottom edge), since it buffers along each net's global route, and in the congested ROM region those
# routes detoured over the macro on met4.
proc stranded_buffers {} {
  set block [ord::get_db_block]
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  # A row piece under 30 um (such as the strip between a macro and the core edge) counts as none
  set short [expr {30 * [$block getDbUnitsPerMicron]}]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"
        || ![regexp {^sky130_fd_sc_hd__buf_[0-9]+$} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set stranded 0
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set stranded 1
        break
      }
    }
    if {!$stranded} {
      set stranded 1
      dict for {row_y spans} $rows {
        foreach span $spans {
          lassign $span x0 x1 y1
          if {$y >= $row_y && $y < $y1 && $x >= $x0 && $x < $x1 && $x1 - $x0 >= $short} {
            set stranded 0
            break
          }
        }
        if {!$stranded} {
          break
        }
      }
    }
    if {$stranded} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc route_changed {tag} {
  # Legalize what repair added or resized and route the nets that changed
  global_route -start_incremental
  source $::env(PROJECT_DIR)/flow/scripts/cell_padding.tcl
  # A failed legalization (DPL-0036) first takes out the buffers that repair left on a macro or off the rows, which join
  # their nets again as they were before, and legalizes again. Run G's second try with a window four times
  # as wide and high placed 16 such buffers up to 688 um from their nets, and its setup repair then
  # started from -4.569 ns on the ROM's output register (u_sequencer/fetched). The wide window stays as
  # the last try; if that fails too, the database is left behind for the cells that it names.
  if {[catch {detailed_placement} message]} {
    set stranded [stranded_buffers]
    utl::warn FLW 970 "legalization after $tag failed; [llength $stranded] buffers off the rows or on macros taken out: [lrange $stranded 0 9]"
    if {[llength $stranded]} {
      remove_buffers {*}$stranded
    }
    if {[llength $stranded] && ![catch {detailed_placement} message]} {
      utl::info FLW 971 "legalization after $tag passed without them"
    } elseif {[catch {detailed_placement -max_displacement {2000 400}} message]} {
      write_db $::env(RESULTS_DIR)/5_1_grt_unplaced_$tag.odb
      error $message
    }
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$tag.rpt
}

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
route_report "before repair"

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  repair_design_helper
  route_changed post_repair_design
  estimate_parasitics -global_routing
  # Setup and hold in the functional mode, hold again in the shift mode (post_cts.tcl)
  set test_ports [get_ports {scan_en scan_mode}]
  set_case_analysis 0 $test_ports
  repair_timing_helper -setup
  repair_timing_helper -hold
  set_case_analysis 1 $test_ports
  repair_timing_helper -hold
  unset_case_analysis $test_ports
  route_changed post_repair_timing
  route_report "after repair"
}

if {!$::env(SKIP_ANTENNA_REPAIR)} {
  source $::env(PROJECT_DIR)/flow/scripts/antenna_repair.tcl
  route_report "after antenna repair"
}

check_placement -verbose
source_step_tcl POST GLOBAL_ROUTE
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
