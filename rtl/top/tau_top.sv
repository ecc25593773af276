// ----------------------------------------------------------------------------
// tau_top.sv  Windflower-TAU top level
// ----------------------------------------------------------------------------
module tau_top
  import tau_pkg::*;
#(
  parameter int SLICES = 8
) (
  // Core clock and lanes
  input  logic                           clk_core,
  input  logic                           rst_core_n,
  input  logic [SLICES-1:0]              cur_valid,
  output logic [SLICES-1:0]              cur_ready,
  input  logic [SLICES-1:0]              cur_last,
  input  logic [64*SLICES-1:0]           cur_data,
  output logic [SLICES-1:0]              map_valid,
  input  logic [SLICES-1:0]              map_ready,
  output logic [SLICES-1:0]              map_last,
  output logic [64*SLICES-1:0]           map_data,

  // Configuration port
  input  logic                           clk_bus,
  input  logic                           rst_bus_n,
  input  logic                           s_axi_awvalid,
  output logic                           s_axi_awready,
  input  logic [11:0]                    s_axi_awaddr,
  input  logic [2:0]                     s_axi_awprot,
  input  logic                           s_axi_wvalid,
  output logic                           s_axi_wready,
  input  logic [31:0]                    s_axi_wdata,
  input  logic [3:0]                     s_axi_wstrb,
  output logic                           s_axi_bvalid,
  input  logic                           s_axi_bready,
  output logic [1:0]                     s_axi_bresp,
  input  logic                           s_axi_arvalid,
  output logic                           s_axi_arready,
  input  logic [11:0]                    s_axi_araddr,
  input  logic [2:0]                     s_axi_arprot,
  output logic                           s_axi_rvalid,
  input  logic                           s_axi_rready,
  output logic [31:0]                    s_axi_rdata,
  output logic [1:0]                     s_axi_rresp,
  output logic                           irq,

  // Test
  input  logic                           test_clk,
  // The test reset clears the TAP and is also synchronized for the BIST
  // controller, which must abort even while the test clock is stopped.
  // verilator lint_off SYNCASYNCNET
  input  logic                           test_trst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                           test_tms,
  input  logic                           test_tdi,
  output logic                           test_tdo,
  input  logic                           test_mode,
  input  logic                           test_se,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2*SLICES+TOP_CHAINS-1:0] test_si,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2*SLICES+TOP_CHAINS-1:0] test_so
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic core_clk;
  logic bus_clk;

  tau_clock_mux u_clock_mux_core (
    .clk_in    (clk_core),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  tau_clock_mux u_clock_mux_bus (
    .clk_in    (clk_bus),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (bus_clk)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_sync_unused_n;
  logic core_rst_n;
  logic bus_rst_sync_n;
  logic bus_rst_n;

  tau_reset_sync u_reset_core (
    .clk        (core_clk),
    .rst_in_n   (rst_core_n),
    .rst_sync_n (core_rst_sync_unused_n),
    .rst_n      (core_rst_n)
  );

  tau_reset_sync u_reset_bus (
    .clk        (bus_clk),
    .rst_in_n   (rst_bus_n),
    .rst_sync_n (bus_rst_sync_n),
    .rst_n      (bus_rst_n)
  );

  // The AXI readies are gated by the core reset as seen on the bus clock, so
  // that the gate releases on a bus edge and the port budget holds.
  logic core_rst_bus_sync_n;
  logic core_rst_bus_unused_n;

  tau_reset_sync u_reset_core_bus (
    .clk        (bus_clk),
    .rst_in_n   (rst_core_n),
    .rst_sync_n (core_rst_bus_sync_n),
    .rst_n      (core_rst_bus_unused_n)
  );

  // --------------------------------------------------------------------------
  // Configuration port and registers
  // --------------------------------------------------------------------------
  logic                 bus_req;
  logic                 bus_write;
  logic [11:0]          bus_addr;
  logic [31:0]          bus_wdata;
  logic [3:0]           bus_wstrb;
  logic                 bus_ack;
  logic [31:0]          bus_rdata;
  logic                 bus_error;
  logic                 core_irq;
  logic                 config_lock;
  logic [4:0]           age_limit;
  logic [209:0]         register_boundary;
  logic [143:0]         rotation;
  logic [59:0]          translation;
  logic                 start_request;
  logic                 frame_busy;
  logic [31:0]          frame_cycles;
  logic [5:0]           flag_set;
  logic [3:0]           stat_sel;
  logic [16*SLICES-1:0] stat_data;
  logic                 mbist_busy;
  logic                 mbist_done;
  logic                 mbist_pass;
  logic                 mbist_refused_status;
  logic [16*SLICES-1:0] mbist_fail_map;

  tau_axil_slave u_axil (
    .clk             (bus_clk),
    .rst_n           (bus_rst_n),
    .rst_sync_n      (bus_rst_sync_n),
    .core_rst_sync_n (core_rst_bus_sync_n),
    .core_rst_n      (core_rst_n),
    .test_se         (test_se),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq_in          (core_irq),
    .irq             (irq),
    .req             (bus_req),
    .req_write       (bus_write),
    .req_addr        (bus_addr),
    .req_wdata       (bus_wdata),
    .req_wstrb       (bus_wstrb),
    .ack             (bus_ack),
    .ack_rdata       (bus_rdata),
    .ack_error       (bus_error)
  );

  tau_regs #(
    .SLICES (SLICES)
  ) u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_se       (test_se),
    .bus_req       (bus_req),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_wstrb     (bus_wstrb),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .bus_error     (bus_error),
    .config_lock   (config_lock),
    .age_limit     (age_limit),
    .boundary      (register_boundary),
    .rotation      (rotation),
    .translation   (translation),
    .start_request (start_request),
    .frame_busy    (frame_busy),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .frame_cycles  (frame_cycles),
    .flag_set      (flag_set),
    .stat_sel      (stat_sel),
    .stat_data     (stat_data),
    .irq           (core_irq)
  );

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------
  logic                 mbist_command;
  logic                 mbist_grant;
  logic                 mbist_refused;
  logic                 cfg_valid;
  logic [4:0]           cfg_addr;
  logic [32*SLICES-1:0] cfg_data;
  logic [209:0]         frame_boundary;
  logic                 ctl_start;
  logic                 ctl_release;
  logic [SLICES-1:0]    ctl_sent;
  logic [SLICES-1:0]    ctl_rx_idle;
  logic [SLICES-1:0]    ctl_done;
  logic [SLICES-1:0]    ctl_flag_overflow;
  logic [SLICES-1:0]    ctl_flag_order;
  logic [SLICES-1:0]    ctl_flag_merge;
  logic                 xbar_empty;

  tau_frame_ctrl #(
    .SLICES (SLICES)
  ) u_frame_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_se           (test_se),
    .start_request     (start_request),
    .mbist_command     (mbist_command),
    .mbist_busy        (mbist_busy),
    .mbist_grant       (mbist_grant),
    .mbist_refused     (mbist_refused),
    .age_limit         (age_limit),
    .boundary_in       (register_boundary),
    .rotation          (rotation),
    .translation       (translation),
    .config_lock       (config_lock),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .boundary          (frame_boundary),
    .ctl_start         (ctl_start),
    .ctl_release       (ctl_release),
    .ctl_sent          (ctl_sent),
    .ctl_rx_idle       (ctl_rx_idle),
    .ctl_done          (ctl_done),
    .ctl_flag_overflow (ctl_flag_overflow),
    .ctl_flag_order    (ctl_flag_order),
    .ctl_flag_merge    (ctl_flag_merge),
    .xbar_empty        (xbar_empty),
    .frame_busy        (frame_busy),
    .frame_cycles      (frame_cycles),
    .flag_set          (flag_set)
  );

  // --------------------------------------------------------------------------
  // Memory BIST and test access port
  // --------------------------------------------------------------------------
  logic                 mbist_start;
  logic                 mbist_buffer;
  logic                 mbist_abort;
  logic                 mbist_clear;
  logic [SLICES-1:0]    slice_mbist_busy;
  logic [SLICES-1:0]    slice_mbist_done;
  logic [16*SLICES-1:0] slice_mbist_fail;
  logic [SLICES-1:0]    slice_mbist_fail_any;

  tau_mbist_ctrl #(
    .SLICES (SLICES)
  ) u_mbist_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_se        (test_se),
    .test_trst_n    (test_trst_n),
    .grant          (mbist_grant),
    .refused        (mbist_refused),
    .mbist_start    (mbist_start),
    .mbist_buffer   (mbist_buffer),
    .mbist_abort    (mbist_abort),
    .mbist_clear    (mbist_clear),
    .slice_busy     (slice_mbist_busy),
    .slice_done     (slice_mbist_done),
    .slice_fail     (slice_mbist_fail),
    .slice_fail_any (slice_mbist_fail_any),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .pass           (mbist_pass),
    .refused_status (mbist_refused_status),
    .fail_map       (mbist_fail_map)
  );

  tau_tap #(
    .SLICES (SLICES)
  ) u_tap (
    .test_clk       (test_clk),
    .test_trst_n    (test_trst_n),
    .test_tms       (test_tms),
    .test_tdi       (test_tdi),
    .test_se        (test_se),
    .test_tdo       (test_tdo),
    .mbist_command  (mbist_command),
    .status_done    (mbist_done),
    .status_pass    (mbist_pass),
    .status_refused (mbist_refused_status),
    .status_fail    (mbist_fail_map)
  );

  // --------------------------------------------------------------------------
  // Lane pipelines
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]    slice_cur_valid;
  logic [SLICES-1:0]    slice_cur_ready;
  logic [SLICES-1:0]    slice_cur_last;
  logic [64*SLICES-1:0] slice_cur_data;
  logic [SLICES-1:0]    slice_map_valid;
  logic [SLICES-1:0]    slice_map_ready;
  logic [SLICES-1:0]    slice_map_last;
  logic [64*SLICES-1:0] slice_map_data;

  tau_lane_pipe #(
    .SLICES (SLICES)
  ) u_lane_pipe (
    .clk               (core_clk),
    .test_se           (test_se),
    .rst_core_async_n  (rst_core_n),
    .cur_valid         (cur_valid),
    .cur_ready         (cur_ready),
    .cur_last          (cur_last),
    .cur_data          (cur_data),
    .map_valid         (map_valid),
    .map_ready         (map_ready),
    .map_last          (map_last),
    .map_data          (map_data),
    .slice_cur_valid   (slice_cur_valid),
    .slice_cur_ready   (slice_cur_ready),
    .slice_cur_last    (slice_cur_last),
    .slice_cur_data    (slice_cur_data),
    .slice_map_valid   (slice_map_valid),
    .slice_map_ready   (slice_map_ready),
    .slice_map_last    (slice_map_last),
    .slice_map_data    (slice_map_data)
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]    xb_tx_valid;
  logic [64*SLICES-1:0] xb_tx_data;
  logic [SLICES-1:0]    xb_tx_credit;
  logic [SLICES-1:0]    xb_rx_valid;
  logic [64*SLICES-1:0] xb_rx_data;
  logic [SLICES-1:0]    xb_rx_credit;

  tau_xbar #(
    .SLICES (SLICES)
  ) u_xbar (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_se    (test_se),
    .boundary   (frame_boundary),
    .in_valid   (xb_tx_valid),
    .in_data    (xb_tx_data),
    .in_credit  (xb_tx_credit),
    .out_valid  (xb_rx_valid),
    .out_data   (xb_rx_data),
    .out_credit (xb_rx_credit),
    .empty      (xbar_empty)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic        link_cfg_valid;
    logic [4:0]  link_cfg_addr;
    logic [31:0] link_cfg_data;
    logic        link_ctl_start;
    logic        link_ctl_release;
    logic [3:0]  link_ctl_stat_sel;
    logic        link_mbist_start;
    logic        link_mbist_buffer;
    logic        link_mbist_abort;
    logic        link_mbist_clear;
    logic        link_ctl_sent;
    logic        link_ctl_rx_idle;
    logic        link_ctl_done;
    logic [15:0] link_ctl_stat_data;
    logic        link_ctl_flag_overflow;
    logic        link_ctl_flag_order;
    logic        link_ctl_flag_merge;
    logic        link_mbist_busy;
    logic        link_mbist_done;
    logic [15:0] link_mbist_fail;

    // Control and status pass one register placed beside the slice
    tau_slice_link u_link (
      .clk                     (core_clk),
      .rst_n                   (core_rst_n),
      .cfg_valid               (cfg_valid),
      .cfg_addr                (cfg_addr),
      .cfg_data                (cfg_data[32*slice +: 32]),
      .ctl_start               (ctl_start),
      .ctl_release             (ctl_release),
      .ctl_stat_sel            (stat_sel),
      .mbist_start             (mbist_start),
      .mbist_buffer            (mbist_buffer),
      .mbist_abort             (mbist_abort),
      .mbist_clear             (mbist_clear),
      .ctl_sent                (ctl_sent[slice]),
      .ctl_rx_idle             (ctl_rx_idle[slice]),
      .ctl_done                (ctl_done[slice]),
      .ctl_stat_data           (stat_data[16*slice +: 16]),
      .ctl_flag_overflow       (ctl_flag_overflow[slice]),
      .ctl_flag_order          (ctl_flag_order[slice]),
      .ctl_flag_merge          (ctl_flag_merge[slice]),
      .mbist_busy              (slice_mbist_busy[slice]),
      .mbist_done              (slice_mbist_done[slice]),
      .mbist_fail              (slice_mbist_fail[16*slice +: 16]),
      .mbist_fail_any          (slice_mbist_fail_any[slice]),
      .slice_cfg_valid         (link_cfg_valid),
      .slice_cfg_addr          (link_cfg_addr),
      .slice_cfg_data          (link_cfg_data),
      .slice_ctl_start         (link_ctl_start),
      .slice_ctl_release       (link_ctl_release),
      .slice_ctl_stat_sel      (link_ctl_stat_sel),
      .slice_mbist_start       (link_mbist_start),
      .slice_mbist_buffer      (link_mbist_buffer),
      .slice_mbist_abort       (link_mbist_abort),
      .slice_mbist_clear       (link_mbist_clear),
      .slice_ctl_sent          (link_ctl_sent),
      .slice_ctl_rx_idle       (link_ctl_rx_idle),
      .slice_ctl_done          (link_ctl_done),
      .slice_ctl_stat_data     (link_ctl_stat_data),
      .slice_ctl_flag_overflow (link_ctl_flag_overflow),
      .slice_ctl_flag_order    (link_ctl_flag_order),
      .slice_ctl_flag_merge    (link_ctl_flag_merge),
      .slice_mbist_busy        (link_mbist_busy),
      .slice_mbist_done        (link_mbist_done),
      .slice_mbist_fail        (link_mbist_fail)
    );

    tau_slice u_slice (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .cur_valid         (slice_cur_valid[slice]),
      .cur_ready         (slice_cur_ready[slice]),
      .cur_last          (slice_cur_last[slice]),
      .cur_data          (slice_cur_data[64*slice +: 64]),
      .map_valid         (slice_map_valid[slice]),
      .map_ready         (slice_map_ready[slice]),
      .map_last          (slice_map_last[slice]),
      .map_data          (slice_map_data[64*slice +: 64]),
      .xb_tx_valid       (xb_tx_valid[slice]),
      .xb_tx_data        (xb_tx_data[64*slice +: 64]),
      .xb_tx_credit      (xb_tx_credit[slice]),
      .xb_rx_valid       (xb_rx_valid[slice]),
      .xb_rx_data        (xb_rx_data[64*slice +: 64]),
      .xb_rx_credit      (xb_rx_credit[slice]),
      .ctl_start         (link_ctl_start),
      .ctl_release       (link_ctl_release),
      .ctl_sent          (link_ctl_sent),
      .ctl_rx_idle       (link_ctl_rx_idle),
      .ctl_done          (link_ctl_done),
      .ctl_stat_sel      (link_ctl_stat_sel),
      .ctl_stat_data     (link_ctl_stat_data),
      .ctl_flag_overflow (link_ctl_flag_overflow),
      .ctl_flag_order    (link_ctl_flag_order),
      .ctl_flag_merge    (link_ctl_flag_merge),
      .cfg_valid         (link_cfg_valid),
      .cfg_addr          (link_cfg_addr),
      .cfg_data          (link_cfg_data),
      .mbist_start       (link_mbist_start),
      .mbist_buffer      (link_mbist_buffer),
      .mbist_abort       (link_mbist_abort),
      .mbist_clear       (link_mbist_clear),
      .mbist_busy        (link_mbist_busy),
      .mbist_done        (link_mbist_done),
      .mbist_fail        (link_mbist_fail),
      .test_se           (test_se),
      .test_si           (test_si[2*slice +: 2]),
      .test_so           (test_so[2*slice +: 2])
    );
  end

  // --------------------------------------------------------------------------
  // Scan outputs of the top's own chains
  // --------------------------------------------------------------------------
  // The flow stitches the top's chains, so the RTL ties their outputs low.
  assign test_so[2*SLICES +: TOP_CHAINS] = '0;

endmodule
