// ----------------------------------------------------------------------------
// tau_lane_pipe.sv  Current and map lane pipelines at the top ports
// ----------------------------------------------------------------------------
module tau_lane_pipe #(
  parameter int SLICES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_se,
  input  logic                 core_reset_active,

  input  logic [SLICES-1:0]    cur_valid,
  output logic [SLICES-1:0]    cur_ready,
  input  logic [SLICES-1:0]    cur_last,
  input  logic [64*SLICES-1:0] cur_data,
  output logic [SLICES-1:0]    map_valid,
  input  logic [SLICES-1:0]    map_ready,
  output logic [SLICES-1:0]    map_last,
  output logic [64*SLICES-1:0] map_data,

  output logic [SLICES-1:0]    slice_cur_valid,
  input  logic [SLICES-1:0]    slice_cur_ready,
  output logic [SLICES-1:0]    slice_cur_last,
  output logic [64*SLICES-1:0] slice_cur_data,
  input  logic [SLICES-1:0]    slice_map_valid,
  output logic [SLICES-1:0]    slice_map_ready,
  input  logic [SLICES-1:0]    slice_map_last,
  input  logic [64*SLICES-1:0] slice_map_data
);

  localparam int WIDTH = 65;

  for (genvar lane = 0; lane < SLICES; lane++) begin : g_lane

    // ------------------------------------------------------------------------
    // Current lane, port to slice
    // ------------------------------------------------------------------------
    logic             cur_port_ready;
    logic             cur_mid_valid;
    logic             cur_mid_ready;
    logic [WIDTH-1:0] cur_mid_data;
    logic [WIDTH-1:0] cur_out_data;

    // Only the port handshake is gated. core_reset_active is asserted
    // asynchronously, so it must not reach the stage's own enables, where it
    // could split the valid flag from its clock-gated data. A beat taken
    // inside before the pipelined reset arrives is cleared by that reset.
    assign cur_ready[lane] = cur_port_ready && !core_reset_active;

    tau_skid #(.WIDTH(WIDTH)) u_cur_port (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_se   (test_se),
      .in_valid  (cur_valid[lane]),
      .in_ready  (cur_port_ready),
      .in_data   ({cur_last[lane], cur_data[64*lane +: 64]}),
      .out_valid (cur_mid_valid),
      .out_ready (cur_mid_ready),
      .out_data  (cur_mid_data)
    );

    tau_skid #(.WIDTH(WIDTH)) u_cur_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_se   (test_se),
      .in_valid  (cur_mid_valid),
      .in_ready  (cur_mid_ready),
      .in_data   (cur_mid_data),
      .out_valid (slice_cur_valid[lane]),
      .out_ready (slice_cur_ready[lane]),
      .out_data  (cur_out_data)
    );

    assign slice_cur_last[lane]           = cur_out_data[64];
    assign slice_cur_data[64*lane +: 64]  = cur_out_data[63:0];

    // ------------------------------------------------------------------------
    // Map lane, slice to port
    // ------------------------------------------------------------------------
    logic             map_mid_valid;
    logic             map_mid_ready;
    logic [WIDTH-1:0] map_mid_data;
    logic             map_port_valid;
    logic [WIDTH-1:0] map_out_data;

    tau_skid #(.WIDTH(WIDTH)) u_map_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_se   (test_se),
      .in_valid  (slice_map_valid[lane]),
      .in_ready  (slice_map_ready[lane]),
      .in_data   ({slice_map_last[lane], slice_map_data[64*lane +: 64]}),
      .out_valid (map_mid_valid),
      .out_ready (map_mid_ready),
      .out_data  (map_mid_data)
    );

    tau_skid #(.WIDTH(WIDTH)) u_map_port (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_se   (test_se),
      .in_valid  (map_mid_valid),
      .in_ready  (map_mid_ready),
      .in_data   (map_mid_data),
      .out_valid (map_port_valid),
      .out_ready (map_ready[lane]),
      .out_data  (map_out_data)
    );

    assign map_valid[lane]          = map_port_valid && !core_reset_active;
    assign map_last[lane]           = map_out_data[64];
    assign map_data[64*lane +: 64]  = map_out_data[63:0];

  end

endmodule
