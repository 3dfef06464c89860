# Clock trees for clk and pclk: cells, wires, SRAM clock pins and trunk rules

source [file join [file dirname [info script]] clock_sinks.tcl]

# Legalization after the tree
source [file join [file dirname [info script]] cell_padding.tcl]

# Buffers and clusters
# The builder finds both roots, the clk and pclk ports, and gives each its own tree. Clock wires are
# estimated on met3 and met4 with the extracted figures of set_rc.tcl, where global routing puts them.
# This builder takes no slew target of its own, and the Liberty's 1.5 ns lets it hang many registers on a
# small buffer: in run D 794 clock pins were over 150 ps at the typical corner after routing. Leaves
# therefore get a clkbuf_8 for at most 12 registers within 40 um, and the tree no clkbuf_4.
# No macro clock pin stays on the tree (below), so no delay buffers are spent balancing a macro tree.
set_cts_config \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 40 \
  -delay_buffer_derate 0.0 \
  -apply_ndr none
report_cts_config

# Clock gates at the centre of their registers
# The placer leaves each gate beside the logic of its enable, and the builder roots the gated tree at the
# gate, so in run M the first buffer of clk_lanes drove its two halves over a wire that routed to 0.55 ns
# at ss. Each gate is put at the mean place of the registers it clocks, outside any macro and its halo;
# the tree's legalization finds it a site there.
proc centre_clock_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clear [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  foreach gate [$block getInsts] {
    if {![string match *dlclkp* [[$gate getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {!$count} {
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    foreach box $macros {
      if {$x > [$box xMin] - $clear && $x < [$box xMax] + $clear && $y > [$box yMin] - $clear && $y < [$box yMax] + $clear} {
        set moves [list \
          [list [expr {[$box xMin] - $clear}] $y] [list [expr {[$box xMax] + $clear}] $y] \
          [list $x [expr {[$box yMin] - $clear}]] [list $x [expr {[$box yMax] + $clear}]]]
        set moves [lsort -integer -index 2 [lmap move $moves {
          list {*}$move [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
        }]]
        lassign [lindex $moves 0] x y
      }
    }
    lassign [$gate getLocation] old_x old_y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "%s moved %.0f um to the centre of its %d registers" [$gate getName] \
      [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] $count]
  }
}
centre_clock_gates

# Slew at a clock pin, slow corner, for the steps below. Sign-off allows 150 ps at the typical corner,
# about 0.25 ns here. Run D held the estimate to 0.25 ns, and its routed tree reached 248.9 ps typical.
set ::clock_slew_limit 0.16

# SRAM clock pins off the tree
# The builder would put every macro clock pin on one early tree of its own, with buffers beside the
# port-1 pins on the core edge, where no row can take them. Both clock pins are taken off clk here and
# hung on the register tree once it is built (hang_sram_clocks). Port 1 may also be tied off.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk0]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 950 "[$inst getName] has no clock on clk0"
  }
  set clock [$pin getNet]
  set ports {}
  foreach port {clk0 clk1} {
    set pin [$inst findITerm $port]
    if {[$pin getNet] eq $clock} {
      lappend ports $port
      $pin disconnect
    }
  }
  lappend ::sram_clock_pins [list [$inst getName] [$clock getName] $ports]
}
if {![llength $::sram_clock_pins]} {
  utl::error FLW 951 "no SRAM clock pin found"
}
puts "SRAM clock pins off the tree: [llength [concat {*}[lmap entry $::sram_clock_pins { lindex $entry 2 }]]]"

# Latest rising arrival at a pin, by its database name
proc clock_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    utl::error FLW 953 "no pin $pin_name"
  }
  get_property $pin arrival_max_rise
}

# Registers below a clock gate, by database name of their clock pins
proc gated_clock_pins {gate} {
  set pins {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        if {[$cell findITerm CLK] ne "NULL"} {
          lappend pins "[$cell getName]/CLK"
        } elseif {[string match sky130_fd_sc_hd__clkbuf_* [[$cell getMaster] getName]]
                  && [[$cell findITerm X] getNet] ne "NULL"} {
          lappend next [[$cell findITerm X] getNet]
        }
      }
    }
    set front $next
  }
  return $pins
}

# Takes out the delay buffer that feeds a pin, when it overshoots
proc remove_delay {cell pin_name} {
  set pin [$cell findITerm $pin_name]
  set net [$pin getNet]
  set buffer [[$net getFirstOutput] getInst]
  set feed [[$buffer findITerm A] getNet]
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $pin connect $feed
}

proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin }]] / [llength $pins]}
}

# One clkbuf_2 in front of a clock gate or a leaf buffer, stacked beside it
proc delay_gate {gate index {pin_name CLK}} {
  set block [$gate getBlock]
  set label "[string map {/ _} [$gate getName]]_$index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] clkbuf_delay_$label]
  set net [odb::dbNet_create $block clk_delay_$label]
  $net setSigType CLOCK
  set clock_pin [$gate findITerm $pin_name]
  set feed [$clock_pin getNet]
  $clock_pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x [expr {$y + (2 * ($index % 2) - 1) * (($index / 2) + 1) * [[$gate getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
}

# Gated branches in step with the free registers
# The builder balances the branches behind the clock gates only coarsely against the registers on the
# free clock. A branch that arrives early gets a chain of clkbuf_2 in front of its gate, long enough to
# bring its mean arrival to that of the free registers. One buffer is tried first to learn the step. A
# late branch is only reported.
proc balance_gated_branches {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement

  set gated {}
  set behind_gate {}
  foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      set pins [gated_clock_pins $inst]
      dict set gated [$inst getName] $pins
      foreach pin $pins {
        dict set behind_gate $pin 1
      }
    }
  }
  set free {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![$master isBlock] && ![string match *dlclkp* [$master getName]] && ![dict exists $behind_gate $name]} {
      lappend free $name
    }
  }
  set reference [mean_arrival $free]
  puts [format "%-20s %5d registers, mean arrival %.3f" "free clock" [llength $free] $reference]

  set early {}
  dict for {name pins} $gated {
    set offset [expr {[mean_arrival $pins] - $reference}]
    puts [format "%-20s %5d registers, %+.3f against the free clock" $name [llength $pins] $offset]
    if {$offset < -0.1} {
      dict set early $name $offset
      delay_gate [$block findInst $name] 0
    }
  }
  if {![dict size $early]} {
    return
  }

  # The step of one buffer, then up to two rounds of whole buffers
  estimate_parasitics -placement
  set steps {}
  dict for {name before} $early {
    set offset [expr {[mean_arrival [dict get $gated $name]] - $reference}]
    dict set steps $name [expr {max(0.05, $offset - $before)}]
    dict set early $name $offset
  }
  set placed [dict map {name offset} $early { expr 1 }]
  for {set round 0} {$round < 2} {incr round} {
    set added 0
    dict for {name offset} $early {
      set count [expr {round(-$offset / [dict get $steps $name])}]
      for {set index 0} {$index < $count} {incr index} {
        delay_gate [$block findInst $name] [dict get $placed $name]
        dict incr placed $name
        incr added
      }
    }
    if {!$added} {
      break
    }
    estimate_parasitics -placement
    dict for {name offset} $early {
      dict set early $name [expr {[mean_arrival [dict get $gated $name]] - $reference}]
    }
  }
  dict for {name offset} $early {
    puts [format "%-20s %+.3f against the free clock behind %d buffers" $name $offset [dict get $placed $name]]
  }
}

# Buffers of one clock's tree, through its clock gates: each driver with its net, the registers on that
# net and the count of tree cells below it. Dummy loads of the builder, with no output, are no tree cells.
proc tree_leaves {port} {
  set leaves {}
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set registers {}
      set cells 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[string match *dlclkp* $master]} {
          set output [$cell findITerm GCLK]
        } elseif {[string match sky130_fd_sc_hd__clk*_* $master]} {
          set output [$cell findITerm X]
          if {$output eq "NULL"} {
            set output [$cell findITerm Y]
          }
        } elseif {[$cell findITerm CLK] ne "NULL"} {
          lappend registers "[$cell getName]/CLK"
          continue
        } else {
          continue
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          incr cells
          lappend next [$output getNet]
        }
      }
      if {[$net getFirstOutput] ne "NULL" && [llength $registers]} {
        lappend leaves [list [[$net getFirstOutput] getInst] $net $registers $cells]
      }
    }
    set front $next
  }
  return $leaves
}

proc clock_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property [sta::find_pin $pin] slew_max }]
}

