# ----------------------------------------------------------------------------
# grid.tcl  Power grid of the top, M1 to M9
# ----------------------------------------------------------------------------
# Bumps sit on a 50 um grid over the outline, with VDD and VSS alternating by
# column: VDD columns at x = 25 + 100k um, VSS columns at x = 75 + 100k um.
# M8 and M9 carry no signals, so both are filled with supply wires. M8 wires
# alternate nets over the whole die, and each bump column has its own group
# of M9 wires under its pads. M7 straps cross every slice's M6 supply pins.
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

# M9 groups of five 2.0 um wires, 14 um wide, under each column's 16 um pads.
# Each group is one call, because the grid builder drops a strap that a
# separate call places beside another of its net.
set die_right [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
for {set column 0} {25 + 50 * $column + 8 <= $die_right} {incr column} {
  set net [lindex {VDD VSS} [expr {$column % 2}]]
  add_pdn_stripe -grid top -layer M9 -nets $net -width 2.0 -spacing 1.0 -pitch 3.0 \
    -number_of_straps 5 -offset [expr {25 + 50 * $column - 6 - $core_left}]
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
# Slices
# ============================================================================
# Tiles with the fewest bumps around them, (0,2), (3,1), (0,0) and (3,0),
# hold slices 0, 6, 2 and 5. Their macro grid replaces the top grid's M7
# straps over them with straps halfway between, so they get no more M7 metal
# than the others, only straps in other places. The first macro grid that
# takes an instance keeps it, so this one comes first. The dots in the
# patterns stand for the escapes in the instance names.
set reinforced {}
foreach slice {0 2 5 6} {
  lappend reinforced "g_slice.\\\[$slice.\\\].u_slice"
}

define_pdn_grid -name slices_reinforced -voltage_domains CORE -macro \
  -instances $reinforced -halo {0 0 0 0}
add_pdn_stripe  -grid slices_reinforced -layer M7 -width 0.544 -spacing 0.320 -pitch 10.80 -offset 7.400
add_pdn_connect -grid slices_reinforced -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices_reinforced -layers {M7 M8}

define_pdn_grid -name slices -voltage_domains CORE -macro -cells tau_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
