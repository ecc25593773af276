// ----------------------------------------------------------------------------
// tau_slice_scan_tb.sv  Scan flush and capture of the slice netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tau_slice_scan_tb;

  localparam real TEST_PERIOD_NS = 10.0;

  // Functional inputs, held at 0 in the flush and random in capture
  typedef struct packed {
    logic        rst_n;
    logic        cur_valid;
    logic        cur_last;
    logic [63:0] cur_data;
    logic        map_ready;
    logic        xb_tx_credit;
    logic        xb_rx_valid;
    logic [63:0] xb_rx_data;
    logic        ctl_start;
    logic        ctl_release;
    logic [3:0]  ctl_stat_sel;
    logic        cfg_valid;
    logic [4:0]  cfg_addr;
    logic [31:0] cfg_data;
    logic        mbist_start;
    logic        mbist_buffer;
    logic        mbist_abort;
    logic        mbist_clear;
  } slice_inputs_t;

  logic          test_clk = 1'b0;
  logic          test_se;
  logic [1:0]    test_si;
  logic [1:0]    test_so;
  slice_inputs_t stimulus;
  logic          done;
  logic          failed;

  // Outputs left open
  logic        cur_ready;
  logic        map_valid;
  logic        map_last;
  logic [63:0] map_data;
  logic        xb_tx_valid;
  logic [63:0] xb_tx_data;
  logic        xb_rx_credit;
  logic        ctl_sent;
  logic        ctl_rx_idle;
  logic        ctl_done;
  logic [15:0] ctl_stat_data;
  logic        ctl_flag_overflow;
  logic        ctl_flag_order;
  logic        ctl_flag_merge;
  logic        mbist_busy;
  logic        mbist_done;
  logic [15:0] mbist_fail;

  always #(TEST_PERIOD_NS / 2) test_clk = ~test_clk;

  // Shift mode: the top's clock mux hands the slice test_clk
  tau_slice dut (
    .clk               (test_clk),
    .rst_n             (stimulus.rst_n),
    .cur_valid         (stimulus.cur_valid),
    .cur_ready         (cur_ready),
    .cur_last          (stimulus.cur_last),
    .cur_data          (stimulus.cur_data),
    .map_valid         (map_valid),
    .map_ready         (stimulus.map_ready),
    .map_last          (map_last),
    .map_data          (map_data),
    .xb_tx_valid       (xb_tx_valid),
    .xb_tx_data        (xb_tx_data),
    .xb_tx_credit      (stimulus.xb_tx_credit),
    .xb_rx_valid       (stimulus.xb_rx_valid),
    .xb_rx_data        (stimulus.xb_rx_data),
    .xb_rx_credit      (xb_rx_credit),
    .ctl_start         (stimulus.ctl_start),
    .ctl_release       (stimulus.ctl_release),
    .ctl_sent          (ctl_sent),
    .ctl_rx_idle       (ctl_rx_idle),
    .ctl_done          (ctl_done),
    .ctl_stat_sel      (stimulus.ctl_stat_sel),
    .ctl_stat_data     (ctl_stat_data),
    .ctl_flag_overflow (ctl_flag_overflow),
    .ctl_flag_order    (ctl_flag_order),
    .ctl_flag_merge    (ctl_flag_merge),
    .cfg_valid         (stimulus.cfg_valid),
    .cfg_addr          (stimulus.cfg_addr),
    .cfg_data          (stimulus.cfg_data),
    .mbist_start       (stimulus.mbist_start),
    .mbist_buffer      (stimulus.mbist_buffer),
    .mbist_abort       (stimulus.mbist_abort),
    .mbist_clear       (stimulus.mbist_clear),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .test_se           (test_se),
    .test_si           (test_si),
    .test_so           (test_so)
  );

`ifdef SCAN_CAPTURE
  tau_scan_capture #(
    .CHAINS     (2),
    .INPUT_BITS ($bits(slice_inputs_t))
  ) u_capture (
    .test_clk (test_clk),
    .test_se  (test_se),
    .test_si  (test_si),
    .test_so  (test_so),
    .inputs   (stimulus),
    .done     (done),
    .failed   (failed)
  );

  localparam string CHECK = "scan capture";
`else
  assign test_se = 1'b1;
  assign stimulus = '0;

  tau_scan_checker #(.CHAINS(2)) u_checker (
    .test_clk (test_clk),
    .test_si  (test_si),
    .test_so  (test_so),
    .done     (done),
    .failed   (failed)
  );

  localparam string CHECK = "scan flush";
`endif

  initial begin
    wait (done);
    if (failed) begin
      $error("GATE FAIL  tau_slice %s", CHECK);
    end else begin
      $display("GATE PASS  tau_slice %s", CHECK);
    end
    $finish;
  end

endmodule
