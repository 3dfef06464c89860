# Buffer trees for the high-fanout data nets (FANOUT_TREE_LOADS loads or more), ahead of repair_design
# repair_design met the slew limit on the sampler's 1,500-flop load enable with a chain of 60 buffers
# (12 ns). Here every such net gets a tree by location first: a buf_4 for each 32 nearby loads, and a
# buf_8 for each 16 of those where needed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most size loads, gathered by grid squares of the given side, then along each square
proc groups {iterms side size} {
  set squares {}
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    dict lappend squares "[expr {$x / $side}],[expr {$y / $side}]" $iterm
  }
  set found {}
  dict for {key members} $squares {
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      lappend found [lrange $members $first [expr {$first + $size - 1}]]
    }
  }
  return $found
}

proc buffer_group {net members cell name} {
  set pins {}
  set x 0
  set y 0
  foreach iterm $members {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [centre $iterm] cx cy
    incr x $cx
    incr y $cy
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -location $location -buffer_name $name
  set buffer [[[[lindex $members 0] getNet] getFirstOutput] getInst]
  return [$buffer findITerm A]
}

set tree_loads [expr {[info exists ::env(FANOUT_TREE_LOADS)] ? $::env(FANOUT_TREE_LOADS) : 100}]
set trees 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < $tree_loads} {
    continue
  }
  set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {[sta::is_clock $driver_pin]} {
    continue
  }

  set leaves {}
  set index 0
  foreach members [groups $loads [expr {100 * $dbu}] 32] {
    lappend leaves [buffer_group $net $members sky130_fd_sc_hd__buf_4 "fanout_tree${trees}_[incr index]"]
  }
  if {[llength $leaves] > 16} {
    foreach members [groups $leaves [expr {400 * $dbu}] 16] {
      buffer_group $net $members sky130_fd_sc_hd__buf_8 "fanout_tree${trees}_[incr index]"
    }
  }
  utl::info FLW 961 "[$net getName]: [llength $loads] loads under $index buffers"
  incr trees
}
