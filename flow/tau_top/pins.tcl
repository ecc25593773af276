# ----------------------------------------------------------------------------
# pins.tcl  Port sides of the top
# ----------------------------------------------------------------------------
# Current-frame lanes enter on the west edge and map lanes leave on the south
# edge. Configuration, test, clocks and resets sit on the north edge of tile
# (0,2), west of the notch. Pins follow the edge: M4 and M6 on the west edge,
# M5 and M7 on the south and north edges.

set lane_in  [get_ports {cur_*}]
set lane_out [get_ports {map_*}]
set north    {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![string match cur_* $name] && ![string match map_* $name]} {
    lappend north $port
  }
}

set_io_pin_constraint -pin_names $lane_in  -region left:*
set_io_pin_constraint -pin_names $lane_out -region bottom:*
set_io_pin_constraint -pin_names $north    -region [format "top:0-%.3f" $notch_x]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2
