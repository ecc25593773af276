# ----------------------------------------------------------------------------
# shift.sdc  Scan-shift constraints of the top
# ----------------------------------------------------------------------------
set constraint_dir [file dirname [info script]]

# Test clock
create_clock -name test_clk -period 10000 -waveform {0 5000} [get_ports test_clk]

# Test mode
# Both clock muxes pass test_clk to the core logic, the bus logic and the slices.
set_case_analysis 1 [get_ports test_mode]

# Scan enable
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_se]

# Margins, drivers and loads
source [file join $constraint_dir margins.sdc]
source [file join $constraint_dir drivers.sdc]

# ============================================================================
# test_clk
# ============================================================================
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]

# Every port but the clocks and resets, against the test clock
set shift_resets  [get_ports {rst_core_n rst_bus_n test_trst_n}]
set shift_inputs  {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_core_n rst_bus_n test_trst_n}} {
    lappend shift_inputs $port
  }
}
set shift_outputs [all_outputs]
set_input_delay  {*}$test_outside -max 5000 $shift_inputs
set_input_delay  {*}$test_outside -min 0    $shift_inputs
set_output_delay {*}$test_outside -max 5000 $shift_outputs
set_output_delay {*}$test_outside -min 0    $shift_outputs

# ============================================================================
# Asynchronous inputs
# ============================================================================

# Resets
# The resets stay asynchronous in shift. Timed against test_clk with a zero
# minimum, their removal check put 220 ps of delay cells on rst_core_n, which
# then broke its bound in the functional mode. Each keeps the bound it has in
# the mission modes, and none has a hold check.
set_max_delay 714  -ignore_clock_latency -from [get_ports {rst_core_n rst_bus_n}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports test_trst_n]
set_false_path -hold -from $shift_resets
