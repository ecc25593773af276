# ----------------------------------------------------------------------------
# clocks.sdc  Clocks of the top in the mission modes
# ----------------------------------------------------------------------------

# Core clock
create_clock -name clk_core -period 714  -waveform {0 357}  [get_ports clk_core]

# Bus clock
# Divided by two outside the block with its rising edges on every second core
# edge, so it is a clock of its own port timed as synchronous with clk_core.
create_clock -name clk_bus  -period 1428 -waveform {0 714}  [get_ports clk_bus]

# Test clock, TAP only in these modes
create_clock -name test_clk -period 10000 -waveform {0 5000} [get_ports test_clk]
