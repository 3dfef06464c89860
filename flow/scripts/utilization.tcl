# Starting and present utilization against the floorplan targets; run with openroad, exits 1 on a miss
#
# Environment: FLOW_CONFIG (flow/config.mk, for CORE_AREA), SYNTH_ODB (the flow's 1_synth.odb) and
# DATABASES (any databases from the floorplan on, each judged against that outline)

set utilization_target 0.46
set utilization_tolerance 0.01
set aspect_target 2.0
set aspect_tolerance 0.1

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

# Each database is read into an odb database of its own, so that several can be judged in one run
proc load_database {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "$path holds no design"
  }
  return $db
}

# Cell area by kind, in um2: macros, logic (with buffers, clock tree, tie cells and diodes), taps, filler
proc cell_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create macro 0.0 logic 0.0 tap 0.0 filler 0.0]
  set counts [dict create macro 0 logic 0 tap 0 filler 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master isFiller] || [string match *decap* [$master getName]]} {
      set kind filler
    } elseif {$type eq "CORE_WELLTAP"} {
      set kind tap
    } else {
      set kind logic
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
  }
  return [list $areas $counts]
}

proc box_um {box dbu} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# Core outline, as the flow settings give it
set core ""
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  regexp {^export\s+CORE_AREA\s*\??=\s*(.*?)\s*$} $line -> core
}
close $config
if {[llength $core] != 4} {
  error "$::env(FLOW_CONFIG) gives no CORE_AREA of four numbers"
}
lassign $core x0 y0 x1 y1
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
if {$core_width <= 0 || $core_height <= 0} {
  error "core outline '$core' is empty"
}
set core_area [expr {$core_width * $core_height}]
puts [format "INFO core %.2f x %.2f um = %.0f um2, from CORE_AREA in %s" $core_width $core_height $core_area \
  $::env(FLOW_CONFIG)]

set aspect [expr {$core_width / $core_height}]
check "aspect ratio" [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "core %.3f:1 west to east, target %.1f:1 within %.1f" $aspect $aspect_target $aspect_tolerance]

# Starting utilization: the synthesized cells and the macros, as initialize_floorplan counts them
if {![info exists ::env(SYNTH_ODB)]} {
  error "SYNTH_ODB is not set"
}
set db [load_database $::env(SYNTH_ODB)]
lassign [cell_areas [[$db getChip] getBlock]] areas counts
odb::dbDatabase_destroy $db
if {![dict get $counts logic] || ![dict get $counts macro]} {
  error "$::env(SYNTH_ODB) has [dict get $counts logic] cells and [dict get $counts macro] macros"
}
set start [expr {([dict get $areas logic] + [dict get $areas macro]) / $core_area}]
check "starting utilization" [expr {abs($start - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f%% (%d cells %.0f um2 + %d macros %.0f um2), target %.0f%% within %.0f" \
    [expr {100 * $start}] [dict get $counts logic] [dict get $areas logic] [dict get $counts macro] \
    [dict get $areas macro] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
set synth_macro_area [dict get $areas macro]
set synth_cell_area [dict get $areas logic]

# Present utilization of each database: every cell but filler, taps included, and the macros
set databases [expr {[info exists ::env(DATABASES)] ? $::env(DATABASES) : ""}]
foreach path $databases {
  set db [load_database $path]
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set name [file tail $path]
  set own [box_um [$block getCoreArea] $dbu]
  set same 1
  foreach want $core have $own {
    if {abs($want - $have) > 0.005} {
      set same 0
    }
  }
  check "outline $name" $same [format "core %.2f %.2f %.2f %.2f um" {*}$own]
  lassign [cell_areas $block] areas counts
  check "macros $name" [expr {abs([dict get $areas macro] - $synth_macro_area) < 1.0}] \
    [format "%d macros, %.0f um2, as synthesized" [dict get $counts macro] [dict get $areas macro]]
  set own_area [expr {([lindex $own 2] - [lindex $own 0]) * ([lindex $own 3] - [lindex $own 1])}]
  set cells [expr {[dict get $areas logic] + [dict get $areas tap]}]
  set now [expr {($cells + [dict get $areas macro]) / $own_area}]
  set bare [expr {([dict get $areas logic] + [dict get $areas macro]) / $own_area}]
  puts [format "INFO utilization %s: %.2f%% (%d cells %.0f um2 + %d taps %.0f um2 + macros %.0f um2)" \
    $name [expr {100 * $now}] [dict get $counts logic] [dict get $areas logic] [dict get $counts tap] \
    [dict get $areas tap] [dict get $areas macro]]
  puts [format "INFO utilization %s: %.2f%% without taps, %d filler cells left out, cells %+.1f%% on synthesis" \
    $name [expr {100 * $bare}] [dict get $counts filler] \
    [expr {100 * ([dict get $areas logic] / $synth_cell_area - 1)}]]
  puts [format "INFO density %s: cells and taps cover %.2f%% of the core outside the macros" \
    $name [expr {100 * $cells / ($own_area - [dict get $areas macro])}]]
  odb::dbDatabase_destroy $db
}

if {$misses} {
  puts "CHECK FAILED: $misses misses"
  exit 1
}
puts "CHECK PASSED"
