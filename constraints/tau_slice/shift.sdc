# ----------------------------------------------------------------------------
# shift.sdc  Scan-shift constraints of the slice
# ----------------------------------------------------------------------------
set constraint_dir [file dirname [info script]]

# Test clock, through the top's clock mux
create_clock -name test_clk -period 10000 -waveform {0 5000} [get_ports clk]

# Scan enable
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_se]

# Margins, drivers and loads
source [file join $constraint_dir margins.sdc]
source [file join $constraint_dir drivers.sdc]

# Port budgets
# The top leaves 5 ns of every test port outside the block, so a slice port
# that reaches a top port through wiring alone keeps 1 ns more for that wire.
set port_clock  test_clk
set port_budget 6000
source [file join $constraint_dir ports.sdc]
