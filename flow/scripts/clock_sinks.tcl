# Clock sinks that the tree script and the tree report share

# Registers that take a macro's read data: behind its dout0 pins, through any repair buffers and at most
# three other cells
proc sram_capture_registers {inst} {
  set front {}
  foreach iterm [$inst getITerms] {
    if {[string match dout0* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend front [list [$iterm getNet] 0]
    }
  }
  set seen {}
  set registers {}
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net depth
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[dict exists $seen [$cell getName]] || [[$cell getMaster] isBlock]} {
          continue
        }
        dict set seen [$cell getName] 1
        if {[$cell findITerm CLK] ne "NULL"} {
          lappend registers $cell
          continue
        }
        set cost [expr {[string match sky130_fd_sc_hd__buf_* $master] ? 0 : 1}]
        if {$depth + $cost > 3} {
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$depth + $cost}]]
          }
        }
      }
    }
    set front $next
  }
  return $registers
}
