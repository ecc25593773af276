# ----------------------------------------------------------------------------
# macros.tcl  Run buffer macro rows of the slice
# ----------------------------------------------------------------------------
# Run buffer 0 (macros 0 to 7) lines the north edge and run buffer 1 (macros
# 8 to 15) the south edge. Each row holds four pairs whose pin edges face each
# other across a pin channel. The south row is mirrored about the x axis, so
# the read data pins of both rows sit next to the logic band.

set block       [ord::get_db_block]
set micron      [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top    [expr {double([$core yMax]) / $micron}]

set channel     8.640
set pair_gap    0.540
set site_width  0.054
set track_m4    0.048

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 16} {
  utl::error FLW 911 "Expected 16 run buffer macros, found [llength $macros]."
}

set macro_width  [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $micron}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $micron}]
set pair_pitch   [expr {2 * $macro_width + $channel + $pair_gap}]

# Row heights on the M4 track grid: pins of R0 and MY macros lie on tracks
# when the origin is a multiple of the pitch, those of MX and R180 macros
# when it is half a pitch off.
set north_y [expr {floor(($core_top - $macro_height) / $track_m4) * $track_m4}]
set south_y [expr {ceil(($core_bottom - $track_m4 / 2) / $track_m4) * $track_m4 + $track_m4 / 2}]

set placed {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {bank[^0-9.]*([0-9]+)} $name -> index]} {
    utl::error FLW 912 "No macro number in instance name $name."
  }
  if {[lsearch $placed $index] >= 0} {
    utl::error FLW 913 "Macro number $index appears twice."
  }
  lappend placed $index

  set buffer   [expr {$index / 8}]
  set position [expr {$index % 8}]
  set pair     [expr {$position / 2}]
  set side     [expr {$position % 2}]

  set x [expr {$core_left + $pair * $pair_pitch + $side * ($macro_width + $channel)}]
  set x [expr {round($x / $site_width) * $site_width}]

  if {$buffer == 0} {
    set y           $north_y
    set orientation [expr {$side == 0 ? "MY" : "R0"}]
  } else {
    set y           $south_y
    set orientation [expr {$side == 0 ? "R180" : "MX"}]
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
