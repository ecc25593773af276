# ----------------------------------------------------------------------------
# pins.tcl  Port sides and lane order of the top
# ----------------------------------------------------------------------------
# Current-frame lanes enter on the west edge and map lanes leave on the south
# edge. Configuration, test, clocks and resets sit on the north edge of tile
# (0,2), west of the notch. Pins follow the edge: M4 and M6 on the west edge,
# M5 and M7 on the south and north edges.

set north {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![string match cur_* $name] && ![string match map_* $name] && $name ne "rst_core_n"} {
    lappend north $port
  }
}
set_io_pin_constraint -pin_names $north -region [format "top:0-%.3f" $notch_x]

# Lane groups
# Each lane takes one stretch of its edge, in the order of the slices along
# that edge, so that its register stage at the pins lies in one place and as
# near its slice as the edge allows. West edge from north to south: slices
# in column 0, then those of the middle row, then the south row. South edge
# from west to east: column 0, then each column with its south slice first.
set die_width  [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set edge_margin 2.0

set west_order  {0 1 7 6 2 3 4 5}
set south_order {0 1 2 3 7 4 6 5}

proc lane_pins {prefix lane} {
  set names [list "${prefix}_valid\[$lane\]" "${prefix}_ready\[$lane\]" "${prefix}_last\[$lane\]"]
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names "${prefix}_data\[$bit\]"
  }
  get_ports $names
}

set lanes [llength $west_order]
set west_step  [expr {($die_height - 2 * $edge_margin) / $lanes}]
set south_step [expr {($die_width - 2 * $edge_margin) / $lanes}]
for {set position 0} {$position < $lanes} {incr position} {
  set lane   [lindex $west_order $position]
  set top    [expr {$die_height - $edge_margin - $position * $west_step}]
  set bottom [expr {$top - $west_step}]
  set_io_pin_constraint -pin_names [lane_pins cur $lane] \
    -region [format "left:%.3f-%.3f" $bottom $top]

  set lane  [lindex $south_order $position]
  set left  [expr {$edge_margin + $position * $south_step}]
  set right [expr {$left + $south_step}]
  set_io_pin_constraint -pin_names [lane_pins map $lane] \
    -region [format "bottom:%.3f-%.3f" $left $right]
}

# Core reset
# rst_core_n releases one synchronizer per lane direction at the west and
# south edges within a core period. From the north edge its tree ran down
# the channels past the hub and back along the south edge, 1,150 um to lane
# 4's current-lane synchronizer (recovery -2.5 ps at SS, run r31), so it
# enters at the south-west corner, where both edges' lanes begin.
set_io_pin_constraint -pin_names [get_ports rst_core_n] \
  -region [format "bottom:%.3f-%.3f" $edge_margin [expr {$edge_margin + 4.0}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2

# Pins stay where they are from here on
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
