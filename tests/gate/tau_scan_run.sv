// ----------------------------------------------------------------------------
// tau_scan_run.sv  Scan flush or capture run and its verdict
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tau_scan_run #(
  parameter int    CHAINS     = 2,
  parameter int    INPUT_BITS = 1,
  parameter string LEVEL      = "tau_slice"
) (
  input  logic                  test_clk,
  output logic                  test_se,
  output logic [CHAINS-1:0]     test_si,
  input  logic [CHAINS-1:0]     test_so,
  output logic [INPUT_BITS-1:0] inputs
);

  logic done;
  logic failed;

`ifdef SCAN_CAPTURE
  tau_scan_capture #(
    .CHAINS     (CHAINS),
    .INPUT_BITS (INPUT_BITS)
  ) u_capture (.*);

  localparam string CHECK = "scan capture";
`else
  assign test_se = 1'b1;
  assign inputs  = '0;

  tau_scan_checker #(.CHAINS(CHAINS)) u_checker (.*);

  localparam string CHECK = "scan flush";
`endif

  initial begin
    wait (done);
    if (failed) begin
      $error("GATE FAIL  %s %s", LEVEL, CHECK);
    end else begin
      $display("GATE PASS  %s %s", LEVEL, CHECK);
    end
    $finish;
  end

endmodule
