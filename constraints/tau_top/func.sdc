# ----------------------------------------------------------------------------
# func.sdc  Functional-mode constraints of the top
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

# Margins, drivers and loads
source [file join $constraint_dir margins.sdc]
source [file join $constraint_dir drivers.sdc]

# Port budgets and crossings
source [file join $constraint_dir ports.sdc]
