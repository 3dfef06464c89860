# SRAM read-data capture cells beside the data pins, before global placement (PRE_GLOBAL_PLACE_SKIP_IO_TCL)
#
# Run D's worst SRAM nets (u_dict3 dout0[4] at 35 fF, u_cbuf0 dout0[11] at 29 fF, limit 27.56 fF) reached
# capture registers that global placement had pulled hundreds of um away. Each register and the gates in
# front of it are set on the first row beyond the macro's halo at the pin's x and held FIRM through both
# global placements; lane_cluster.tcl frees them, and legalisation spreads them along the row.
#
# The microcode ROM is spread for global placement here too (rom_spread.tcl).

source [file join [file dirname [info script]] rom_spread.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]

proc snap_x {x} {
  set core [[ord::get_db_block] getCoreArea]
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  expr {[$core xMin] + round(double($x - [$core xMin]) / $site) * $site}
}
proc snap_y {y} {
  set core [[ord::get_db_block] getCoreArea]
  set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  expr {[$core yMin] + round(double($y - [$core yMin]) / $row) * $row}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [lindex [split [$inst getName] /] 0] $inst
  }
}
if {[dict size $macros] != 9} {
  utl::error FLW 913 "expected nine SRAMs, found [dict size $macros]"
}

# A dout0 pin reaches its capture register through the hold mux of the wrapper's
# read register, which synthesis builds of one or two gates (mux2, or nand2 into nand2). The gates and the
# register are set on the first row beyond the halo, at the pin's x, and legalisation spreads them.
proc capture_cells {net wrapper depth} {
  set found {}
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {![$load isInputSignal] || [[$cell getMaster] isBlock] || ![string match "$wrapper/*" [$cell getName]]} {
      continue
    }
    if {[[$cell getMaster] isSequential]} {
      lappend found $cell
      continue
    }
    if {$depth == 0} {
      continue
    }
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set beyond [capture_cells [$output getNet] $wrapper [expr {$depth - 1}]]
        if {[llength $beyond]} {
          lappend found $cell {*}$beyond
        }
      }
    }
  }
  return $found
}

set capture_count 0
dict for {wrapper macro} $macros {
  set box [$macro getBBox]
  if {[$box yMin] == [$core yMin]} {
    set y [snap_y [expr {[$box yMax] + $halo + $row_height / 2}]]
  } else {
    set y [expr {[snap_y [expr {[$box yMin] - $halo - $row_height / 2}]] - $row_height}]
  }
  set found 0
  foreach iterm [$macro getITerms] {
    if {![string match {dout0\[*\]} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [snap_x [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    foreach inst [lsort -unique [capture_cells [$iterm getNet] $wrapper 2]] {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      odb::dbIntProperty_create $inst ersa_capture 1
      incr found
    }
  }
  if {!$found} {
    utl::error FLW 914 "no read-data capture register found at $wrapper"
  }
  incr capture_count $found
}

utl::info FLW 910 "SRAM capture cells: $capture_count held beside the data pins of nine SRAMs"
