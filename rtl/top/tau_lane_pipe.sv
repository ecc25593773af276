// ----------------------------------------------------------------------------
// tau_lane_pipe.sv  Current and map lane pipelines at the top ports
// ----------------------------------------------------------------------------
module tau_lane_pipe #(
  parameter int SLICES = 8
) (
  input  logic                 clk,
  input  logic                 test_se,
  input  logic                 rst_core_async_n,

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
    logic             cur_rst_sync_n;
    logic             cur_rst_n;

    // Each lane direction has its own reset synchronizer placed beside its
    // port, so the gate is not driven from the hub. Both stages of the lane
    // take their reset from the same synchronizer as the gate, because two
    // synchronizers can release a cycle apart and a stage out of step with
    // its gate would drop or repeat a beat. Only the port handshake sees the
    // asynchronous form: at the stage's own enables it could split the valid
    // flag from its clock-gated data. A beat taken inside before the
    // pipelined reset arrives is cleared by that reset.
    tau_reset_sync u_cur_reset (
      .clk        (clk),
      .rst_in_n   (rst_core_async_n),
      .rst_sync_n (cur_rst_sync_n),
      .rst_n      (cur_rst_n)
    );

    assign cur_ready[lane] = cur_port_ready && cur_rst_sync_n && cur_rst_n;

    tau_skid #(.WIDTH(WIDTH)) u_cur_port (
      .clk       (clk),
      .rst_n     (cur_rst_n),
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
      .rst_n     (cur_rst_n),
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
    logic             map_rst_sync_n;
    logic             map_rst_n;

    tau_skid #(.WIDTH(WIDTH)) u_map_slice (
      .clk       (clk),
      .rst_n     (map_rst_n),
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
      .rst_n     (map_rst_n),
      .test_se   (test_se),
      .in_valid  (map_mid_valid),
      .in_ready  (map_mid_ready),
      .in_data   (map_mid_data),
      .out_valid (map_port_valid),
      .out_ready (map_ready[lane]),
      .out_data  (map_out_data)
    );

    tau_reset_sync u_map_reset (
      .clk        (clk),
      .rst_in_n   (rst_core_async_n),
      .rst_sync_n (map_rst_sync_n),
      .rst_n      (map_rst_n)
    );

    assign map_valid[lane]          = map_port_valid && map_rst_sync_n && map_rst_n;
    assign map_last[lane]           = map_out_data[64];
    assign map_data[64*lane +: 64]  = map_out_data[63:0];

  end

endmodule