# Leaf trim
# Leaves that arrive early against the late end of their clock get a delay and then a smaller buffer,
# and late ones a larger, as long as the slew at their registers stays within the limit, or a feed one
# level up. Registers that hang on a trunk net beside other tree cells are first moved behind a buffer of
# their own, so that they can be trimmed alone.
proc trim_leaf_skew {port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {2 4 8 16}

  set index 0
  foreach leaf [tree_leaves $port] {
    lassign $leaf driver feed registers cells
    if {!$cells} {
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_4] "clkbuf_trim_${index}_$port"]
    set net [odb::dbNet_create $block "clk_trim_${index}_$port"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    foreach pin $registers {
      set cell [$block findInst [string range $pin 0 end-4]]
      set clock_pin [$cell findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    $buffer setLocation {*}[[$block findInst [string range [lindex $registers 0] 0 end-4]] getLocation]
    $buffer setPlacementStatus PLACED
    incr index
  }
  estimate_parasitics -placement

  # Target: the late end of the leaves, their 95th percentile, so that a few far leaves do not set it
  set leaves [tree_leaves $port]
  set all {}
  set means {}
  foreach leaf $leaves {
    lappend all {*}[lindex $leaf 2]
    lappend means [mean_arrival [lindex $leaf 2]]
  }
  set sorted [lsort -real $means]
  set target [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]

  # Delay in front of early leaves
  # Smaller leaf buffers alone cannot slow a leaf by much within the slew limit, so a leaf that arrives
  # more than 0.05 ns early gets a chain of clkbuf_2 in front of it: one buffer to learn the step, then as
  # many as the rest of its offset needs.
  set early {}
  set delayed 0
  foreach leaf $leaves mean $means {
    if {$target - $mean > 0.05 && [string match sky130_fd_sc_hd__clkbuf_* [[[lindex $leaf 0] getMaster] getName]]} {
      dict set early [[lindex $leaf 0] getName] [list [lindex $leaf 2] $mean]
      delay_gate [lindex $leaf 0] 0 A
    }
  }
  if {[dict size $early]} {
    estimate_parasitics -placement
    dict for {name entry} $early {
      lassign $entry registers before
      set now [mean_arrival $registers]
      if {abs($target - $now) > abs($target - $before)} {
        remove_delay [$block findInst $name] A
        continue
      }
      set count [expr {round(($target - $now) / max(0.05, $now - $before))}]
      for {set stage 1} {$stage <= $count} {incr stage} {
        delay_gate [$block findInst $name] $stage A
      }
      incr delayed [expr {$count + 1}]
    }
    estimate_parasitics -placement
  }

  set trimmed 0
  foreach leaf $leaves {
    lassign $leaf driver net registers
    set master [[$driver getMaster] getName]
    if {![string match sky130_fd_sc_hd__clkbuf_* $master]} {
      continue
    }
    set best [list $master [expr {abs([mean_arrival $registers] - $target)}]]
    if {[lindex $best 1] < 0.03} {
      continue
    }
    foreach size $sizes {
      $driver swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
      set offset [expr {abs([mean_arrival $registers] - $target)}]
      if {$offset < [lindex $best 1] && [clock_slew $registers] <= $::clock_slew_limit} {
        set best [list sky130_fd_sc_hd__clkbuf_$size $offset]
      }
    }
    $driver swapMaster [$db findMaster [lindex $best 0]]
    if {[lindex $best 0] ne $master} {
      incr trimmed
    }
  }

  # Late leaves one level up
  # A leaf that still arrives more than 0.1 ns late is fed from the net above its own, which saves it a
  # tree stage. All such leaves move at once, and each goes back where the move leaves it further off.
  set raised {}
  estimate_parasitics -placement
  foreach leaf $leaves {
    lassign $leaf driver net registers
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      continue
    }
    set offset [expr {[mean_arrival $registers] - $target}]
    set feed [$input getNet]
    set upper_driver [$feed getFirstOutput]
    if {$offset <= 0.1 || $upper_driver eq "NULL" || [[$upper_driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    lappend raised [list $input $feed $registers $offset]
  }
  foreach entry $raised {
    lassign $entry input feed
    set upper [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upper
  }
  set kept 0
  if {[llength $raised]} {
    estimate_parasitics -placement
    set returned 0
    foreach entry $raised {
      lassign $entry input feed registers before
      if {abs([mean_arrival $registers] - $target) > abs($before)} {
        $input disconnect
        $input connect $feed
        incr returned
      } else {
        incr kept
      }
    }
    if {$returned} {
      estimate_parasitics -placement
    }
  }

  puts [format "%s: %d registers on %d leaves, target %.3f ns, %d delay buffers, %d leaves resized,\
    %d raised, %d split from trunks" $port [llength $all] [llength $leaves] $target $delayed $trimmed $kept $index]
}

# Buffers of the clk tree that no clock gate stops
proc free_clock_buffers {} {
  set buffers {}
  set front [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[$cell getMaster] getName]]
            && [[$cell findITerm X] getNet] ne "NULL"} {
          lappend buffers $cell
          lappend next [[$cell findITerm X] getNet]
        }
      }
    }
    set front $next
  }
  return $buffers
}

