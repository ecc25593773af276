// ----------------------------------------------------------------------------
// tau_slice.sv  One key-range slice: sort, merge and transform
// ----------------------------------------------------------------------------
module tau_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cur_valid,
  output logic        cur_ready,
  input  logic        cur_last,
  input  logic [63:0] cur_data,

  output logic        map_valid,
  input  logic        map_ready,
  output logic        map_last,
  output logic [63:0] map_data,

  output logic        xb_tx_valid,
  output logic [63:0] xb_tx_data,
  input  logic        xb_tx_credit,

  input  logic        xb_rx_valid,
  input  logic [63:0] xb_rx_data,
  output logic        xb_rx_credit,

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

  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  input  logic        mbist_start,
  input  logic        mbist_buffer,
  input  logic        mbist_abort,
  input  logic        mbist_clear,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic [15:0] mbist_fail,

  input  logic        test_se,
  input  logic [1:0]  test_si,
  output logic [1:0]  test_so
);

  // ---------------------------------------------------------------------------
  // Reset pipeline
  // ---------------------------------------------------------------------------
  logic [1:0] reset_pipe;
  logic       reset_n;

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], rst_n};
  end

  assign reset_n = reset_pipe[1];

  // ---------------------------------------------------------------------------
  // Scan placeholders
  // ---------------------------------------------------------------------------
  // The flow stitches the chains, so the RTL leaves the inputs open.
  logic unused_scan;

  assign unused_scan = ^test_si;
  assign test_so     = 2'b00;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic [143:0] rotation;
  logic [59:0]  translation;
  logic [4:0]   age_limit;
  logic [2:0]   slice_number;
  logic [209:0] boundary;
  logic [6:0]   boundary_enable;

  tau_slice_cfg u_cfg (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_se         (test_se),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .rotation        (rotation),
    .translation     (translation),
    .age_limit       (age_limit),
    .slice_number    (slice_number),
    .boundary        (boundary),
    .boundary_enable (boundary_enable)
  );

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------
  logic          read_buffer;
  logic          read_enable;
  logic [10:0]   read_address;
  logic          read_busy;
  logic          read_valid;
  logic [63:0]   read_data;

  logic          write_valid;
  logic [10:0]   write_address;
  logic [63:0]   write_entry;

  logic          ram_buffer;
  logic          ram_enable;
  logic          ram_write;
  logic [7:0]    ram_address;
  logic          ram_data;
  logic [1023:0] ram_read_data;

  logic          transform_valid;
  logic          transform_out_valid;
  logic          transform_out_drop;
  logic [63:0]   transform_out_entry;

  logic          send_issue;
  logic          send_discard;
  logic          send_push;
  logic          send_space;
  logic          send_idle;
  logic          rx_valid;
  logic [63:0]   rx_data;

  logic          radix_clear_counts;
  logic          radix_sequential_start;
  logic          radix_scatter_mode;
  logic [2:0]    radix_scatter_digit;
  logic          radix_count_enable;
  logic [2:0]    radix_count_digit;
  logic          radix_prefix_start;
  logic          radix_prefix_busy;
  logic          radix_busy;
  logic          radix_in_valid;
  logic [63:0]   radix_in_entry;

  logic          merge_run_valid;
  logic          merge_run_ready;
  logic          merge_run_end;
  logic [63:0]   merge_run_entry;
  logic          merge_cur_valid;
  logic          merge_cur_ready;
  logic          merge_cur_end;
  logic [63:0]   merge_cur_entry;
  logic          merge_out_valid;
  logic          merge_out_ready;
  logic          merge_out_end;
  logic [63:0]   merge_out_entry;
  logic          merge_aged_drop;
  logic          merge_busy;

  logic          lane_in_enable;
  logic          lane_in_frame_start;
  logic          lane_in_accepted;
  logic          lane_in_dropped;

  logic          lane_out_valid;
  logic          lane_out_ready;
  logic          lane_out_end;
  logic [63:0]   lane_out_entry;
  logic          lane_out_end_sent;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  tau_slice_ctrl u_ctrl (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .test_se                (test_se),
    .ctl_start              (ctl_start),
    .ctl_release            (ctl_release),
    .ctl_sent               (ctl_sent),
    .ctl_rx_idle            (ctl_rx_idle),
    .ctl_done               (ctl_done),
    .ctl_stat_sel           (ctl_stat_sel),
    .ctl_stat_data          (ctl_stat_data),
    .ctl_flag_overflow      (ctl_flag_overflow),
    .ctl_flag_order         (ctl_flag_order),
    .ctl_flag_merge         (ctl_flag_merge),
    .mbist_clear            (mbist_clear),
    .read_buffer            (read_buffer),
    .read_enable            (read_enable),
    .read_address           (read_address),
    .read_busy              (read_busy),
    .read_valid             (read_valid),
    .read_data              (read_data),
    .transform_valid        (transform_valid),
    .transform_out_valid    (transform_out_valid),
    .transform_out_drop     (transform_out_drop),
    .send_issue             (send_issue),
    .send_discard           (send_discard),
    .send_push              (send_push),
    .send_space             (send_space),
    .send_idle              (send_idle),
    .xb_rx_valid            (xb_rx_valid),
    .rx_valid               (rx_valid),
    .rx_data                (rx_data),
    .radix_clear_counts     (radix_clear_counts),
    .radix_sequential_start (radix_sequential_start),
    .radix_scatter_mode     (radix_scatter_mode),
    .radix_scatter_digit    (radix_scatter_digit),
    .radix_count_enable     (radix_count_enable),
    .radix_count_digit      (radix_count_digit),
    .radix_prefix_start     (radix_prefix_start),
    .radix_prefix_busy      (radix_prefix_busy),
    .radix_busy             (radix_busy),
    .radix_in_valid         (radix_in_valid),
    .radix_in_entry         (radix_in_entry),
    .merge_run_valid        (merge_run_valid),
    .merge_run_ready        (merge_run_ready),
    .merge_run_end          (merge_run_end),
    .merge_run_entry        (merge_run_entry),
    .merge_out_valid        (merge_out_valid),
    .merge_out_ready        (merge_out_ready),
    .merge_out_end          (merge_out_end),
    .merge_out_entry        (merge_out_entry),
    .merge_aged_drop        (merge_aged_drop),
    .lane_in_enable         (lane_in_enable),
    .lane_in_frame_start    (lane_in_frame_start),
    .lane_in_accepted       (lane_in_accepted),
    .lane_in_dropped        (lane_in_dropped),
    .lane_out_valid         (lane_out_valid),
    .lane_out_ready         (lane_out_ready),
    .lane_out_end           (lane_out_end),
    .lane_out_entry         (lane_out_entry),
    .lane_out_end_sent      (lane_out_end_sent)
  );

  // ---------------------------------------------------------------------------
  // Run buffers and memory BIST
  // ---------------------------------------------------------------------------
  tau_run_buffers u_run_buffers (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_se         (test_se),
    .read_buffer     (read_buffer),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_busy       (read_busy),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .write_enable    (write_valid),
    .write_address   (write_address),
    .write_data      (write_entry),
    .mbist_busy      (mbist_busy),
    .mbist_buffer    (ram_buffer),
    .mbist_enable    (ram_enable),
    .mbist_write     (ram_write),
    .mbist_address   (ram_address),
    .mbist_data      (ram_data),
    .mbist_read_data (ram_read_data)
  );

  tau_mbist_engine u_mbist (
    .clk           (clk),
    .rst_n         (reset_n),
    .mbist_start   (mbist_start),
    .mbist_buffer  (mbist_buffer),
    .mbist_abort   (mbist_abort),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .ram_buffer    (ram_buffer),
    .ram_enable    (ram_enable),
    .ram_write     (ram_write),
    .ram_address   (ram_address),
    .ram_data      (ram_data),
    .ram_read_data (ram_read_data)
  );

  // ---------------------------------------------------------------------------
  // Distribute: transform and crossbar port
  // ---------------------------------------------------------------------------
  tau_transform u_transform (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_se     (test_se),
    .rotation    (rotation),
    .translation (translation),
    .in_valid    (transform_valid),
    .in_entry    (read_data),
    .out_valid   (transform_out_valid),
    .out_drop    (transform_out_drop),
    .out_entry   (transform_out_entry)
  );

  tau_xb_port u_xb_port (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_se      (test_se),
    .issue        (send_issue),
    .discard      (send_discard),
    .push         (send_push),
    .push_data    (transform_out_entry),
    .space        (send_space),
    .send_idle    (send_idle),
    .xb_tx_valid  (xb_tx_valid),
    .xb_tx_data   (xb_tx_data),
    .xb_tx_credit (xb_tx_credit),
    .xb_rx_valid  (xb_rx_valid),
    .xb_rx_data   (xb_rx_data),
    .xb_rx_credit (xb_rx_credit),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data)
  );

  // ---------------------------------------------------------------------------
  // Radix sort
  // ---------------------------------------------------------------------------
  tau_radix u_radix (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_se          (test_se),
    .clear_counts     (radix_clear_counts),
    .sequential_start (radix_sequential_start),
    .scatter_mode     (radix_scatter_mode),
    .scatter_digit    (radix_scatter_digit),
    .count_enable     (radix_count_enable),
    .count_digit      (radix_count_digit),
    .prefix_start     (radix_prefix_start),
    .prefix_busy      (radix_prefix_busy),
    .in_valid         (radix_in_valid),
    .in_entry         (radix_in_entry),
    .busy             (radix_busy),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_entry      (write_entry)
  );

  // ---------------------------------------------------------------------------
  // Merge and lanes
  // ---------------------------------------------------------------------------
  tau_lane_in u_lane_in (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_se         (test_se),
    .enable          (lane_in_enable),
    .frame_start     (lane_in_frame_start),
    .slice_number    (slice_number),
    .boundary        (boundary),
    .boundary_enable (boundary_enable),
    .cur_valid       (cur_valid),
    .cur_ready       (cur_ready),
    .cur_last        (cur_last),
    .cur_data        (cur_data),
    .out_valid       (merge_cur_valid),
    .out_ready       (merge_cur_ready),
    .out_end         (merge_cur_end),
    .out_entry       (merge_cur_entry),
    .accepted        (lane_in_accepted),
    .dropped         (lane_in_dropped)
  );

  tau_merge u_merge (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_se   (test_se),
    .age_limit (age_limit),
    .run_valid (merge_run_valid),
    .run_ready (merge_run_ready),
    .run_end   (merge_run_end),
    .run_entry (merge_run_entry),
    .cur_valid (merge_cur_valid),
    .cur_ready (merge_cur_ready),
    .cur_end   (merge_cur_end),
    .cur_entry (merge_cur_entry),
    .out_valid (merge_out_valid),
    .out_ready (merge_out_ready),
    .out_end   (merge_out_end),
    .out_entry (merge_out_entry),
    .aged_drop (merge_aged_drop),
    .busy      (merge_busy)
  );

  tau_lane_out u_lane_out (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_se   (test_se),
    .in_valid  (lane_out_valid),
    .in_ready  (lane_out_ready),
    .in_end    (lane_out_end),
    .in_entry  (lane_out_entry),
    .map_valid (map_valid),
    .map_ready (map_ready),
    .map_last  (map_last),
    .map_data  (map_data),
    .end_sent  (lane_out_end_sent)
  );

endmodule
