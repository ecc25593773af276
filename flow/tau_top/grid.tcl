# ----------------------------------------------------------------------------
# grid.tcl  Power grid of the top, M1 to M9
# ----------------------------------------------------------------------------
# Bumps sit on a 50 um grid over the outline, with VDD and VSS alternating by
# column: VDD columns at x = 25 + 100k um, VSS columns at x = 75 + 100k um.
# M8 and M9 carry no signals, so both are filled with supply wires. M8 wires
# alternate nets over the whole die, and each bump column has its own group
# of M9 wires centred on its pads. M7 straps cross every slice's M6 supply pins.
# M5 and M6 serve the top's own cells in the channels and the hub and stop at
# the slices.

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top grid
# ============================================================================
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.320 -pitch 10.80 -offset 2.000

# M8 wires of 2.0 um, the widest allowed, with the 1.0 um that wires of that
# width need between them. Each net gets a wire every 6 um, so an M7 strap is
# fed every 6 um.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# M9 groups of up to fifteen 2.0 um wires, 44 um wide, centred on each bump
# column, so the M8 wires between two groups of a net run at most 28 um to
# the nearer one. Each group is one call, because the grid builder drops a
# strap that a separate call places beside another of its net. A group is
# cut short where the core ends.
set core_box   [[ord::get_db_block] getCoreArea]
set core_left  [ord::dbu_to_microns [$core_box xMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set die_right  [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
for {set column 0} {25 + 50 * $column + 8 <= $die_right} {incr column} {
  set net    [lindex {VDD VSS} [expr {$column % 2}]]
  set centre [expr {25 + 50 * $column}]
  set first  [expr {max(-7, int(ceil(($core_left + 1.0 - $centre) / 3.0)))}]
  set last   [expr {min(7, int(floor(($core_right - 1.0 - $centre) / 3.0)))}]
  add_pdn_stripe -grid top -layer M9 -nets $net -width 2.0 -spacing 1.0 -pitch 3.0 \
    -number_of_straps [expr {$last - $first + 1}] -offset [expr {$centre + 3.0 * $first - $core_left}]
}

# Cut pitches above M6 keep the via arrays inside the spacing rules of V6
# and V8, which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Hub
# ============================================================================
# The hub is the one tile of the slice grid that holds no slice and has rows
# at its centre; the notch's tiles have none. Its cells, with the clock
# buffers of the crossbar, draw about three times a slice's current density,
# so its M5 straps are doubled: a second set halfway between the first, over
# the hub's width only. These also cross the channels above and below it.
set block [ord::get_db_block]
set origins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tau_slice"} {
    set slice_box [$inst getBBox]
    lappend origins [list [$slice_box xMin] [$slice_box yMin]]
    set slice_width  [$slice_box getDX]
    set slice_height [$slice_box getDY]
  }
}
set hub {}
foreach x [lsort -unique -integer [lmap origin $origins {lindex $origin 0}]] {
  foreach y [lsort -unique -integer [lmap origin $origins {lindex $origin 1}]] {
    if {[list $x $y] in $origins} {
      continue
    }
    set centre_x [expr {$x + $slice_width / 2}]
    set centre_y [expr {$y + $slice_height / 2}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] <= $centre_x && $centre_x <= [$row_box xMax]
          && [$row_box yMin] <= $centre_y && $centre_y <= [$row_box yMax]} {
        lappend hub $x
        break
      }
    }
  }
}
if {[llength $hub] != 1} {
  utl::error FLW 951 "Found [llength $hub] hub tiles in the slice grid, not one."
}
set hub_left  [ord::dbu_to_microns [lindex $hub 0]]
set hub_right [expr {$hub_left + [ord::dbu_to_microns $slice_width]}]
set first [expr {int(ceil(($hub_left - $core_left - 3.0) / 5.4))}]
set last  [expr {int(floor(($hub_right - $core_left - 3.0 - 0.312) / 5.4))}]
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 \
  -offset [expr {3.0 + 5.4 * $first}] -number_of_straps [expr {$last - $first + 1}]

# ============================================================================
# Slices
# ============================================================================
# Every slice gets its own M7 straps at half the top grid's pitch, a pair
# each 5.4 um, so no point of a slice's M6 pins is more than 2.7 um from a
# strap of its net. One pair stands astride the slice's vertical centre line,
# because the slices are mirrored and the centre is the one line that falls
# on the same point of the slice's pins in every copy. The macro grid
# replaces the top grid's M7 straps over the slices.
set slice_microns [ord::dbu_to_microns $slice_width]
set pair_left     [expr {$slice_microns / 2 - 0.432 - 0.272}]
set slice_offset  [expr {$pair_left - 5.4 * floor($pair_left / 5.4)}]

define_pdn_grid -name slices -voltage_domains CORE -macro -cells tau_slice -halo {0 0 0 0}
add_pdn_stripe  -grid slices -layer M7 -width 0.544 -spacing 0.320 -pitch 5.40 -offset $slice_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}
