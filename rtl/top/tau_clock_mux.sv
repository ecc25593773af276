// ----------------------------------------------------------------------------
// tau_clock_mux.sv  Test clock multiplexer on a fixed kit cell
// ----------------------------------------------------------------------------
module tau_clock_mux (
  input  logic clk_in,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic select_n;

  // The kit has no 2:1 multiplexer cell, so the mux is an AND-OR cell with
  // an inverted select. Its instance name is fixed for the constraints.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_in),
    .A2 (select_n),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
