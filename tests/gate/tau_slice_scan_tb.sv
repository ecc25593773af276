// ----------------------------------------------------------------------------
// tau_slice_scan_tb.sv  Scan flush and capture of the slice netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tau_slice_scan_tb;

  localparam real TEST_PERIOD_NS = 10.0;

  // Functional inputs, held at 0 in the flush and random in capture. The
  // includes are named from the project's root, where the benches are built.
  `include "tb/slice/tau_slice_stimulus.svh"

  logic       test_clk = 1'b0;
  logic       test_se;
  logic [1:0] test_si;

  `include "tb/slice/tau_slice_outputs.svh"

  always #(TEST_PERIOD_NS / 2) test_clk = ~test_clk;

  // Shift mode: the top's clock mux hands the slice test_clk
  tau_slice dut (
    .clk (test_clk),
    .*
  );

  tau_scan_run #(
    .CHAINS     (2),
    .INPUT_BITS ($bits(slice_inputs_t)),
    .LEVEL      ("tau_slice")
  ) u_run (
    .inputs (stimulus),
    .*
  );

endmodule