# One setting (stage count, feed, size, repeater size) for each macro in settings, all estimated at once;
# returns the choices with each macro's best so far (feed, stages, size, capture offset, launch offset,
# cost, repeater size)
proc try_sram_clocks {hung settings choices} {
  set db [ord::get_db]
  dict for {wrapper setting} $settings {
    lassign [dict get $hung $wrapper] inst_name buffer repeater link feeds pins leaf_place pin_place
    lassign $setting stages feed size repeater_size
    foreach cell [list $buffer $repeater] {
      if {[[$cell findITerm A] getNet] ne "NULL"} {
        [$cell findITerm A] disconnect
      }
    }
    $buffer swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
    $repeater swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$repeater_size]
    set source [lindex $feeds end-$feed]
    if {$stages == 1} {
      [$buffer findITerm A] connect $source
      $buffer setLocation {*}$leaf_place
    } else {
      [$repeater findITerm A] connect $source
      [$buffer findITerm A] connect $link
      $buffer setLocation {*}$pin_place
    }
  }
  estimate_parasitics -placement
  dict for {wrapper setting} $settings {
    lassign [dict get $hung $wrapper] inst_name buffer repeater link feeds pins leaf_place pin_place launch
    lassign $setting stages feed size repeater_size
    if {[clock_slew [list $inst_name/clk0]] > $::clock_slew_limit} {
      continue
    }
    set arrival [clock_arrival $inst_name/clk0]
    set offset [expr {$arrival - [mean_arrival $pins]}]
    set launch_offset [expr {[llength $launch] ? $arrival - [mean_arrival $launch] : $offset}]
    set cost [expr {max(abs($offset), abs($launch_offset))}]
    if {![dict exists $choices $wrapper] || $cost < [lindex [dict get $choices $wrapper] 5]} {
      dict set choices $wrapper [list $feed $stages $size $offset $launch_offset $cost $repeater_size]
    }
  }
  return $choices
}

