# ----------------------------------------------------------------------------
# ports.sdc  Port budgets of the top in the mission modes
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ============================================================================
# clk_core
# ============================================================================
set core_outside [at_mean_arrival clk_core]

# Current-frame lanes, west edge
set_input_delay  {*}$core_outside -max 320 [get_ports {cur_valid* cur_last* cur_data*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {cur_valid* cur_last* cur_data*}]
set_output_delay {*}$core_outside -max 320 [get_ports cur_ready*]
set_output_delay {*}$core_outside -min 0   [get_ports cur_ready*]

# Map lanes, south edge
set_input_delay  {*}$core_outside -max 285 [get_ports map_ready*]
set_input_delay  {*}$core_outside -min 0   [get_ports map_ready*]
set_output_delay {*}$core_outside -max 285 [get_ports {map_valid* map_last* map_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {map_valid* map_last* map_data*}]

# ============================================================================
# clk_bus
# ============================================================================
set bus_outside [at_mean_arrival clk_bus]

# AXI4-Lite slave and interrupt, north edge
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay  {*}$bus_outside -max 715 $axi_inputs
set_input_delay  {*}$bus_outside -min 0   $axi_inputs
set_output_delay {*}$bus_outside -max 715 $axi_outputs
set_output_delay {*}$bus_outside -min 0   $axi_outputs

# ============================================================================
# test_clk
# ============================================================================
set test_outside [at_mean_arrival test_clk]

# Test access port and scan, north edge
set test_inputs  [get_ports {test_tms test_tdi test_mode test_se test_si*}]
set test_outputs [get_ports {test_tdo test_so*}]
set_input_delay  {*}$test_outside -max 5000 $test_inputs
set_input_delay  {*}$test_outside -min 0    $test_inputs
set_output_delay {*}$test_outside -max 5000 $test_outputs
set_output_delay {*}$test_outside -min 0    $test_outputs

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# Resets
# rst_core_n and rst_bus_n assert asynchronously and are released through
# their own synchronizers, and keep a bound of one core period. test_trst_n
# clears the TAP directly, which stays in its reset state while TMS is high,
# and reaches the core domain through a synchronizer. It is held for two
# test_clk periods, so it keeps a bound of half a test_clk period, which the
# reset of the TAP's 131-bit status register across the north edge needs.
# None has a hold check.
set_max_delay 714  -ignore_clock_latency -from [get_ports {rst_core_n rst_bus_n}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports test_trst_n]
set_false_path -hold -from [get_ports {rst_core_n rst_bus_n test_trst_n}]

# TAP to BIST controller
# test_clk is asynchronous to the core clock. The command is synchronized into
# the core domain and the status is read while a synchronized flag holds it
# still, so each direction keeps a bound of one core period and no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks clk_core]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks test_clk]

# Scan data in the mission modes
# test_se is held at 0, so a scan input reaches only the scan pins of flops
# that take their functional input, and a scan output carries no mission data.
# Their paths cross between test_clk and the mission clocks, so instead of the
# one-period bound above they keep a bound of one test_clk period, and no hold
# check. Shift mode times them against test_clk.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_si*]
set_max_delay 10000 -ignore_clock_latency -to   [get_ports test_so*]
set_false_path -hold -from [get_ports test_si*]
set_false_path -hold -to   [get_ports test_so*]
