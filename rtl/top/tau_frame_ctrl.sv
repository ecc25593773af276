// ----------------------------------------------------------------------------
// tau_frame_ctrl.sv  Frame sequencing, start arbitration and barrier
// ----------------------------------------------------------------------------
module tau_frame_ctrl #(
  parameter int SLICES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_se,

  // Start and BIST requests
  input  logic                 start_request,
  input  logic                 mbist_command,
  input  logic                 mbist_busy,
  output logic                 mbist_grant,
  output logic                 mbist_refused,

  // Configuration from the register file
  input  logic [4:0]           age_limit,
  // Boundaries beyond SLICES - 1 read zero and are not copied.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [209:0]         boundary_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [143:0]         rotation,
  input  logic [59:0]          translation,
  output logic                 config_lock,

  // Configuration bus to the slices
  output logic                 cfg_valid,
  output logic [4:0]           cfg_addr,
  output logic [32*SLICES-1:0] cfg_data,

  // Working boundaries for the crossbar
  output logic [209:0]         boundary,

  // Slice control and status
  output logic                 ctl_start,
  output logic                 ctl_release,
  input  logic [SLICES-1:0]    ctl_sent,
  input  logic [SLICES-1:0]    ctl_rx_idle,
  input  logic [SLICES-1:0]    ctl_done,
  input  logic [SLICES-1:0]    ctl_flag_overflow,
  input  logic [SLICES-1:0]    ctl_flag_order,
  input  logic [SLICES-1:0]    ctl_flag_merge,
  input  logic                 xbar_empty,

  // Status to the register file
  output logic                 frame_busy,
  output logic [31:0]          frame_cycles,
  output logic [5:0]           flag_set
);

  localparam int          BOUNDARIES    = SLICES - 1;
  localparam logic [4:0]  ADDR_AGE      = 5'd12;
  localparam logic [4:0]  ADDR_NUMBER   = 5'd13;
  localparam logic [4:0]  ADDR_BOUNDARY = 5'd16;
  localparam logic [4:0]  ADDR_LAST_BOUNDARY = ADDR_BOUNDARY + 5'(BOUNDARIES - 1);
  localparam logic [4:0]  ADDR_COUNT    = 5'd23;
  localparam int          HOLDOFF       = 6;
  // 8 cycles exceed the 5 registers crossbar egress, slice receive, rx_idle, link, frame control
  localparam int          BARRIER       = 8;

  typedef enum logic [2:0] {
    IDLE,
    CONFIG,
    START,
    DISTRIBUTE,
    SORT_MERGE
  } state_t;

  state_t      state_q;
  logic        command_sync;
  logic        command_prev_q;
  logic        command_pulse;
  logic        bist_active;
  logic        start_accept;
  logic        start_refuse;
  logic        grant_q;
  logic        mbist_refused_q;
  logic        start_refused_q;
  logic [4:0]  next_addr_q;
  logic        cfg_valid_q;
  logic [4:0]  cfg_addr_q;
  logic [31:0] cfg_value_q;
  logic        number_cycle_q;
  logic [31:0] cfg_value;
  logic        ctl_start_q;
  logic        ctl_release_q;
  logic [2:0]  holdoff_q;
  logic [2:0]  barrier_q;
  logic        all_sent_q;
  logic        all_rx_idle_q;
  logic        xbar_empty_q;
  logic        all_done_q;
  logic        any_overflow_q;
  logic        any_order_q;
  logic        any_merge_q;
  logic        barrier_open;
  logic        frame_end;
  logic        frame_end_q;
  logic [2:0]  frame_flags_q;
  logic        count_clk;
  logic [31:0] count_q;
  logic        result_clk;
  logic [31:0] frame_cycles_q;
  logic        boundary_clk;

  // --------------------------------------------------------------------------
  // BIST command from the test access port
  // --------------------------------------------------------------------------
  tau_sync u_sync_mbist_cmd (
    .clk      (clk),
    .data_in  (mbist_command),
    .data_out (command_sync)
  );

  // The edge detector starts high, so a command level that is still present
  // when the core leaves reset is not taken as a new command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_prev_q <= 1'b1;
    end else begin
      command_prev_q <= command_sync;
    end
  end

  assign command_pulse = command_sync && !command_prev_q;

  // --------------------------------------------------------------------------
  // Start and BIST arbitration
  // --------------------------------------------------------------------------
  // A frame start wins over a BIST command in the same cycle.
  // The grant is counted as busy until the controller reports busy itself.
  assign bist_active  = mbist_busy || grant_q;
  assign start_accept = start_request && !frame_busy && !bist_active;
  assign start_refuse = start_request && !start_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q         <= 1'b0;
      mbist_refused_q <= 1'b0;
      start_refused_q <= 1'b0;
    end else begin
      grant_q         <= command_pulse && !frame_busy && !bist_active && !start_request;
      mbist_refused_q <= command_pulse && (frame_busy || bist_active || start_request);
      start_refused_q <= start_refuse;
    end
  end

  assign mbist_grant   = grant_q;
  assign mbist_refused = mbist_refused_q;

  // --------------------------------------------------------------------------
  // Frame sequence
  // --------------------------------------------------------------------------
  assign barrier_open = all_sent_q && all_rx_idle_q && xbar_empty_q;
  assign frame_end    = state_q == SORT_MERGE && all_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      next_addr_q   <= '0;
      ctl_start_q   <= 1'b0;
      ctl_release_q <= 1'b0;
      holdoff_q     <= '0;
      barrier_q     <= '0;
    end else begin
      ctl_start_q   <= 1'b0;
      ctl_release_q <= 1'b0;
      case (state_q)
        IDLE: begin
          next_addr_q <= '0;
          if (start_accept) begin
            state_q <= CONFIG;
          end
        end
        CONFIG: begin
          if (next_addr_q == ADDR_NUMBER) begin
            next_addr_q <= (BOUNDARIES > 0) ? ADDR_BOUNDARY : ADDR_COUNT;
          end else if (next_addr_q == ADDR_LAST_BOUNDARY) begin
            next_addr_q <= ADDR_COUNT;
          end else begin
            next_addr_q <= next_addr_q + 5'd1;
          end
          if (next_addr_q == ADDR_COUNT) begin
            state_q <= START;
          end
        end
        START: begin
          ctl_start_q <= 1'b1;
          holdoff_q   <= '0;
          barrier_q   <= '0;
          state_q     <= DISTRIBUTE;
        end
        DISTRIBUTE: begin
          // Status levels from the previous frame are ignored for a few
          // cycles after the start pulse, until every slice has taken it.
          if (holdoff_q != 3'(HOLDOFF)) begin
            holdoff_q <= holdoff_q + 3'd1;
          end else if (!barrier_open) begin
            barrier_q <= '0;
          end else if (barrier_q == 3'(BARRIER - 1)) begin
            ctl_release_q <= 1'b1;
            state_q       <= SORT_MERGE;
          end else begin
            barrier_q <= barrier_q + 3'd1;
          end
        end
        default: begin
          if (all_done_q) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign ctl_start   = ctl_start_q;
  assign ctl_release = ctl_release_q;
  assign frame_busy  = state_q != IDLE || frame_end_q;
  assign config_lock = state_q == CONFIG || start_request;

  // --------------------------------------------------------------------------
  // Slice status registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_sent_q     <= 1'b0;
      all_rx_idle_q  <= 1'b0;
      xbar_empty_q   <= 1'b0;
      all_done_q     <= 1'b0;
      any_overflow_q <= 1'b0;
      any_order_q    <= 1'b0;
      any_merge_q    <= 1'b0;
    end else begin
      all_sent_q     <= &ctl_sent;
      all_rx_idle_q  <= &ctl_rx_idle;
      xbar_empty_q   <= xbar_empty;
      all_done_q     <= &ctl_done;
      any_overflow_q <= |ctl_flag_overflow;
      any_order_q    <= |ctl_flag_order;
      any_merge_q    <= |ctl_flag_merge;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration broadcast
  // --------------------------------------------------------------------------
  always_comb begin
    cfg_value = '0;
    for (int index = 0; index < 9; index++) begin
      if (next_addr_q == 5'(index)) begin
        cfg_value = {16'd0, rotation[16*index +: 16]};
      end
    end
    for (int index = 0; index < 3; index++) begin
      if (next_addr_q == 5'(9 + index)) begin
        cfg_value = {12'd0, translation[20*index +: 20]};
      end
    end
    if (next_addr_q == ADDR_AGE) begin
      cfg_value = {27'd0, age_limit};
    end
    for (int index = 0; index < BOUNDARIES; index++) begin
      if (next_addr_q == ADDR_BOUNDARY + 5'(index)) begin
        cfg_value = {2'd0, boundary[30*index +: 30]};
      end
    end
    if (next_addr_q == ADDR_COUNT) begin
      cfg_value = 32'(BOUNDARIES);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q    <= 1'b0;
      cfg_addr_q     <= '0;
      cfg_value_q    <= '0;
      number_cycle_q <= 1'b0;
    end else begin
      cfg_valid_q    <= state_q == CONFIG;
      cfg_addr_q     <= next_addr_q;
      cfg_value_q    <= cfg_value;
      number_cycle_q <= next_addr_q == ADDR_NUMBER;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_addr  = cfg_addr_q;

  // Every slice is written its own number in the same cycle.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_cfg_data
    assign cfg_data[32*slice +: 32] = number_cycle_q ? 32'(slice) : cfg_value_q;
  end

  // --------------------------------------------------------------------------
  // Working boundaries
  // --------------------------------------------------------------------------
  tau_clock_gate u_boundary_gate (
    .clk       (clk),
    .enable    (start_accept || !rst_n),
    .test_en   (test_se),
    .gated_clk (boundary_clk)
  );

  for (genvar index = 0; index < 7; index++) begin : g_boundary
    if (index < BOUNDARIES) begin : g_present
      logic [29:0] value_q;

      always_ff @(posedge boundary_clk) begin
        if (!rst_n) begin
          value_q <= '0;
        end else begin
          value_q <= boundary_in[30*index +: 30];
        end
      end

      assign boundary[30*index +: 30] = value_q;
    end else begin : g_absent
      assign boundary[30*index +: 30] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Frame cycle count
  // --------------------------------------------------------------------------
  tau_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (frame_busy || start_accept || !rst_n),
    .test_en   (test_se),
    .gated_clk (count_clk)
  );

  // The count starts at 1 in the cycle after the start is accepted, so it
  // equals the frame length when the frame ends.
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (start_accept) begin
      count_q <= 32'd1;
    end else begin
      count_q <= count_q + 32'd1;
    end
  end

  tau_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (frame_end || !rst_n),
    .test_en   (test_se),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      frame_cycles_q <= '0;
    end else begin
      frame_cycles_q <= count_q;
    end
  end

  assign frame_cycles = frame_cycles_q;

  // --------------------------------------------------------------------------
  // Flags
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_end_q   <= 1'b0;
      frame_flags_q <= '0;
    end else begin
      frame_end_q   <= frame_end;
      frame_flags_q <= frame_end ? {any_merge_q, any_order_q, any_overflow_q} : 3'd0;
    end
  end

  assign flag_set = {mbist_refused_q, frame_flags_q, start_refused_q, frame_end_q};

endmodule
