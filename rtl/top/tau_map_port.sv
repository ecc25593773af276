// ----------------------------------------------------------------------------
// tau_map_port.sv  Map lane output register with skid register
// ----------------------------------------------------------------------------
module tau_map_port #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_se,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             clk_skid;

  assign in_ready  = !skid_valid;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  // Next state for either value of out_ready
  // out_ready only selects between two values that come from registers. The
  // values are kept wires so that synthesis does not fold out_ready into the
  // load enable, which would put it two or three gates before the flops.
  (* keep *) logic             main_valid_taken;
  (* keep *) logic             main_valid_held;
  (* keep *) logic [WIDTH-1:0] main_data_taken;
  (* keep *) logic [WIDTH-1:0] main_data_held;
  (* keep *) logic             skid_valid_held;

  assign main_valid_taken = rst_n && (skid_valid || in_valid);
  assign main_valid_held  = rst_n && (main_valid || in_valid);
  assign main_data_taken  = skid_valid ? skid_data : in_data;
  assign main_data_held   = main_valid ? main_data : in_data;
  assign skid_valid_held  = rst_n && main_valid && (skid_valid || in_valid);

  // Output register
  always_ff @(posedge clk) begin
    main_valid <= out_ready ? main_valid_taken : main_valid_held;
    main_data  <= out_ready ? main_data_taken : main_data_held;
    skid_valid <= out_ready ? 1'b0 : skid_valid_held;
  end

  // Skid register, loaded while it is free
  tau_clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (in_valid && !skid_valid),
    .test_en   (test_se),
    .gated_clk (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid_data <= in_data;
  end

endmodule
