// ----------------------------------------------------------------------------
// tau_top_scan_tb.sv  Scan flush and capture of the top with its slices
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tau_top_scan_tb #(
  parameter int CHAINS = 2 * tau_pkg::SLICES_MAX + tau_pkg::TOP_CHAINS
);

  localparam int  SLICES         = tau_pkg::SLICES_MAX;
  localparam real TEST_PERIOD_NS = 10.0;

  // Functional inputs, held at 0 in the flush and random in capture. The
  // includes are named from the project's root, where the benches are built.
  `include "tb/tau_top_stimulus.svh"

  // Test mode: test_clk drives every scan flop, the mission clocks rest and
  // the TAP is held in reset
  logic              clk_core = 1'b0;
  logic              clk_bus = 1'b0;
  logic              test_clk = 1'b0;
  logic              test_trst_n = 1'b0;
  logic              test_tms = 1'b1;
  logic              test_tdi = 1'b0;
  logic              test_mode = 1'b1;
  logic              test_se;
  logic [CHAINS-1:0] test_si;

  `include "tb/tau_top_outputs.svh"

  always #(TEST_PERIOD_NS / 2) test_clk = ~test_clk;

  tau_top dut (.*);

  tau_scan_run #(
    .CHAINS     (CHAINS),
    .INPUT_BITS ($bits(top_inputs_t)),
    .LEVEL      ("tau_top")
  ) u_run (
    .inputs (stimulus),
    .*
  );

endmodule
