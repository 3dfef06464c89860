# Clock insertion delay, skew and SRAM clock offsets at one corner, against the tree's limits; exits 1 on a miss
#
# Environment: ODB, CORNER (ss_100C_1v60 or ff_n40C_1v95), SRAM_VIEW_DIR (the flow's SRAM Liberty views),
# PARASITICS (placement, global_routing or a SPEF file; by default global routing where the database has it,
# else placement) and BROKEN_SRAM (an SRAM instance whose clk0 is moved onto its clock's root net first).

set script_dir [file normalize [file dirname [info script]]]
source $script_dir/clock_sinks.tcl

# Length of a net's routed segments in database units, vias left out (dbWire getLength returns a SWIG
# pointer in this OpenROAD, which stopped this report on run P's first final database)
proc clock_wire_length {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set length 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set length [expr {$length + max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      }
    }
  }
  return $length
}

# Limits in ns by corner
# At 11.851 ns a stage of 9 ns logic, derated by 5%, with about 0.9 ns of flop delay and setup and 0.371 ns
# of uncertainty, leaves about 1.1 ns at ss for the clock tree. Skew may take 0.3 ns of it. The early and
# late derates differ by 10%, and two distant registers share little of their clock path, so a tenth of the
# insertion delay is lost as well, which allows 8 ns. An SRAM counts as clocked with its registers when its
# clk0 lies within a third of the skew limit of their mean, both of the registers that capture its read
# data and of those that launch its inputs. The fast corner gets half of each limit, since its cells are 30
# to 40% as slow as at ss and its wires are not faster. Port 1 of every SRAM is deselected and has no timing
# path, so its clock pin is listed, not judged.
set limits {
  ss_100C_1v60 {skew 0.30 insertion 8.0 offset 0.10}
  ff_n40C_1v95 {skew 0.15 insertion 4.0 offset 0.05}
}
set corner $::env(CORNER)
if {![dict exists $limits $corner]} {
  error "no limits for corner $corner"
}
set limit [dict get $limits $corner]

set misses 0
proc check {name ok detail} {
  global misses
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr misses
  }
}

