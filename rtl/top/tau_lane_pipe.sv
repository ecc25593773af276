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

  localparam int WIDTH      = 65;
  localparam int FIFO_DEPTH = 4;
  localparam int COUNT_W    = $clog2(FIFO_DEPTH + 1);

  // ==========================================================================
  // Stages by route length
  // ==========================================================================
  // Skid stages between the port registers and the slice, two bits a lane,
  // lane 7 first. Route lengths in the top floorplan, from the lane's pins
  // to its slice's lane pins along the channels:
  //
  //   lane          0      1      2      3      4      5      6      7
  //   current  308.2  309.9  286.7  474.5  504.8  638.2  672.0  462.1 um
  //   map      490.8  241.0   83.4   80.7  165.4  167.4  240.6  241.3 um
  //
  // The FIFO's output is its read multiplexer, so every current lane takes
  // at least one stage to keep that multiplexer off the route into the
  // slice. A second stage would be needed once the route exceeds one
  // register hop (400 um) from the port to the FIFO, one from the FIFO to
  // the stage and one channel hop (165 um) into the slice. A map lane needs
  // a stage for each 400 um beyond the channel hop out of the slice.
  localparam logic [15:0] CUR_STAGES = {
    2'd1,   // lane 7
    2'd1,   // lane 6
    2'd1,   // lane 5
    2'd1,   // lane 4
    2'd1,   // lane 3
    2'd1,   // lane 2
    2'd1,   // lane 1
    2'd1    // lane 0
  };

  localparam logic [15:0] MAP_STAGES = {
    2'd1,   // lane 7
    2'd1,   // lane 6
    2'd1,   // lane 5
    2'd1,   // lane 4
    2'd0,   // lane 3
    2'd0,   // lane 2
    2'd1,   // lane 1
    2'd1    // lane 0
  };

  for (genvar lane = 0; lane < SLICES; lane++) begin : g_lane

    localparam int CUR_COUNT = int'(CUR_STAGES[2*lane +: 2]);
    localparam int MAP_COUNT = int'(MAP_STAGES[2*lane +: 2]);

    // ------------------------------------------------------------------------
    // Current lane, port to slice
    // ------------------------------------------------------------------------
    logic                            cur_port_ready;
    logic                            cur_capture_valid;
    logic [WIDTH-1:0]                cur_capture_data;
    logic [COUNT_W-1:0]              cur_fifo_count;
    logic [CUR_COUNT:0]              cur_chain_valid;
    logic [CUR_COUNT:0]              cur_chain_ready;
    logic [CUR_COUNT:0][WIDTH-1:0]   cur_chain_data;
    logic                            cur_rst_sync_n;
    logic                            cur_rst_n;

    // Each lane direction has its own reset synchronizer placed beside its
    // port, so the gate is not driven from the hub. Every register of the
    // lane direction takes its reset from the same synchronizer as the gate,
    // because two synchronizers can release a cycle apart and a stage out of
    // step with its gate would drop or repeat a beat. Only the port handshake
    // sees the asynchronous form: at the stages' own enables it could split
    // the valid flag from its clock-gated data. A beat taken inside before
    // the pipelined reset arrives is cleared by that reset.
    tau_reset_sync u_cur_reset (
      .clk        (clk),
      .rst_in_n   (rst_core_async_n),
      .rst_sync_n (cur_rst_sync_n),
      .rst_n      (cur_rst_n)
    );

    assign cur_ready[lane] = cur_port_ready && cur_rst_sync_n && cur_rst_n;

    tau_cur_port #(
      .WIDTH (WIDTH),
      .DEPTH (FIFO_DEPTH)
    ) u_cur_port (
      .clk        (clk),
      .rst_n      (cur_rst_n),
      .in_valid   (cur_valid[lane]),
      .in_ready   (cur_port_ready),
      .in_data    ({cur_last[lane], cur_data[64*lane +: 64]}),
      .out_valid  (cur_capture_valid),
      .out_data   (cur_capture_data),
      .fifo_count (cur_fifo_count)
    );

    tau_lane_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (FIFO_DEPTH)
    ) u_cur_fifo (
      .clk       (clk),
      .rst_n     (cur_rst_n),
      .test_se   (test_se),
      .in_valid  (cur_capture_valid),
      .in_data   (cur_capture_data),
      .out_valid (cur_chain_valid[0]),
      .out_ready (cur_chain_ready[0]),
      .out_data  (cur_chain_data[0]),
      .count     (cur_fifo_count)
    );

    // The last stage takes the slice's ready, which leaves the slice late in
    // the cycle, so it keeps that ready off its clock gates.
    for (genvar stage = 0; stage < CUR_COUNT; stage++) begin : g_cur_stage
      tau_skid #(
        .WIDTH      (WIDTH),
        .LATE_READY (stage == CUR_COUNT - 1)
      ) u_cur_stage (
        .clk       (clk),
        .rst_n     (cur_rst_n),
        .test_se   (test_se),
        .in_valid  (cur_chain_valid[stage]),
        .in_ready  (cur_chain_ready[stage]),
        .in_data   (cur_chain_data[stage]),
        .out_valid (cur_chain_valid[stage + 1]),
        .out_ready (cur_chain_ready[stage + 1]),
        .out_data  (cur_chain_data[stage + 1])
      );
    end

    assign slice_cur_valid[lane]          = cur_chain_valid[CUR_COUNT];
    assign cur_chain_ready[CUR_COUNT]     = slice_cur_ready[lane];
    assign slice_cur_last[lane]           = cur_chain_data[CUR_COUNT][64];
    assign slice_cur_data[64*lane +: 64]  = cur_chain_data[CUR_COUNT][63:0];

    // ------------------------------------------------------------------------
    // Map lane, slice to port
    // ------------------------------------------------------------------------
    logic [MAP_COUNT:0]              map_chain_valid;
    logic [MAP_COUNT:0]              map_chain_ready;
    logic [MAP_COUNT:0][WIDTH-1:0]   map_chain_data;
    logic                            map_port_valid;
    logic [WIDTH-1:0]                map_out_data;
    logic                            map_rst_sync_n;
    logic                            map_rst_n;

    assign map_chain_valid[0]    = slice_map_valid[lane];
    assign slice_map_ready[lane] = map_chain_ready[0];
    assign map_chain_data[0]     = {slice_map_last[lane], slice_map_data[64*lane +: 64]};

    for (genvar stage = 0; stage < MAP_COUNT; stage++) begin : g_map_stage
      tau_skid #(.WIDTH(WIDTH)) u_map_stage (
        .clk       (clk),
        .rst_n     (map_rst_n),
        .test_se   (test_se),
        .in_valid  (map_chain_valid[stage]),
        .in_ready  (map_chain_ready[stage]),
        .in_data   (map_chain_data[stage]),
        .out_valid (map_chain_valid[stage + 1]),
        .out_ready (map_chain_ready[stage + 1]),
        .out_data  (map_chain_data[stage + 1])
      );
    end

    tau_map_port #(.WIDTH(WIDTH)) u_map_port (
      .clk       (clk),
      .rst_n     (map_rst_n),
      .test_se   (test_se),
      .in_valid  (map_chain_valid[MAP_COUNT]),
      .in_ready  (map_chain_ready[MAP_COUNT]),
      .in_data   (map_chain_data[MAP_COUNT]),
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
