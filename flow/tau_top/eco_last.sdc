# ----------------------------------------------------------------------------
# eco_last.sdc  Repair-only constraints of the last ECO pass
# ----------------------------------------------------------------------------
# The flow's timer reads some paths better than sign-off does: its
# extraction differs, and its port budgets count from another reference
# register. After the mbist pass of run r35, sign-off found the misses
# below, each on a path that the flow read as met. This pass times func
# mode with extra uncertainty at those registers' clock pins, so that its
# repair takes the difference up. Lane 6's capture_data[47], whose hold the
# repair could not mend, gets delay cells of its own (HOLD_CELL_PINS). It
# is not a sign-off mode.
source [file join [file dirname [info script]] ../../constraints/tau_top/func.sdc]

# Clock pins of registers, each pattern matching at least one
proc eco_last_clock_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set cells [get_cells $pattern]
    if {![llength $cells]} {
      error "eco_last.sdc: no register matches $pattern"
    }
    lappend pins {*}[get_pins -of_objects $cells -filter "name == CLK"]
  }
  return $pins
}

# Slice 6's status read
# Setup at SS: -8.4 ps into the link register of ctl_stat_data[13], and
# -2.8 ps from the link register of bit 14 into the read data register.
set_clock_uncertainty -setup [expr {21 + 15}] [eco_last_clock_pins {
  {g_slice[6].u_link.ctl_stat_data[13]$_SDFF_PP0_}
  {u_regs.rdata_q[14]$_SDFFE_PP0P_}
}]

# Lane 4 map ready
# Hold at TT in shift: down to -1.6 ps at nine registers of the map port
# stage from map_ready[4], +4.1 ps at FF in func. Its setup at SS has
# 39.3 ps to give.
set_clock_uncertainty -hold [expr {8 + 10}] [eco_last_clock_pins {
  {u_lane_pipe.g_lane[4].u_map_port.main_*}
}]
