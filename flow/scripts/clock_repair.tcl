# Clock tree repair with routed parasitics, for a stage that has read them (SPEF or extraction)

# Clock buffers whose loads see more than slew_limit ns at the slow corner are upsized, one size at a
# time, up to clkbuf_16. The wires stay as routed, so only the resized cells need legalizing and their
# nets routing again. Returns the names of the resized instances. Sign-off allows 150 ps at the typical
# corner, about 0.25 ns at ss_100C_1v60, and the default keeps some margin for its own extraction.
proc repair_routed_clocks {{slew_limit 0.22}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {1 2 4 8 16}
  set resized {}
  set left {}

  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {![regexp {^sky130_fd_sc_hd__clkbuf_([0-9]+)$} [[$cell getMaster] getName] -> size]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[$cell getName]/[[$driver getMTerm] getName]"]
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set worst [load_slew $loads]
    while {$worst > $slew_limit} {
      set index [lsearch $sizes $size]
      if {$index + 1 >= [llength $sizes]} {
        break
      }
      set size [lindex $sizes [expr {$index + 1}]]
      $cell swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
      set worst [load_slew $loads]
      dict set resized [$cell getName] $size
    }
    if {$worst > $slew_limit} {
      lappend left [list [$net getName] $worst]
    }
  }

  puts [format "clock repair: %d clock buffers upsized, %d nets still over %.3f ns" \
    [dict size $resized] [llength $left] $slew_limit]
  foreach entry [lsort -real -decreasing -index 1 $left] {
    puts [format "  %-50s %.3f ns" {*}$entry]
  }
  return [dict keys $resized]
}

proc load_slew {pins} {
  tcl::mathfunc::max 0.0 {*}[lmap pin $pins { get_property $pin slew_max }]
}