# SRAM clock pins back on the tree
# Each macro gets a clock buffer of its own for clk0. It stands beside the leaf buffer of the macro's
# capture registers, so that the wire to clk0 hangs on it and not on the trunk, and is fed from the
# leaf's own net or from a net up to eight levels above it, through the leaf's delay chain and the tree.
# Where the registers stand too far from the macro for a clean edge, it stands beside clk0 instead,
# behind a clkbuf_16 repeater at the leaf.
# Of every feed, stage count and size we keep the one that brings clk0 closest to both the capture
# registers' and the launch registers' mean arrival (the larger offset counts) within the slew limit. In
# the run of dac9f2a, matching the capture registers alone left four macros 0.17 to 0.28 ns early
# against their launch registers. All macros are tried together, one estimate for each choice.
proc hang_sram_clocks {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set free {}
  foreach buffer [free_clock_buffers] {
    dict set free [$buffer getName] 1
  }
  set hung {}
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set wrapper [lindex [split $inst_name /] 0]

    # Leaf buffer of most capture registers
    set pins {}
    set leaves {}
    foreach register [sram_capture_registers $inst] {
      set net [[$register findITerm CLK] getNet]
      lappend pins "[$register getName]/CLK"
      if {[$net getFirstOutput] ne "NULL"} {
        dict incr leaves [[[$net getFirstOutput] getInst] getName]
      }
    }
    if {![dict size $leaves]} {
      utl::error FLW 952 "$inst_name: no capture register on a buffered clock net"
    }
    set leaf [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
    if {![dict exists $free [$leaf getName]]} {
      utl::error FLW 955 "$inst_name: capture registers behind a clock gate, which the macro's clock must not pass"
    }

    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_4] "clkbuf_sram_$wrapper"]
    set net [odb::dbNet_create $block "clk_sram_$wrapper"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    [$inst findITerm clk0] connect $net
    $buffer setPlacementStatus PLACED

    set repeater [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] "clkbuf_sram_${wrapper}_repeater"]
    set link [odb::dbNet_create $block "clk_sram_${wrapper}_repeater"]
    $link setSigType CLOCK
    [$repeater findITerm X] connect $link
    $repeater setLocation {*}[$leaf getLocation]
    $repeater setPlacementStatus PLACED

    set pin_box [[$inst findITerm clk0] getBBox]
    set box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set clear [expr {round(($::env(MACRO_HALO) + 2.0) * [$block getDbUnitsPerMicron])}]
    if {[$pin_box xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] - $clear - [[$buffer getMaster] getWidth]}]
    } elseif {[$pin_box xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + $clear}]
    } elseif {[$pin_box yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - $clear - [[$buffer getMaster] getHeight]}]
    } else {
      set y [expr {[$box yMax] + $clear}]
    }

    # Feeds from the leaf's own net up through the delay chain and the tree, at most eight levels
    set feeds [list [[$leaf findITerm X] getNet]]
    set feed_net [[$leaf findITerm A] getNet]
    while {[llength $feeds] < 9 && $feed_net ne "NULL"} {
      set feeds [linsert $feeds 0 $feed_net]
      set driver [$feed_net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set feed_net [[[$driver getInst] findITerm A] getNet]
    }

    # Registers that launch the macro's inputs
    set inputs [get_pins -quiet [lmap pattern {addr0* din0* csb0 web0 wmask0*} { expr {"$inst_name/$pattern"} }]]
    set launch {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend launch "[[$iterm getInst] getName]/CLK"
      }
    }
    dict set hung $wrapper [list $inst_name $buffer $repeater $link \
      $feeds $pins [$leaf getLocation] [list $x $y] [lsort -unique $launch]]
  }

  # Every feed and stage count with a clkbuf_8, all macros at once, then the other sizes at each macro's
  # best, and last smaller repeaters, whose added delay is finer than a level. Feeds count levels above
  # the leaf's net.
  set depth [tcl::mathfunc::max {*}[lmap {wrapper entry} $hung { llength [lindex $entry 4] }]]
  set choices {}
  foreach stages {1 2} {
    for {set feed [expr {$stages - 1}]} {$feed < $depth} {incr feed} {
      set settings {}
      dict for {wrapper entry} $hung {
        if {$feed < [llength [lindex $entry 4]]} {
          dict set settings $wrapper [list $stages $feed 8 16]
        }
      }
      set choices [try_sram_clocks $hung $settings $choices]
    }
  }
  foreach size {2 4 16} {
    set settings [dict map {wrapper choice} $choices { list [lindex $choice 1] [lindex $choice 0] $size 16 }]
    set choices [try_sram_clocks $hung $settings $choices]
  }
  foreach repeater_size {4 8} {
    set settings {}
    dict for {wrapper choice} $choices {
      if {[lindex $choice 1] == 2} {
        dict set settings $wrapper [list 2 [lindex $choice 0] [lindex $choice 2] $repeater_size]
      }
    }
    set choices [try_sram_clocks $hung $settings $choices]
  }

  dict for {wrapper entry} $hung {
    lassign $entry inst_name buffer repeater link feeds pins leaf_place pin_place
    if {![dict exists $choices $wrapper]} {
      utl::error FLW 954 "$inst_name: no buffer keeps the slew at clk0 within $::clock_slew_limit ns"
    }
    lassign [dict get $choices $wrapper] feed stages size offset launch_offset cost repeater_size
    foreach cell [list $buffer $repeater] {
      if {[[$cell findITerm A] getNet] ne "NULL"} {
        [$cell findITerm A] disconnect
      }
    }
    $buffer swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
    $repeater swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$repeater_size]
    set source [lindex $feeds end-$feed]
    if {$stages == 1} {
      [$buffer findITerm A] connect $source
      $buffer setLocation {*}$leaf_place
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $link
    } else {
      [$repeater findITerm A] connect $source
      [$buffer findITerm A] connect $link
      $buffer setLocation {*}$pin_place
    }
    puts [format "%-8s %3d capture registers, clkbuf_%-2d %s, fed %d levels above their leaf,\
      clk0 %+.3f against their mean, %+.3f against the launch registers" \
      $wrapper [llength $pins] $size \
      [expr {$stages == 1 ? "beside the leaf" : "beside clk0 behind a clkbuf_$repeater_size repeater"}] \
      $feed $offset $launch_offset]
  }

  # Port 1 is unused, so its clock pin only needs a clean edge. Its pin is far from any register, so a
  # clkbuf_16 beside the nearest buffer of the free clk tree drives the long wire, and the tree does not.
  # A clkbuf_8 there left clk1 at 346 ps (typical corner, estimated) on runE0's placement.
  set sources {}
  foreach source [free_clock_buffers] {
    if {![string match clkbuf_sram_* [$source getName]] && ![string match clkbuf_delay_* [$source getName]]} {
      lappend sources $source
    }
  }
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name net_name ports
    if {"clk1" ni $ports} {
      continue
    }
    set inst [$block findInst $inst_name]
    set wrapper [lindex [split $inst_name /] 0]
    set pin [$inst findITerm clk1]
    set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    set nearest ""
    foreach source $sources {
      lassign [$source getLocation] source_x source_y
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $source $distance]
      }
    }
    set source [lindex $nearest 0]
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] "clkbuf_sram_${wrapper}_port1"]
    set net [odb::dbNet_create $block "clk_sram_${wrapper}_port1"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$source findITerm X] getNet]
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$source getLocation]
    $buffer setPlacementStatus PLACED

    # The wire ends at a clkbuf_4 beside clk1, outside the halo, so that the pin itself sees a clean edge
    set end [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_4] "clkbuf_sram_${wrapper}_port1_pin"]
    set pin_net [odb::dbNet_create $block "clk_sram_${wrapper}_port1_pin"]
    $pin_net setSigType CLOCK
    [$end findITerm A] connect $net
    [$end findITerm X] connect $pin_net
    $pin connect $pin_net
    set box [$inst getBBox]
    set clear [expr {round(($::env(MACRO_HALO) + 2.0) * [$block getDbUnitsPerMicron])}]
    if {[[$pin getBBox] xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] - $clear - [[$end getMaster] getWidth]}]
    } elseif {[[$pin getBBox] xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + $clear}]
    } elseif {[[$pin getBBox] yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - $clear - [[$end getMaster] getHeight]}]
    } else {
      set y [expr {[$box yMax] + $clear}]
    }
    # Pins on the core edge would put it outside every row, so it stays inside the core
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$end getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$end getMaster] getHeight])}]
    $end setLocation $x $y
    $end setPlacementStatus PLACED
    puts [format "%-8s clk1 fed beside %s, %.0f um away" $wrapper [$source getName] \
      [expr {[lindex $nearest 1] / double([$block getDbUnitsPerMicron])}]]
  }
  estimate_parasitics -placement
}

