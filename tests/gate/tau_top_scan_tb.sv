// ----------------------------------------------------------------------------
// tau_top_scan_tb.sv  Scan flush of the laid-out top with its slices
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tau_top_scan_tb #(
  parameter int CHAINS = 2 * tau_pkg::SLICES_MAX + tau_pkg::TOP_CHAINS
);

  localparam int  SLICES         = tau_pkg::SLICES_MAX;
  localparam real TEST_PERIOD_NS = 10.0;

  // Shift mode: test_clk drives every scan flop, the mission clocks rest
  logic                    clk_core = 1'b0;
  logic                    clk_bus = 1'b0;
  logic                    rst_core_n = 1'b0;
  logic                    rst_bus_n = 1'b0;
  logic                    test_clk = 1'b0;
  logic                    test_trst_n = 1'b0;
  logic                    test_tms = 1'b1;
  logic                    test_tdi = 1'b0;
  logic                    test_tdo;
  logic                    test_mode = 1'b1;
  logic                    test_se = 1'b1;
  logic [CHAINS-1:0]       test_si;
  logic [CHAINS-1:0]       test_so;

  // Mission ports held idle
  logic [SLICES-1:0]       cur_valid = '0;
  logic [SLICES-1:0]       cur_ready;
  logic [SLICES-1:0]       cur_last = '0;
  logic [64*SLICES-1:0]    cur_data = '0;
  logic [SLICES-1:0]       map_valid;
  logic [SLICES-1:0]       map_ready = '0;
  logic [SLICES-1:0]       map_last;
  logic [64*SLICES-1:0]    map_data;
  logic                    s_axi_awvalid = 1'b0;
  logic                    s_axi_awready;
  logic [11:0]             s_axi_awaddr = '0;
  logic [2:0]              s_axi_awprot = '0;
  logic                    s_axi_wvalid = 1'b0;
  logic                    s_axi_wready;
  logic [31:0]             s_axi_wdata = '0;
  logic [3:0]              s_axi_wstrb = '0;
  logic                    s_axi_bvalid;
  logic                    s_axi_bready = 1'b0;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_arvalid = 1'b0;
  logic                    s_axi_arready;
  logic [11:0]             s_axi_araddr = '0;
  logic [2:0]              s_axi_arprot = '0;
  logic                    s_axi_rvalid;
  logic                    s_axi_rready = 1'b0;
  logic [31:0]             s_axi_rdata;
  logic [1:0]              s_axi_rresp;
  logic                    irq;
  logic                    done;
  logic                    failed;

  always #(TEST_PERIOD_NS / 2) test_clk = ~test_clk;

  tau_top dut (.*);

  tau_scan_checker #(.CHAINS(CHAINS)) u_checker (
    .test_clk (test_clk),
    .test_si  (test_si),
    .test_so  (test_so),
    .done     (done),
    .failed   (failed)
  );

  initial begin
    wait (done);
    if (failed) begin
      $error("GATE FAIL  tau_top scan flush");
    end else begin
      $display("GATE PASS  tau_top scan flush");
    end
    $finish;
  end

endmodule
