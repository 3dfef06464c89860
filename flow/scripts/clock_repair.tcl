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

# Port at the root of a clock net, through clock buffers and gates
proc routed_clock_port {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set cell [$driver getInst]
    set net ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

proc routed_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [sta::find_pin $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Leaf trim on the routed wires
# The tree is balanced on estimated wires, and the routed tree spread 0.90 ns at ss where the estimate
# had spread about 0.3 (run M). Every leaf buffer, the last clock buffer before registers, is sized anew
# on the extracted parasitics: the leaves' mean arrivals are brought towards the middle of their clock's
# spread, a smaller buffer for an early leaf and a larger one for a late leaf, while the slew at its
# registers stays within slew_limit. Two rounds, each against the spread that the one before left.
proc trim_routed_leaves {slew_limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sky130_fd_sc_hd__clkbuf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] isCore]} {
        set master [[$iterm getInst] getMaster]
        if {![string match *dlclkp* [$master getName]]} {
          lappend registers "[[$iterm getInst] getName]/CLK"
        }
      }
    }
    if {[llength $registers]} {
      dict lappend leaves [routed_clock_port $net] [list [$driver getInst] $registers]
    }
  }
  set resized {}
  dict for {port entries} $leaves {
    for {set round 1} {$round <= 2} {incr round} {
      set means [lmap entry $entries { routed_mean_arrival [lindex $entry 1] }]
      set low [tcl::mathfunc::min {*}$means]
      set high [tcl::mathfunc::max {*}$means]
      set target [expr {($low + $high) / 2}]
      puts [format "routed leaf trim, %s round %d: %d leaves, means %.3f to %.3f ns, target %.3f" \
        $port $round [llength $entries] $low $high $target]
      foreach entry $entries mean $means {
        lassign $entry cell registers
        if {abs($mean - $target) < 0.04} {
          continue
        }
        set master [[$cell getMaster] getName]
        set best [list $master [expr {abs($mean - $target)}]]
        foreach size {2 4 8 16} {
          $cell swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
          set offset [expr {abs([routed_mean_arrival $registers] - $target)}]
          if {$offset < [lindex $best 1] - 0.01 && [load_slew [lmap pin $registers { sta::find_pin $pin }]] <= $slew_limit} {
            set best [list sky130_fd_sc_hd__clkbuf_$size $offset]
          }
        }
        $cell swapMaster [$db findMaster [lindex $best 0]]
        if {[lindex $best 0] ne $master} {
          dict set resized [$cell getName] [lindex $best 0]
        }
      }
    }
    set means [lmap entry $entries { routed_mean_arrival [lindex $entry 1] }]
    puts [format "routed leaf trim, %s: means %.3f to %.3f ns after the trim" $port \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
  puts "routed leaf trim: [dict size $resized] leaf buffers resized"
  return [dict keys $resized]
}
