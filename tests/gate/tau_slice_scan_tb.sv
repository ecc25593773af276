// ----------------------------------------------------------------------------
// tau_slice_scan_tb.sv  Scan flush of the laid-out slice netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tau_slice_scan_tb;

  localparam real TEST_PERIOD_NS = 10.0;

  logic        test_clk = 1'b0;
  logic [1:0]  test_si;
  logic [1:0]  test_so;
  logic        done;
  logic        failed;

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
    .rst_n             (1'b0),
    .cur_valid         (1'b0),
    .cur_ready         (cur_ready),
    .cur_last          (1'b0),
    .cur_data          (64'd0),
    .map_valid         (map_valid),
    .map_ready         (1'b0),
    .map_last          (map_last),
    .map_data          (map_data),
    .xb_tx_valid       (xb_tx_valid),
    .xb_tx_data        (xb_tx_data),
    .xb_tx_credit      (1'b0),
    .xb_rx_valid       (1'b0),
    .xb_rx_data        (64'd0),
    .xb_rx_credit      (xb_rx_credit),
    .ctl_start         (1'b0),
    .ctl_release       (1'b0),
    .ctl_sent          (ctl_sent),
    .ctl_rx_idle       (ctl_rx_idle),
    .ctl_done          (ctl_done),
    .ctl_stat_sel      (4'd0),
    .ctl_stat_data     (ctl_stat_data),
    .ctl_flag_overflow (ctl_flag_overflow),
    .ctl_flag_order    (ctl_flag_order),
    .ctl_flag_merge    (ctl_flag_merge),
    .cfg_valid         (1'b0),
    .cfg_addr          (5'd0),
    .cfg_data          (32'd0),
    .mbist_start       (1'b0),
    .mbist_buffer      (1'b0),
    .mbist_abort       (1'b0),
    .mbist_clear       (1'b0),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .test_se           (1'b1),
    .test_si           (test_si),
    .test_so           (test_so)
  );

  tau_scan_checker #(.CHAINS(2)) u_checker (
    .test_clk (test_clk),
    .test_si  (test_si),
    .test_so  (test_so),
    .done     (done),
    .failed   (failed)
  );

  initial begin
    wait (done);
    if (failed) begin
      $error("GATE FAIL  tau_slice scan flush");
    end else begin
      $display("GATE PASS  tau_slice scan flush");
    end
    $finish;
  end

endmodule
