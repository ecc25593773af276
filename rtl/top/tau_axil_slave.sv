// ----------------------------------------------------------------------------
// tau_axil_slave.sv  AXI4-Lite slave on the bus clock
// ----------------------------------------------------------------------------
module tau_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        core_rst_sync_n,
  input  logic        core_rst_n,
  input  logic        test_se,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  s_axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  s_axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        irq_in,
  output logic        irq,

  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    REQUEST,
    RESPONSE
  } state_t;

  state_t state_q;
  logic   awready_q;
  logic   arready_q;
  logic   read_older_q;
  logic   core_run_q;
  logic   core_reset_seen_q;
  logic   req_q;
  logic   error_q;
  logic   irq_q;
  logic   bus_gate;
  logic   core_gate;
  logic   write_pending;
  logic   read_pending;
  logic   choose_write;
  logic   choose_read;
  logic   accept_enable;
  logic   write_handshake;
  logic   read_handshake;
  logic   response_handshake;
  logic   request_done;
  logic   capture_enable;
  logic   capture_clk;
  logic   response_enable;
  logic   response_clk;
  logic [31:0] rdata_q;

  // --------------------------------------------------------------------------
  // Reset gating of the ports
  // --------------------------------------------------------------------------
  // The core's pipelined reset is sampled on the bus clock, so the readies
  // never depend on a core flop that switches between two bus edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_run_q <= 1'b0;
    end else begin
      core_run_q <= core_rst_n;
    end
  end

  assign bus_gate  = rst_sync_n && rst_n;
  assign core_gate = core_rst_sync_n && core_run_q;

  assign s_axi_awready = awready_q && bus_gate && core_gate;
  assign s_axi_wready  = awready_q && bus_gate && core_gate;
  assign s_axi_arready = arready_q && bus_gate && core_gate;
  assign s_axi_bvalid  = (state_q == RESPONSE) && req_write && bus_gate;
  assign s_axi_rvalid  = (state_q == RESPONSE) && !req_write && bus_gate;
  assign s_axi_bresp   = error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp   = error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rdata   = rdata_q;

  assign write_handshake    = s_axi_awvalid && s_axi_awready && s_axi_wvalid;
  assign read_handshake     = s_axi_arvalid && s_axi_arready;
  assign response_handshake = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

  // --------------------------------------------------------------------------
  // Read and write arbitration
  // --------------------------------------------------------------------------
  // The older of a pending read and write goes first, and a write goes first
  // when both arrived in the same cycle. Under load they alternate.
  assign write_pending = s_axi_awvalid && s_axi_wvalid;
  assign read_pending  = s_axi_arvalid;
  assign choose_write  = write_pending && !(read_pending && read_older_q);
  assign choose_read   = read_pending && !choose_write;
  assign accept_enable = (state_q == IDLE) && !ack && bus_gate && core_gate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_older_q <= 1'b0;
    end else if (read_handshake || !read_pending) begin
      read_older_q <= 1'b0;
    end else if (!write_pending || write_handshake) begin
      read_older_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Transaction sequence
  // --------------------------------------------------------------------------
  assign request_done = ack || core_reset_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      awready_q <= 1'b0;
      arready_q <= 1'b0;
      req_q     <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept_enable && (write_pending || read_pending)) begin
            awready_q <= choose_write;
            arready_q <= choose_read;
            state_q   <= ARM;
          end
        end
        ARM: begin
          awready_q <= 1'b0;
          arready_q <= 1'b0;
          if (write_handshake || read_handshake) begin
            req_q   <= 1'b1;
            state_q <= REQUEST;
          end else begin
            state_q <= IDLE;
          end
        end
        REQUEST: begin
          if (request_done) begin
            req_q   <= 1'b0;
            state_q <= RESPONSE;
          end
        end
        default: begin
          if (response_handshake) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign req = req_q;

  // --------------------------------------------------------------------------
  // Core reset during a transaction
  // --------------------------------------------------------------------------
  // Both forms of the core reset are recorded, so a transaction accepted
  // before a core reset ends with SLVERR even when the register file had
  // completed it. The request is withdrawn before the core leaves reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen_q <= 1'b0;
    end else if (state_q == ARM) begin
      core_reset_seen_q <= 1'b0;
    end else if (!core_rst_sync_n || !core_run_q) begin
      core_reset_seen_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------
  assign capture_enable = (state_q == ARM) || !rst_n;

  tau_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .test_en   (test_se),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else begin
      req_write <= awready_q;
      req_addr  <= awready_q ? s_axi_awaddr : s_axi_araddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Response capture
  // --------------------------------------------------------------------------
  assign response_enable = ((state_q == REQUEST) && request_done) || !rst_n;

  tau_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_enable),
    .test_en   (test_se),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      error_q <= 1'b0;
      rdata_q <= '0;
    end else if (!ack || ack_error || core_reset_seen_q || !core_rst_sync_n) begin
      error_q <= 1'b1;
      rdata_q <= '0;
    end else begin
      error_q <= 1'b0;
      rdata_q <= ack_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------
  // Registered on the bus clock to meet the bus output budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_in;
    end
  end

  assign irq = irq_q;

endmodule