# Corner views
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_libs [glob -nocomplain $::env(SRAM_VIEW_DIR)/*.lib]
if {[llength $sram_libs] != 3} {
  error "expected three SRAM Liberty files in $::env(SRAM_VIEW_DIR), found [llength $sram_libs]"
}
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# The port that a clock net comes from and the clock gate, if any, between them
proc clock_source {net} {
  set gate ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {![llength $ports]} {
        return {}
      }
      return [list [[lindex $ports 0] getName] $gate]
    }
    set cell [$driver getInst]
    if {[string match *dlclkp* [[$cell getMaster] getName]] && $gate eq ""} {
      set gate [$cell getName]
    }
    set net ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq ""} {
      return {}
    }
  }
  return {}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  error "expected nine SRAM macros, found [llength $macros]"
}

# Broken copy: one SRAM's clk0 on the root net of its clock, ahead of the whole tree
if {[info exists ::env(BROKEN_SRAM)] && $::env(BROKEN_SRAM) ne ""} {
  set moved ""
  foreach inst $macros {
    if {[string match "$::env(BROKEN_SRAM)/*" [$inst getName]]} {
      set pin [$inst findITerm clk0]
      set port [lindex [clock_source [$pin getNet]] 0]
      set root [[$block findBTerm $port] getNet]
      puts "BROKEN [$inst getName]/clk0 moved from net [[$pin getNet] getName] to the root net [$root getName]"
      $pin disconnect
      $pin connect $root
      set moved [$inst getName]
    }
  }
  if {$moved eq ""} {
    error "no SRAM under $::env(BROKEN_SRAM)"
  }
}

# Constraints and parasitics
set ::clock_tree_built 1
set work_dir [pwd]
cd [file dirname [file dirname $script_dir]]
source constraints/ersa_fpe_flow.sdc
cd $work_dir
set_propagated_clock [all_clocks]
# Wire RC as the flow estimates it, from the max rules at ss and the min rules at ff
source [file join $script_dir set_rc.tcl]
if {[string match ff* $::env(CORNER)]} {
  set_flow_rc {} $fast_rc
}
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
if {$parasitics eq ""} {
  set parasitics [expr {[grt::have_routes] ? "global_routing" : "placement"}]
}
if {$parasitics eq "placement"} {
  # Clock wires as the tree script estimated them, on met3 and met4
  set_wire_rc -clock -layers {met3 met4}
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  if {![grt::have_routes]} {
    error "$::env(ODB) holds no global routes"
  }
  estimate_parasitics -global_routing
} elseif {[file readable $parasitics]} {
  read_spef $parasitics
} else {
  error "PARASITICS '$parasitics' is neither placement, global_routing nor a readable SPEF file"
}
set_cmd_units -time ns

# Latest rising arrival at each sink, in ns
proc arrival {pin name} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e3} {
    error "no clock arrives at $name"
  }
  return $value
}

# Register clock pins, by clock and branch
set arrivals {}
set branches {}
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set found 0
foreach name $clock_names {
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *dlclkp* $cell] || [string match sky130_sram_* $cell]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set arrivals $key [arrival $pin $key]
    lassign [clock_source [$iterm getNet]] port gate
    dict lappend branches [list $name [expr {$gate eq "" ? "$port, ungated" : $gate}]] $key
    incr found
  }
}

# SRAM clock pins, with the registers that capture the read data and those that launch the inputs
set sram_rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  # The clocks are named after their ports
  foreach port {clk0 clk1} {
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set clock [lindex [clock_source $net] 0]
    if {$clock ni $clock_names} {
      continue
    }
    dict set arrivals $name/$port [arrival [get_pins $name/$port] $name/$port]
    dict lappend branches [list $clock "SRAM $port"] $name/$port
  }
  set capture {}
  foreach register [sram_capture_registers $inst] {
    set key "[$register getName]/CLK"
    if {![dict exists $arrivals $key]} {
      error "$key captures $name but is on no clock"
    }
    lappend capture $key
  }
  set inputs [get_pins -quiet [lmap pattern {addr0* din0* csb0 web0 wmask0*} { expr {"$name/$pattern"} }]]
  set launch {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $arrivals $key] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend launch $key
    }
  }
  lappend sram_rows [list $name $capture [lsort -unique $launch]]
}

proc summary {pins} {
  set values [lmap pin $pins { dict get $::arrivals $pin }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] $low $mean $high [expr {$high - $low}]
}

puts ""
puts "Clock tree at $corner, latest rising arrival in ns, parasitics: $parasitics, [file tail $::env(ODB)]"
puts ""
puts [format "%-34s %6s %7s %7s %7s %7s" branch sinks min mean max span]
foreach key [lsort [dict keys $branches]] {
  puts [format "%-34s %6d %7.3f %7.3f %7.3f %7.3f" [join $key " "] {*}[summary [dict get $branches $key]]]
}

# Each SRAM against the registers that face it
puts ""
puts [format "%-18s %7s %7s %8s %7s %7s %8s %7s %7s" SRAM clk1 clk0 capture mean offset launch mean offset]
set sram_checks {}
foreach row $sram_rows {
  lassign $row name capture launch
  if {![dict exists $arrivals $name/clk0]} {
    lappend sram_checks $name [list "clk0 is not on a clock"]
    continue
  }
  set arrival [dict get $arrivals $name/clk0]
  set port1 "-"
  if {[dict exists $arrivals $name/clk1]} {
    set port1 [format %.3f [dict get $arrivals $name/clk1]]
  }
  set fields [list $name $port1 $arrival]
  set problems {}
  foreach {side registers} [list capture $capture launch $launch] {
    if {![llength $registers]} {
      lappend fields 0 0.0 0.0
      lappend problems "no $side registers found"
      continue
    }
    lassign [summary $registers] count low mean
    set offset [expr {$arrival - $mean}]
    lappend fields $count $mean $offset
    if {abs($offset) > [dict get $limit offset]} {
      lappend problems [format "%+.3f ns from its %s registers" $offset $side]
    }
  }
  puts [format "%-18s %7s %7.3f %8d %7.3f %+7.3f %8d %7.3f %+7.3f" {*}$fields]
  lappend sram_checks $name $problems
}

# Clock nets whose worst slew at a load is over 0.25 ns at ss (0.125 at ff), about sign-off's 150 ps at
# tt for a clock pin, with their drivers, loads and routed wire
set net_slew [expr {[string match ff* $corner] ? 0.125 : 0.25}]
set clock_nets 0
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set worst 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      incr loads
    }
  }
  incr clock_nets
  if {$worst > $net_slew} {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? "-" : [format %.0f [expr {[clock_wire_length $wire] / double([$block getDbUnitsPerMicron])}]]}]
    lappend slow_nets [list [$net getName] [[[[$net getFirstOutput] getInst] getMaster] getName] $loads $length $worst]
  }
}
puts ""
puts [format "Clock nets over %.3f ns: %d of %d" $net_slew [llength $slow_nets] $clock_nets]
if {[llength $slow_nets]} {
  puts [format "%-40s %-28s %6s %8s %7s" net driver loads "wire um" slew]
  foreach row [lsort -real -decreasing -index 4 $slow_nets] {
    puts [format "%-40s %-28s %6d %8s %7.3f" {*}$row]
  }
}

# Every flop must be on a clock, or the figures would pass over it
puts ""
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match *dlclkp* [$master getName]]} {
    incr flops
  }
}
check "registers on a clock" [expr {$found == $flops && $flops > 0}] \
  "$found of $flops flops reached by [join $clock_names {, }]"

# Each clock: its registers and SRAM clk0 pins together
foreach name $clock_names {
  set pins {}
  dict for {key members} $branches {
    if {[lindex $key 0] eq $name && [lindex $key 1] ne "SRAM clk1"} {
      lappend pins {*}$members
    }
  }
  if {![llength $pins]} {
    check "$name sinks" 0 "no register or SRAM clock pin on $name"
    continue
  }
  lassign [summary $pins] count low mean high span
  check "$name insertion" [expr {$high <= [dict get $limit insertion]}] \
    [format "min %.3f, mean %.3f, max %.3f ns over %d sinks, limit %.2f" $low $mean $high $count \
      [dict get $limit insertion]]
  check "$name skew" [expr {$span <= [dict get $limit skew]}] \
    [format "%.3f ns, limit %.2f" $span [dict get $limit skew]]
}

foreach {name problems} $sram_checks {
  check "SRAM $name" [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : \
    [format "clk0 within %.2f ns of its capture and launch registers' means" [dict get $limit offset]]}]
}

puts ""
if {$misses} {
  puts "CHECK FAILED: $misses misses at $corner"
  exit 1
}
puts "CHECK PASSED at $corner"
