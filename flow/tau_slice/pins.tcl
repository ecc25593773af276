# ----------------------------------------------------------------------------
# pins.tcl  Port placement of the slice on its hub edge
# ----------------------------------------------------------------------------
# Every port sits on the east edge, which faces the hub in orientation N. Two
# pins share each 0.192 um slot, one on M4 and one on M6, so a bus alternates
# between the two layers. The crossbar link takes the north end of the edge,
# the crossbar corner, and the lanes take the south end.

set block        [ord::get_db_block]
set die          [$block getDieArea]
set core         [$block getCoreArea]
set micron       [$block getDbUnitsPerMicron]
set die_right    [expr {double([$die xMax]) / $micron}]
set core_bottom  [expr {double([$core yMin]) / $micron}]
set core_top     [expr {double([$core yMax]) / $micron}]

# Logic band between the macro rows
set macro_height [expr {double([[[ord::get_db] findMaster fakeram_256x64] getHeight]) / $micron}]
set halo         [lindex $::env(MACRO_ROWS_HALO_Y) 0]
set band_bottom  [expr {$core_bottom + $macro_height + $halo}]
set band_top     [expr {$core_top - $macro_height - $halo}]

# Slot geometry
set pin(edge)      $die_right
set pin(pitch)     0.192
set pin(gap)       1.152
set pin(length)    0.240
set pin(layers)    {M4 M6}
set pin(offsets)   {0.060 0.144}
set pin(widths)    {0.024 0.032}
set pin(slot)      [expr {floor($band_top / $pin(pitch)) * $pin(pitch) - $pin(pitch)}]

# The hook runs inside a procedure, so the geometry is passed by reference.
proc place_group {geometry patterns} {
  upvar $geometry pin
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  set index 0
  foreach name [lsort -dictionary -unique $names] {
    set layer  [expr {$index % 2}]
    place_pin -pin_name $name -layer [lindex $pin(layers) $layer] \
      -location [list [expr {$pin(edge) - $pin(length) / 2}] \
                      [expr {$pin(slot) + [lindex $pin(offsets) $layer]}]] \
      -pin_size [list $pin(length) [lindex $pin(widths) $layer]]
    if {$layer == 1} {
      set pin(slot) [expr {$pin(slot) - $pin(pitch)}]
    }
    incr index
  }
  if {$index % 2 == 1} {
    set pin(slot) [expr {$pin(slot) - $pin(pitch)}]
  }
  set pin(slot) [expr {$pin(slot) - $pin(gap)}]
}

# Crossbar corner
place_group pin {xb_tx_* xb_rx_*}

# Control, configuration, BIST and scan
place_group pin {ctl_*}
place_group pin {cfg_*}
place_group pin {mbist_*}
place_group pin {test_*}
place_group pin {clk rst_n}

# Lanes
place_group pin {cur_*}
place_group pin {map_*}

if {$pin(slot) < $band_bottom} {
  utl::error FLW 901 "Slice pins run [format %.2f [expr {$band_bottom - $pin(slot)}]] um past the logic band."
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    utl::warn FLW 902 "Port [$bterm getName] has no place on the hub edge."
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 903 "$unplaced slice ports were left unplaced."
}
