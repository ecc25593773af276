# ----------------------------------------------------------------------------
# mbist.sdc  Memory BIST constraints of the top
# ----------------------------------------------------------------------------
set constraint_dir [file dirname [info script]]

# Clocks
source [file join $constraint_dir clocks.sdc]

# Test mode
# The clock muxes pass clk_core and clk_bus, and test_clk reaches the TAP alone.
set_case_analysis 0 [get_ports test_mode]

# Scan enable
# Every scan flop takes its functional input and every clock gate follows its
# own enable.
set_case_analysis 0 [get_ports test_se]

# BIST select
# The controller's select flop is held at 1 so that the session paths alone
# are timed. The flop stores the select on its inverting output, so that pin
# is held at 0.
set_case_analysis 0 [get_pins {u_mbist_ctrl.bist_select_q$*/QN}]

# Margins, drivers and loads
source [file join $constraint_dir margins.sdc]
source [file join $constraint_dir drivers.sdc]

# Port budgets and crossings
source [file join $constraint_dir ports.sdc]