# Trunk rule
# Every clock net above the leaves gets twice the width and spacing, on the layers the tree uses. Leaf
# nets keep the default rule so that the register pins stay easy to reach.
proc assign_trunk_rule {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk \
      -width {met1 0.28 met2 0.28 met3 0.6 met4 0.6} \
      -spacing {met1 0.28 met2 0.28 met3 0.6 met4 0.6}
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set trunk 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} {
        set trunk 0
        break
      }
    }
    if {$trunk && $loads} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr count
    }
  }
  puts "clock trunk rule on $count nets"
}

# Every clock net within the slew limit
# The builder holds no net to a slew, and the limit above reached only the leaves: in run M two roots of
# gated trees and one pclk net of 15 leaf buffers routed to 0.50 to 0.59 ns at ss. Each clock net whose
# estimated slew at a load is over the limit gets a larger driver, up to clkbuf_16. A net that clkbuf_16
# cannot drive is split: its loads go into groups by place, each behind a clkbuf_16 of its own at the
# group's centre, so every load of the net gains the same stage. A clkbuf_16 at ss rises in about
# 0.04 ns plus 1.4 ns/pF, which gives the first count of groups; a net still over gets one group more, up
# to three times. Resizing keeps the wires, so only the splits need the parasitics estimated again. With
# split 0 nets are only upsized, for use after the tree has been balanced.
proc hold_clock_slew {limit {split 1}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {2 4 8 16}
  estimate_parasitics -placement
  set resized 0
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads [clock_net_loads $net]
    if {![llength $loads] || [clock_slew $loads] <= $limit} {
      continue
    }
    set cell [[$net getFirstOutput] getInst]
    if {[regexp {^sky130_fd_sc_hd__clkbuf_([0-9]+)$} [[$cell getMaster] getName] -> size]} {
      while {[clock_slew $loads] > $limit && $size < 16} {
        set size [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
        $cell swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
        incr resized
      }
    }
    if {[clock_slew $loads] > $limit} {
      lappend over $net
    }
  }

  set splits {}
  if {$split} {
    foreach net $over {
      set loads [clock_net_loads $net]
      set driver [[[$net getFirstOutput] getInst] getMaster]
      if {[llength $loads] < 2 || [$driver getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
        continue
      }
      set groups [expr {min(8, max(2, int(ceil(([clock_slew $loads] - 0.04) / ($limit - 0.04)))))}]
      dict set splits [$net getName] [list $net $groups [split_clock_net $net $groups [incr ::clock_split_index]]]
    }
    for {set round 1} {$round <= 3 && [dict size $splits]} {incr round} {
      estimate_parasitics -placement
      set again 0
      dict for {name entry} $splits {
        lassign $entry net groups added
        if {[split_slew $net $added] <= $limit || $groups >= min(8, [llength [clock_net_loads $net]] + [llength $added])} {
          continue
        }
        unsplit_clock_net $net $added
        incr groups
        dict set splits $name [list $net $groups [split_clock_net $net $groups [incr ::clock_split_index]]]
        incr again
      }
      if {!$again} {
        break
      }
    }
    estimate_parasitics -placement
  }

  set left {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
      set loads [clock_net_loads $net]
      if {[llength $loads] && [clock_slew $loads] > $limit} {
        lappend left [list [$net getName] [clock_slew $loads]]
      }
    }
  }
  puts [format "clock slew: %d size steps, %d nets split, %d nets over %.3f ns" $resized [dict size $splits] \
    [llength $left] $limit]
  foreach entry [lsort -real -decreasing -index 1 $left] {
    puts [format "  %-50s %.3f ns" {*}$entry]
  }
}

