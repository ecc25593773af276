// ----------------------------------------------------------------------------
// tau_skid.sv  Registered valid/ready stage with skid register
// ----------------------------------------------------------------------------
module tau_skid #(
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
  logic             accept;
  logic             advance;
  logic             main_load;
  logic             skid_load;
  logic             clk_main;
  logic             clk_skid;

  // ready comes straight from a register
  assign in_ready  = !skid_valid;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  // Load decisions
  assign accept    = in_valid && !skid_valid;
  assign advance   = !main_valid || out_ready;
  assign main_load = advance && (skid_valid || accept);
  assign skid_load = !advance && accept;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        main_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Data banks
  tau_clock_gate u_gate_main (
    .clk       (clk),
    .enable    (main_load),
    .test_en   (test_se),
    .gated_clk (clk_main)
  );

  tau_clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (skid_load),
    .test_en   (test_se),
    .gated_clk (clk_skid)
  );

  always_ff @(posedge clk_main) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge clk_skid) begin
    skid_data <= in_data;
  end

endmodule
