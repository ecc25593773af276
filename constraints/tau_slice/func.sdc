# ----------------------------------------------------------------------------
# func.sdc  Functional-mode constraints of the slice
# ----------------------------------------------------------------------------
set constraint_dir [file dirname [info script]]

# Core clock
create_clock -name clk_core -period 714 -waveform {0 357} [get_ports clk]

# Scan enable
# Every scan flop takes its functional input and every clock gate follows its
# own enable.
set_case_analysis 0 [get_ports test_se]

# Margins, drivers and loads
source [file join $constraint_dir margins.sdc]
source [file join $constraint_dir drivers.sdc]

# Port budgets
set port_clock  clk_core
set port_budget 350
source [file join $constraint_dir ports.sdc]
