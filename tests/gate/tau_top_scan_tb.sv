// ----------------------------------------------------------------------------
// tau_top_scan_tb.sv  Scan flush and capture of the top with its slices
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tau_top_scan_tb #(
  parameter int CHAINS = 2 * tau_pkg::SLICES_MAX + tau_pkg::TOP_CHAINS
);

  localparam int  SLICES         = tau_pkg::SLICES_MAX;
  localparam real TEST_PERIOD_NS = 10.0;

  // Functional inputs, held at 0 in the flush and random in capture
  typedef struct packed {
    logic                 rst_core_n;
    logic                 rst_bus_n;
    logic [SLICES-1:0]    cur_valid;
    logic [SLICES-1:0]    cur_last;
    logic [64*SLICES-1:0] cur_data;
    logic [SLICES-1:0]    map_ready;
    logic                 s_axi_awvalid;
    logic [11:0]          s_axi_awaddr;
    logic [2:0]           s_axi_awprot;
    logic                 s_axi_wvalid;
    logic [31:0]          s_axi_wdata;
    logic [3:0]           s_axi_wstrb;
    logic                 s_axi_bready;
    logic                 s_axi_arvalid;
    logic [11:0]          s_axi_araddr;
    logic [2:0]           s_axi_arprot;
    logic                 s_axi_rready;
  } top_inputs_t;

  top_inputs_t stimulus;

  // Test mode: test_clk drives every scan flop, the mission clocks rest and
  // the TAP is held in reset
  logic                    clk_core = 1'b0;
  logic                    clk_bus = 1'b0;
  logic                    rst_core_n;
  logic                    rst_bus_n;
  logic                    test_clk = 1'b0;
  logic                    test_trst_n = 1'b0;
  logic                    test_tms = 1'b1;
  logic                    test_tdi = 1'b0;
  logic                    test_tdo;
  logic                    test_mode = 1'b1;
  logic                    test_se;
  logic [CHAINS-1:0]       test_si;
  logic [CHAINS-1:0]       test_so;

  logic [SLICES-1:0]       cur_valid;
  logic [SLICES-1:0]       cur_ready;
  logic [SLICES-1:0]       cur_last;
  logic [64*SLICES-1:0]    cur_data;
  logic [SLICES-1:0]       map_valid;
  logic [SLICES-1:0]       map_ready;
  logic [SLICES-1:0]       map_last;
  logic [64*SLICES-1:0]    map_data;
  logic                    s_axi_awvalid;
  logic                    s_axi_awready;
  logic [11:0]             s_axi_awaddr;
  logic [2:0]              s_axi_awprot;
  logic                    s_axi_wvalid;
  logic                    s_axi_wready;
  logic [31:0]             s_axi_wdata;
  logic [3:0]              s_axi_wstrb;
  logic                    s_axi_bvalid;
  logic                    s_axi_bready;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_arvalid;
  logic                    s_axi_arready;
  logic [11:0]             s_axi_araddr;
  logic [2:0]              s_axi_arprot;
  logic                    s_axi_rvalid;
  logic                    s_axi_rready;
  logic [31:0]             s_axi_rdata;
  logic [1:0]              s_axi_rresp;
  logic                    irq;
  logic                    done;
  logic                    failed;

  assign {rst_core_n, rst_bus_n, cur_valid, cur_last, cur_data, map_ready, s_axi_awvalid, s_axi_awaddr, s_axi_awprot,
          s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_arprot,
          s_axi_rready} = stimulus;

  always #(TEST_PERIOD_NS / 2) test_clk = ~test_clk;

  tau_top dut (.*);

`ifdef SCAN_CAPTURE
  tau_scan_capture #(
    .CHAINS     (CHAINS),
    .INPUT_BITS ($bits(top_inputs_t))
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

  tau_scan_checker #(.CHAINS(CHAINS)) u_checker (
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
      $error("GATE FAIL  tau_top %s", CHECK);
    end else begin
      $display("GATE PASS  tau_top %s", CHECK);
    end
    $finish;
  end

endmodule
