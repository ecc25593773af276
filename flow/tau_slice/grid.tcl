# ----------------------------------------------------------------------------
# grid.tcl  Power grid of the slice, M1 to M6
# ----------------------------------------------------------------------------
# One grid serves all eight copies, so it is sized for the worst position,
# tile (0,2) under memory BIST. Every M6 strap becomes a supply pin, and the
# top's M7 straps land on them wherever they cross.

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================
define_pdn_grid -name slice -voltage_domains CORE -pins M6

add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset keeps every strap at least 54 nm clear of a run buffer's pin
# edge and the first 48 nm of its M4 rails. A strap that crosses a rail end
# there gets an M4-to-M5 via whose M4 ends within 40 nm of the signal wires
# reaching the pins on the same tracks (M4.S.2).
add_pdn_stripe -grid slice -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.108
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# ============================================================================
# Run buffer macros
# ============================================================================
# The macros' supply rails run on M4 across their full width, so the core
# grid's M5 straps that pass over them take the supply straight down.
define_pdn_grid -name run_buffers -voltage_domains CORE -macro \
  -cells fakeram_256x64 -halo {0 0 0 0}

add_pdn_connect -grid run_buffers -layers {M4 M5}
