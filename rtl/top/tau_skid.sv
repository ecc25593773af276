// ----------------------------------------------------------------------------
// tau_skid.sv  Registered valid/ready stage with skid register
// ----------------------------------------------------------------------------
module tau_skid #(
  parameter int WIDTH      = 65,
  // LATE_READY keeps out_ready off the clock-gate enables: the banks are
  // gated by what could load, and out_ready selects between a bank's new
  // and held data ahead of its registers. For a stage whose out_ready
  // arrives late in the cycle, as a slice's ready does.
  parameter bit LATE_READY = 1'b0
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
  // Each bank changes exactly when main_load or skid_load holds, in either
  // form.
  logic main_gate;
  logic skid_gate;
  logic [WIDTH-1:0] main_next;
  logic [WIDTH-1:0] skid_next;

  if (LATE_READY) begin : g_late_ready
    assign main_gate = skid_valid || accept;
    assign skid_gate = accept;
    assign main_next = advance ? (skid_valid ? skid_data : in_data) : main_data;
    assign skid_next = advance ? skid_data : in_data;
  end else begin : g_gated_ready
    assign main_gate = main_load;
    assign skid_gate = skid_load;
    assign main_next = skid_valid ? skid_data : in_data;
    assign skid_next = in_data;
  end

  tau_clock_gate u_gate_main (
    .clk       (clk),
    .enable    (main_gate),
    .test_en   (test_se),
    .gated_clk (clk_main)
  );

  tau_clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (skid_gate),
    .test_en   (test_se),
    .gated_clk (clk_skid)
  );

  always_ff @(posedge clk_main) begin
    main_data <= main_next;
  end

  always_ff @(posedge clk_skid) begin
    skid_data <= skid_next;
  end

endmodule
