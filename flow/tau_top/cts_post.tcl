# ----------------------------------------------------------------------------
# cts_post.tcl  Top's hook after the clock tree
# ----------------------------------------------------------------------------
# The port tree comes first, so that the bus clock's balance and the timing
# repair see the port registers on it.
source [file join [file dirname [info script]] port_clock.tcl]
# Hub clock buffers spread
# The crossbar's clock buffers stand in clusters in the hub and the channels
# beside it, and the static drop peaks at them (VSS 2.65% in the hub and VDD
# 2.66% in the channel east of it at 1.25 times peak, run r31). Each gets
# CLOCK_BUFFER_PADDING sites on either side, which the legalization at the
# end of the repair below keeps.
set block [ord::get_db_block]
set hub_box {}
foreach inst [$block getInsts] {
  if {[regexp {^g_slice\\?\[([0-9]+)\\?\]\.u_slice$} [$inst getName] -> index]} {
    dict set slice_boxes $index [$inst getBBox]
  }
}
set channel_dbu [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
set hub_x0 [expr {[[dict get $slice_boxes 1] xMax] - $channel_dbu}]
set hub_x1 [expr {[[dict get $slice_boxes 7] xMin] + $channel_dbu}]
set hub_y0 [expr {[[dict get $slice_boxes 3] yMax] - $channel_dbu}]
set hub_y1 [expr {[[dict get $slice_boxes 0] yMin] + $channel_dbu}]
set spread {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$hub_x0 <= $x && $x <= $hub_x1 && $hub_y0 <= $y && $y <= $hub_y1} {
    lappend spread [$inst getName]
  }
}
set_placement_padding -instances [get_cells $spread] \
  -left $::env(CLOCK_BUFFER_PADDING) -right $::env(CLOCK_BUFFER_PADDING)
utl::info FLW 958 "Padding on [llength $spread] clock buffers of the hub and its channels."

source [file join [file dirname [info script]] .. common cts_post.tcl]

# Port branches trimmed after the repair
port_clock_trim
