// ----------------------------------------------------------------------------
// tau_slice_ctrl.sv  Slice phase sequencer, read issue and counts
// ----------------------------------------------------------------------------
module tau_slice_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic        ctl_start,
  input  logic        ctl_release,
  output logic        ctl_sent,
  output logic        ctl_rx_idle,
  output logic        ctl_done,
  input  logic [3:0]  ctl_stat_sel,
  output logic [15:0] ctl_stat_data,
  output logic        ctl_flag_overflow,
  output logic        ctl_flag_order,
  output logic        ctl_flag_merge,
  input  logic        mbist_clear,

  output logic        read_buffer,
  output logic        read_enable,
  output logic [10:0] read_address,
  input  logic        read_busy,
  input  logic        read_valid,
  input  logic [63:0] read_data,

  output logic        transform_valid,
  input  logic        transform_out_valid,
  input  logic        transform_out_drop,

  output logic        send_issue,
  output logic        send_discard,
  output logic        send_push,
  input  logic        send_space,
  input  logic        send_idle,
  input  logic        xb_rx_valid,
  input  logic        rx_valid,
  input  logic [63:0] rx_data,

  output logic        radix_clear_counts,
  output logic        radix_sequential_start,
  output logic        radix_scatter_mode,
  output logic [2:0]  radix_scatter_digit,
  output logic        radix_count_enable,
  output logic [2:0]  radix_count_digit,
  output logic        radix_prefix_start,
  input  logic        radix_prefix_busy,
  input  logic        radix_busy,
  output logic        radix_in_valid,
  output logic [63:0] radix_in_entry,

  output logic        merge_run_valid,
  input  logic        merge_run_ready,
  output logic        merge_run_end,
  output logic [63:0] merge_run_entry,
  input  logic        merge_out_valid,
  output logic        merge_out_ready,
  input  logic        merge_out_end,
  input  logic [63:0] merge_out_entry,
  input  logic        merge_aged_drop,

  output logic        lane_in_enable,
  output logic        lane_in_frame_start,
  input  logic        lane_in_accepted,
  input  logic        lane_in_dropped,

  output logic        lane_out_valid,
  input  logic        lane_out_ready,
  output logic        lane_out_end,
  output logic [63:0] lane_out_entry,
  input  logic        lane_out_end_sent
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_DISTRIBUTE,
    PHASE_PREFIX,
    PHASE_SCATTER,
    PHASE_MERGE
  } phase_t;

  localparam int RUN_QUEUE_DEPTH = 6;

  phase_t      phase;
  logic [2:0]  pass;
  logic        role;
  logic [11:0] map_count;
  logic        frame_start;

  assign frame_start         = ctl_start && (phase == PHASE_IDLE);
  assign lane_in_frame_start = frame_start;

  // ---------------------------------------------------------------------------
  // Frame counts
  // ---------------------------------------------------------------------------
  localparam int STAT_READ       = 1;
  localparam int STAT_VOLUME     = 2;
  localparam int STAT_RECEIVED   = 3;
  localparam int STAT_RX_DROP    = 4;
  localparam int STAT_CURRENT    = 5;
  localparam int STAT_ORDER      = 6;
  localparam int STAT_AGED       = 7;
  localparam int STAT_MERGE_DROP = 8;
  localparam int STAT_OUTPUT     = 9;

  logic [9:0][15:0] stat;
  logic [9:0]  stat_increment;

  for (genvar index = 1; index < 10; index++) begin : g_stat
    logic stat_clock;

    tau_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || frame_start || stat_increment[index]),
      .test_en   (test_se),
      .gated_clk (stat_clock)
    );

    logic [15:0] value;

    always_ff @(posedge stat_clock) begin
      if (!rst_n || frame_start) begin
        value <= 16'd0;
      end else if (value != 16'hffff) begin
        value <= value + 16'd1;
      end
    end

    assign stat[index] = value;
  end

  assign stat[0] = {4'd0, map_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_stat_data <= 16'd0;
    end else begin
      ctl_stat_data <= (ctl_stat_sel < 4'd10) ? stat[ctl_stat_sel] : 16'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Distribute: strided read of the stored map
  // ---------------------------------------------------------------------------
  logic [8:0]  stride;
  logic [2:0]  stride_row;
  logic [8:0]  stride_column;
  logic [11:0] strided_address;
  logic        positions_done;
  logic        distribute_active;
  logic        address_valid;
  logic        distribute_issue;
  logic        distribute_advance;

  assign distribute_active  = (phase == PHASE_DISTRIBUTE) && !positions_done;
  assign address_valid      = strided_address < map_count;
  assign distribute_issue   = distribute_active && address_valid && send_space;
  assign distribute_advance = distribute_active && (!address_valid || send_space);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stride          <= 9'd0;
      stride_row      <= 3'd0;
      stride_column   <= 9'd0;
      strided_address <= 12'd0;
      positions_done  <= 1'b1;
    end else if (frame_start) begin
      stride          <= 9'((map_count + 12'd7) >> 3);
      stride_row      <= 3'd0;
      stride_column   <= 9'd0;
      strided_address <= 12'd0;
      positions_done  <= (map_count == 12'd0);
    end else if (distribute_advance) begin
      if (stride_row == 3'd7) begin
        stride_row      <= 3'd0;
        stride_column   <= stride_column + 9'd1;
        strided_address <= 12'(stride_column + 9'd1);
        positions_done  <= (stride_column + 9'd1 == stride);
      end else begin
        stride_row      <= stride_row + 3'd1;
        strided_address <= strided_address + 12'(stride);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sort and merge: sequential reads
  // ---------------------------------------------------------------------------
  logic [11:0] read_index;
  logic [11:0] sort_count;
  logic        reads_left;
  logic        scatter_issue;
  logic        run_issue;
  logic [2:0]  run_reserved;

  assign sort_count    = stat[STAT_RECEIVED][11:0];
  assign reads_left    = (read_index != sort_count);
  assign scatter_issue = (phase == PHASE_SCATTER) && reads_left;
  assign run_issue     = (phase == PHASE_MERGE) && reads_left && (run_reserved < 3'(RUN_QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_address <= 11'd0;
    end else begin
      read_enable  <= distribute_issue || scatter_issue || run_issue;
      read_address <= (phase == PHASE_DISTRIBUTE) ? strided_address[10:0] : read_index[10:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Transform and send queue
  // ---------------------------------------------------------------------------
  assign transform_valid = read_valid && (phase == PHASE_DISTRIBUTE);
  assign send_issue      = distribute_issue;
  assign send_push       = transform_out_valid && !transform_out_drop;
  assign send_discard    = transform_out_valid && transform_out_drop;

  // ---------------------------------------------------------------------------
  // Run queue in front of the merge
  // ---------------------------------------------------------------------------
  logic [RUN_QUEUE_DEPTH-1:0][63:0] run_data;
  logic [2:0]  run_write_pointer;
  logic [2:0]  run_read_pointer;
  logic [2:0]  run_count;
  logic        run_push;
  logic        run_pop;
  logic        run_end_taken;

  assign run_push        = read_valid && (phase == PHASE_MERGE);
  assign merge_run_end   = (run_count == 3'd0);
  assign merge_run_valid = (run_count != 3'd0)
                        || ((phase == PHASE_MERGE) && !reads_left && (run_reserved == 3'd0) && !run_end_taken);
  always_comb begin
    merge_run_entry = '0;
    for (int slot = 0; slot < RUN_QUEUE_DEPTH; slot++) begin
      if (run_read_pointer == 3'(slot)) begin
        merge_run_entry = run_data[slot];
      end
    end
  end
  assign run_pop         = merge_run_valid && merge_run_ready && !merge_run_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_write_pointer <= 3'd0;
      run_read_pointer  <= 3'd0;
      run_count         <= 3'd0;
      run_reserved      <= 3'd0;
      run_end_taken     <= 1'b0;
    end else begin
      if (run_push) begin
        run_write_pointer <= (run_write_pointer == 3'(RUN_QUEUE_DEPTH - 1)) ? 3'd0 : run_write_pointer + 3'd1;
      end
      if (run_pop) begin
        run_read_pointer <= (run_read_pointer == 3'(RUN_QUEUE_DEPTH - 1)) ? 3'd0 : run_read_pointer + 3'd1;
      end
      run_count    <= run_count + 3'(run_push) - 3'(run_pop);
      run_reserved <= run_reserved + 3'(run_issue) - 3'(run_pop);
      if (phase != PHASE_MERGE) begin
        run_end_taken <= 1'b0;
      end else if (merge_run_valid && merge_run_ready && merge_run_end) begin
        run_end_taken <= 1'b1;
      end
    end
  end

  for (genvar slot = 0; slot < RUN_QUEUE_DEPTH; slot++) begin : g_run_slot
    logic slot_clock;

    tau_clock_gate u_gate (
      .clk       (clk),
      .enable    (run_push && (run_write_pointer == 3'(slot))),
      .test_en   (test_se),
      .gated_clk (slot_clock)
    );

    logic [63:0] slot_data;

    always_ff @(posedge slot_clock) begin
      slot_data <= read_data;
    end

    assign run_data[slot] = slot_data;
  end

  // ---------------------------------------------------------------------------
  // Merge output to the map lane and the run buffer
  // ---------------------------------------------------------------------------
  logic merge_fire;
  logic output_keep;
  logic receive_keep;

  assign merge_out_ready = lane_out_ready;
  assign merge_fire      = merge_out_valid && merge_out_ready;
  assign output_keep     = !stat[STAT_OUTPUT][11];
  assign lane_out_valid  = merge_out_valid && (merge_out_end || output_keep);
  assign lane_out_end    = merge_out_end;
  assign lane_out_entry  = merge_out_entry;
  assign receive_keep    = !stat[STAT_RECEIVED][11];

  // ---------------------------------------------------------------------------
  // Radix input and digits
  // ---------------------------------------------------------------------------
  always_comb begin
    case (phase)
      PHASE_DISTRIBUTE: begin
        radix_in_valid = rx_valid && receive_keep;
        radix_in_entry = rx_data;
      end
      PHASE_SCATTER: begin
        radix_in_valid = read_valid;
        radix_in_entry = read_data;
      end
      PHASE_MERGE: begin
        radix_in_valid = merge_fire && !merge_out_end && output_keep;
        radix_in_entry = merge_out_entry;
      end
      default: begin
        radix_in_valid = 1'b0;
        radix_in_entry = rx_data;
      end
    endcase
  end

  assign radix_scatter_mode  = (phase == PHASE_SCATTER);
  assign radix_scatter_digit = pass - 3'd1;
  assign radix_count_enable  = (phase == PHASE_DISTRIBUTE) || ((phase == PHASE_SCATTER) && (pass != 3'd5));
  assign radix_count_digit   = (phase == PHASE_SCATTER) ? pass : 3'd0;
  assign radix_clear_counts  = frame_start;

  // ---------------------------------------------------------------------------
  // Count events
  // ---------------------------------------------------------------------------
  always_comb begin
    stat_increment                  = '0;
    stat_increment[0]               = 1'b0;
    stat_increment[STAT_READ]       = distribute_issue;
    stat_increment[STAT_VOLUME]     = send_discard;
    stat_increment[STAT_RECEIVED]   = rx_valid && (phase == PHASE_DISTRIBUTE) && receive_keep;
    stat_increment[STAT_RX_DROP]    = rx_valid && (phase == PHASE_DISTRIBUTE) && !receive_keep;
    stat_increment[STAT_CURRENT]    = lane_in_accepted;
    stat_increment[STAT_ORDER]      = lane_in_dropped;
    stat_increment[STAT_AGED]       = merge_aged_drop;
    stat_increment[STAT_MERGE_DROP] = merge_fire && !merge_out_end && !output_keep;
    stat_increment[STAT_OUTPUT]     = merge_fire && !merge_out_end && output_keep;
  end

  // ---------------------------------------------------------------------------
  // Phase sequencer
  // ---------------------------------------------------------------------------
  logic scatter_drained;
  logic merge_finished;

  assign scatter_drained = !reads_left && !read_enable && !read_busy && !radix_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase                  <= PHASE_IDLE;
      pass                   <= 3'd1;
      role                   <= 1'b0;
      read_buffer            <= 1'b0;
      read_index             <= 12'd0;
      map_count              <= 12'd0;
      merge_finished         <= 1'b0;
      ctl_done               <= 1'b0;
      radix_prefix_start     <= 1'b0;
      radix_sequential_start <= 1'b0;
    end else begin
      radix_prefix_start     <= 1'b0;
      radix_sequential_start <= 1'b0;

      if (scatter_issue || run_issue) begin
        read_index <= read_index + 12'd1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (ctl_start) begin
            phase                  <= PHASE_DISTRIBUTE;
            read_buffer            <= role;
            ctl_done               <= 1'b0;
            radix_sequential_start <= 1'b1;
          end
        end

        PHASE_DISTRIBUTE: begin
          if (ctl_release) begin
            phase              <= PHASE_PREFIX;
            pass               <= 3'd1;
            read_buffer        <= !role;
            radix_prefix_start <= 1'b1;
          end
        end

        PHASE_PREFIX: begin
          if (!radix_prefix_busy) begin
            phase      <= PHASE_SCATTER;
            read_index <= 12'd0;
          end
        end

        PHASE_SCATTER: begin
          if (scatter_drained) begin
            read_index <= 12'd0;
            if (pass == 3'd5) begin
              phase                  <= PHASE_MERGE;
              read_buffer            <= role;
              merge_finished         <= 1'b0;
              radix_sequential_start <= 1'b1;
            end else begin
              phase              <= PHASE_PREFIX;
              pass               <= pass + 3'd1;
              read_buffer        <= role ^ !pass[0];
              radix_prefix_start <= 1'b1;
            end
          end
        end

        PHASE_MERGE: begin
          if (lane_out_end_sent) begin
            merge_finished <= 1'b1;
          end
          if (merge_finished && !radix_busy) begin
            phase     <= PHASE_IDLE;
            role      <= !role;
            map_count <= stat[STAT_OUTPUT][11:0];
            ctl_done  <= 1'b1;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase

      if (mbist_clear) begin
        map_count <= 12'd0;
      end
    end
  end

  assign lane_in_enable = (phase == PHASE_MERGE);

  // ---------------------------------------------------------------------------
  // Barrier status and flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_sent          <= 1'b0;
      ctl_rx_idle       <= 1'b0;
      ctl_flag_overflow <= 1'b0;
      ctl_flag_order    <= 1'b0;
      ctl_flag_merge    <= 1'b0;
    end else begin
      ctl_sent    <= (phase == PHASE_DISTRIBUTE) && positions_done && send_idle;
      ctl_rx_idle <= !xb_rx_valid && !rx_valid && !radix_in_valid && !radix_busy;
      if (frame_start) begin
        ctl_flag_overflow <= 1'b0;
        ctl_flag_order    <= 1'b0;
        ctl_flag_merge    <= 1'b0;
      end else begin
        ctl_flag_overflow <= ctl_flag_overflow || stat_increment[STAT_RX_DROP];
        ctl_flag_order    <= ctl_flag_order || stat_increment[STAT_ORDER];
        ctl_flag_merge    <= ctl_flag_merge || stat_increment[STAT_MERGE_DROP];
      end
    end
  end

endmodule
