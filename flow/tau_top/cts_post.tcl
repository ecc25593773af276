# ----------------------------------------------------------------------------
# cts_post.tcl  Top's hook after the clock tree
# ----------------------------------------------------------------------------
# The port tree comes first, so that the bus clock's balance and the timing
# repair see the port registers on it.
source [file join [file dirname [info script]] port_clock.tcl]
source [file join [file dirname [info script]] .. common cts_post.tcl]

# ============================================================================
# Port root aim
# ============================================================================
# Delay cells go ahead of the port root only after the timing repair, so
# that hold into the port registers is not padded for a lateness that
# routing takes back.
set ::port_clock_late $::env(PORT_CLOCK_LATE)
proc late_gap {} {
  expr {[root_gap] - $::port_clock_late}
}

set root_input [[$block findInst port_clock_root] findITerm A]
unset_dont_touch [get_cells port_clock_root]
lassign [delay_input $root_input late_gap] cells after
set_dont_touch [get_cells {port_clock_root port_clock_delay_*}]
detailed_placement
check_placement -verbose

read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set offsets {}
foreach corner $corners {
  set core [mean_clock_arrival clk_core $corner]
  foreach edge {west south} {
    lappend offsets [format "%s %s %+.1f" $corner $edge [expr {[mean_arrival [dict get $registers $edge] $corner] - $core}]]
  }
}
utl::info FLW 985 [format "Port root set %.1f ps late by %d more delay cells; branch means against the core mean (ps): %s." \
  $::port_clock_late $cells [join $offsets {, }]]
