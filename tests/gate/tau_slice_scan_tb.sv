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
  logic       done;
  logic       failed;

  `include "tb/slice/tau_slice_outputs.svh"

  always #(TEST_PERIOD_NS / 2) test_clk = ~test_clk;

  // Shift mode: the top's clock mux hands the slice test_clk
  tau_slice dut (
    .clk (test_clk),
    .*
  );

`ifdef SCAN_CAPTURE
  tau_scan_capture #(
    .CHAINS     (2),
    .INPUT_BITS ($bits(slice_inputs_t))
  ) u_capture (
    .test_clk (test_clk),
    .test_se  (test_se),
    .test_si  (test_si),
    .test_so  (test_so),
    .inputs   (stimulus),
    .done     (done),
    .failed   (failed)
  );

  localparam string CHECK = "scan capture";
`else
  assign test_se = 1'b1;
  assign stimulus = '0;

  tau_scan_checker #(.CHAINS(2)) u_checker (
    .test_clk (test_clk),
    .test_si  (test_si),
    .test_so  (test_so),
    .done     (done),
    .failed   (failed)
  );

  localparam string CHECK = "scan flush";
`endif

  initial begin
    wait (done);
    if (failed) begin
      $error("GATE FAIL  tau_slice %s", CHECK);
    end else begin
      $display("GATE PASS  tau_slice %s", CHECK);
    end
    $finish;
  end

endmodule