set ::clock_split_index -1

# Worst slew on a split net and its branches
proc split_slew {net added} {
  set worst 0.0
  foreach branch [concat [list $net] [lmap buffer $added { [$buffer findITerm X] getNet }]] {
    set loads [clock_net_loads $branch]
    if {[llength $loads]} {
      set worst [expr {max($worst, [clock_slew $loads])}]
    }
  }
  return $worst
}

# Input pins on a net, by STA name
proc clock_net_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Loads of a net into groups by place (k-means from the ends of the longer side), each behind a new
# clkbuf_16 at its centre; returns the new buffers
proc split_clock_net {net groups index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set group 0} {$group < $groups} {incr group} {
    set point [lindex $sorted [expr {int(($group + 0.5) * [llength $sorted] / $groups)}]]
    lappend centres [lrange $point 1 2]
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set members [lrepeat $groups {}]
    foreach point $points {
      set best 0
      set best_distance -1
      for {set group 0} {$group < $groups} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres [lmap group $members centre $centres {
      if {![llength $group]} {
        set centre
      } else {
        list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
      }
    }]
  }
  set added {}
  foreach group $members centre $centres {
    if {![llength $group]} {
      continue
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_split_${index}_[llength $added]"]
    set branch [odb::dbNet_create $block "clk_split_${index}_[llength $added]"]
    $branch setSigType CLOCK
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
  return $added
}

proc unsplit_clock_net {net buffers} {
  foreach buffer $buffers {
    set branch [[$buffer findITerm X] getNet]
    foreach iterm [$branch getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
  }
}

# Clock nets over a slew, with driver, loads and estimated worst slew at a load
proc report_clock_nets {limit} {
  estimate_parasitics -placement
  set rows {}
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads [clock_net_loads $net]
    if {![llength $loads]} {
      continue
    }
    incr count
    set slew [clock_slew $loads]
    if {$slew > $limit} {
      lappend rows [list [$net getName] [[[[$net getFirstOutput] getInst] getMaster] getName] [llength $loads] $slew]
    }
  }
  puts [format "clock nets: %d, %d over %.3f ns (estimate, slow corner)" $count [llength $rows] $limit]
  foreach row [lsort -real -decreasing -index 3 $rows] {
    puts [format "  %-44s %-28s %4d loads %.3f ns" {*}$row]
  }
}
