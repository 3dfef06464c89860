# Rows are cut around each macro by its halo, and taps go in every remaining row
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# tapcell leaves rows narrower than its pattern without a tap, such as the 9.2 um strips between the end
# macros' halos and the core edge. Each such row gets one at its west end.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    set tap [odb::dbInst_create $block $master "TAP_ROW_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
  }
}
utl::info FLW 971 "$added short rows given a tap"
