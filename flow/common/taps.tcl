# ----------------------------------------------------------------------------
# taps.tcl  Row cutting, end caps and well taps
# ----------------------------------------------------------------------------
# Row pieces under TAP_ROW_MIN_WIDTH are dropped. In the slice that keeps the
# pin channels between macro pairs free for wiring. At the top the channels
# between tiles keep their rows, and the tap placer leaves a short piece
# without a tap, so each such piece gets one at its west end here.

tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width   $::env(TAP_ROW_MIN_WIDTH)

# Taps by row
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}

# Rows without a tap
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    continue
  }
  set tap [odb::dbInst_create $block $master "row_tap_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}
utl::info FLW 961 "Taps added to short rows: $added"
