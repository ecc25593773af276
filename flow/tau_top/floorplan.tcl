# ----------------------------------------------------------------------------
# floorplan.tcl  Tiles, channels and slice placement of the top
# ----------------------------------------------------------------------------
# The die is the L outline itself, so the notch has no rows, no straps and no
# pins. Tiles sit on a 4 x 3 grid; the hub takes tile (1,1) and the slices the
# other tiles outside the notch. Each slice is turned so that its crossbar
# corner, the north end of its east edge in orientation N, faces the hub.

set block   [ord::get_db_block]
set micron  [$block getDbUnitsPerMicron]
set channel 12.0
set site    0.054
set track   0.048

proc floor_to {value grid {offset 0.0}} {
  return [expr {floor(($value - $offset) / $grid + 1e-6) * $grid + $offset}]
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "tau_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] == 0} {
  utl::error FLW 941 "No slice instances to place."
}
set master       [[lindex $slices 0] getMaster]
set slice_width  [expr {double([$master getWidth]) / $micron}]
set slice_height [expr {double([$master getHeight]) / $micron}]

# ============================================================================
# Tile grid
# ============================================================================
# Columns step on the site grid. Rows sit on a multiple of 0.192 um, where
# the slice's M4 and M6 pins meet the top's tracks.
set column_x [list [floor_to $channel $site]]
for {set column 1} {$column < 4} {incr column} {
  set previous [lindex $column_x end]
  lappend column_x [floor_to [expr {$previous + $slice_width + $channel}] $site]
}
set row_y [list [floor_to $channel 0.192]]
for {set row 1} {$row < 3} {incr row} {
  set previous [lindex $row_y end]
  lappend row_y [floor_to [expr {$previous + $slice_height + $channel}] 0.192]
}

# Outline check against the tile grid
set die_right [expr {[lindex $column_x 3] + $slice_width + $channel}]
set die_top   [expr {[lindex $row_y 2] + $slice_height + $channel}]
set notch_x   [expr {[lindex $column_x 0] + $slice_width + $channel}]
set notch_y   [expr {[lindex $row_y 1] + $slice_height + $channel}]
set die       [$block getDieArea]
if {abs([$die xMax] - round($die_right * $micron)) > 1 || abs([$die yMax] - round($die_top * $micron)) > 1} {
  utl::error FLW 942 [format "Die %.3f x %.3f does not match the tile grid %.3f x %.3f." \
    [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}] $die_right $die_top]
}
utl::info FLW 943 [format "Tile grid: die %.3f x %.3f um, notch from (%.3f, %.3f)." \
  $die_right $die_top $notch_x $notch_y]

# ============================================================================
# Slices
# ============================================================================
# Slice k holds key range k. The ring runs from the north-west tile down the
# west column, along the south row and back up the east side, round the hub.
# No slice is mirrored about the x axis: the slice's M4 pins sit on a 48 nm
# track grid from 12 nm and its M6 pins on a 64 nm grid from 16 nm. Mirrored,
# the M4 pins would need the row offset plus the slice height to be an odd
# multiple of 24 nm and the M6 pins an odd multiple of 32 nm, which no slice
# height meets. Unmirrored, rows on a multiple of 0.192 um keep both. Each
# slice takes N or FN, whichever turns its crossbar corner nearer the hub.
set tiles {
  0 {0 2 R0}
  1 {0 1 R0}
  2 {0 0 R0}
  3 {1 0 R0}
  4 {2 0 MY}
  5 {3 0 MY}
  6 {3 1 MY}
  7 {2 1 MY}
}

foreach inst $slices {
  set name [$inst getName]
  if {![regexp {g_slice[^0-9]*([0-9]+)} $name -> index]} {
    utl::error FLW 944 "No slice number in instance name $name."
  }
  if {![dict exists $tiles $index]} {
    utl::error FLW 945 "Slice $index has no tile."
  }
  lassign [dict get $tiles $index] column row orientation
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Channel crossings
# ============================================================================
# Where a horizontal and a vertical channel meet, the wiring of up to four
# tiles turns. The first routed top left 2,600 of its 3,600 violations at
# the crossing beside the hub's south-east corner, among hold and repair
# buffers packed there. A soft blockage keeps global placement off every
# crossing and a channel's width around it; taps, the tree and repair
# buffers may still stand there.
set channel_x [list 0.0]
foreach x $column_x {
  lappend channel_x [expr {$x + $slice_width}]
}
set channel_y [list 0.0]
foreach y $row_y {
  lappend channel_y [expr {$y + $slice_height}]
}
set crossings 0
foreach x $channel_x {
  foreach y $channel_y {
    if {$x >= $notch_x - 1.0 && $y >= $notch_y - 1.0} {
      continue
    }
    set x0 [expr {max($x - $channel, 0.0)}]
    set y0 [expr {max($y - $channel, 0.0)}]
    set x1 [expr {min($x + 2 * $channel, $die_right)}]
    set y1 [expr {min($y + 2 * $channel, $die_top)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    incr crossings
  }
}
utl::info FLW 946 "Soft blockages at $crossings channel crossings."

# ============================================================================
# Pins
# ============================================================================
source [file join [file dirname [info script]] pins.tcl]

# ============================================================================
# Regions
# ============================================================================
source [file join [file dirname [info script]] regions.tcl]
