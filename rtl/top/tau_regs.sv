// ----------------------------------------------------------------------------
// tau_regs.sv  Register file on the core clock
// ----------------------------------------------------------------------------
module tau_regs #(
  parameter int SLICES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_se,

  // Requests from the bus slave
  input  logic                 bus_req,
  input  logic                 bus_write,
  input  logic [11:0]          bus_addr,
  input  logic [31:0]          bus_wdata,
  input  logic [3:0]           bus_wstrb,
  output logic                 bus_ack,
  output logic [31:0]          bus_rdata,
  output logic                 bus_error,

  // Configuration
  input  logic                 config_lock,
  output logic [4:0]           age_limit,
  output logic [209:0]         boundary,
  output logic [143:0]         rotation,
  output logic [59:0]          translation,

  // Frame and BIST status
  output logic                 start_request,
  input  logic                 frame_busy,
  input  logic                 mbist_busy,
  input  logic                 mbist_done,
  input  logic [31:0]          frame_cycles,
  input  logic [5:0]           flag_set,

  // Slice counts
  output logic [3:0]           stat_sel,
  input  logic [16*SLICES-1:0] stat_data,

  output logic                 irq
);

  localparam logic [31:0] ID_VALUE = 32'h7A01_0000 | 32'(SLICES);

  // --------------------------------------------------------------------------
  // Word addresses
  // --------------------------------------------------------------------------
  localparam logic [9:0] WORD_ID           = 10'd0;
  localparam logic [9:0] WORD_CONTROL      = 10'd1;
  localparam logic [9:0] WORD_STATUS       = 10'd2;
  localparam logic [9:0] WORD_FLAGS        = 10'd3;
  localparam logic [9:0] WORD_AGE_LIMIT    = 10'd4;
  localparam logic [9:0] WORD_FRAME_CYCLES = 10'd5;
  localparam logic [9:0] WORD_BOUNDARY     = 10'd8;
  localparam logic [9:0] WORD_ROTATION     = 10'd16;
  localparam logic [9:0] WORD_TRANSLATION  = 10'd25;
  localparam logic [9:0] WORD_STAT         = 10'd64;

  localparam int BOUNDARIES = SLICES - 1;

  logic [9:0]  word;
  logic [29:0] write_mask;
  logic        access_start;
  logic        request_clk;
  logic        write_q;
  // Byte offsets and the two top data bits select nothing.
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]  wstrb_q;
  logic        active_q;
  logic [1:0]  step_q;
  logic        ack_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        write_enable;
  logic        mapped;
  logic [31:0] read_value;
  logic [2:0]  stat_slice;
  logic        stat_hit;
  logic        irq_enable_q;
  logic [5:0]  flags_q;
  logic [4:0]  age_limit_q;
  logic        start_q;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  // The request is copied into the core domain before it is decoded, so the
  // bus registers see no logic on their way across the hub.
  tau_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (access_start),
    .test_en   (test_se),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= bus_write;
    addr_q  <= bus_addr;
    wdata_q <= bus_wdata;
    wstrb_q <= bus_wstrb;
  end

  assign word = addr_q[11:2];

  for (genvar index = 0; index < 30; index++) begin : g_mask
    assign write_mask[index] = wstrb_q[index / 8];
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  // Every access takes five cycles: the request register, then the count
  // select and the slice's count, each through a link register and the
  // slice's own. Requests wait while frame control broadcasts the
  // configuration, so a frame never sees half a write.
  assign access_start = bus_req && !ack_q && !active_q && !config_lock;
  assign write_enable = active_q && step_q == 2'd0 && write_q && mapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      step_q   <= '0;
      ack_q    <= 1'b0;
    end else begin
      if (access_start) begin
        active_q <= 1'b1;
        step_q   <= '0;
      end else if (active_q) begin
        step_q <= step_q + 2'd1;
        if (step_q == 2'd3) begin
          active_q <= 1'b0;
          ack_q    <= 1'b1;
        end
      end else if (!bus_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
      error_q <= 1'b0;
    end else if (active_q && step_q == 2'd3) begin
      rdata_q <= (mapped && !write_q) ? read_value : 32'd0;
      error_q <= !mapped;
    end
  end

  assign bus_ack   = ack_q;
  assign bus_rdata = rdata_q;
  assign bus_error = error_q;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  assign stat_slice = 3'(word[9:4] - 6'd4);
  assign stat_hit   = (word >= WORD_STAT)
                   && (word[3:0] < 4'd10)
                   && (32'(word[9:4]) < 32'(SLICES + 4));

  always_comb begin
    mapped = 1'b0;
    if (word <= WORD_FRAME_CYCLES) begin
      mapped = 1'b1;
    end
    if (word >= WORD_BOUNDARY && word < WORD_BOUNDARY + 10'd7) begin
      mapped = 1'b1;
    end
    if (word >= WORD_ROTATION && word < WORD_TRANSLATION + 10'd3) begin
      mapped = 1'b1;
    end
    if (stat_hit) begin
      mapped = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Control, flags and age limit
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable_q <= 1'b0;
      age_limit_q  <= 5'd15;
      start_q      <= 1'b0;
    end else begin
      start_q <= write_enable && word == WORD_CONTROL && wstrb_q[0] && wdata_q[0];
      if (write_enable && word == WORD_CONTROL && wstrb_q[1]) begin
        irq_enable_q <= wdata_q[8];
      end
      if (write_enable && word == WORD_AGE_LIMIT && wstrb_q[0]) begin
        age_limit_q <= wdata_q[4:0];
      end
    end
  end

  // A flag that is set in the cycle of its clearing write stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else if (write_enable && word == WORD_FLAGS && wstrb_q[0]) begin
      flags_q <= (flags_q & ~wdata_q[5:0]) | flag_set;
    end else begin
      flags_q <= flags_q | flag_set;
    end
  end

  assign start_request = start_q;
  assign age_limit     = age_limit_q;
  assign irq           = irq_enable_q && flags_q[0];

  // --------------------------------------------------------------------------
  // Boundaries
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < 7; index++) begin : g_boundary
    if (index < BOUNDARIES) begin : g_present
      logic        enable;
      logic        gated_clk;
      logic [29:0] value_q;

      assign enable = !rst_n || (write_enable && word == WORD_BOUNDARY + 10'(index));

      tau_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .test_en   (test_se),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          value_q <= 30'(index + 1) << 27;
        end else begin
          value_q <= (value_q & ~write_mask[29:0]) | (wdata_q[29:0] & write_mask[29:0]);
        end
      end

      assign boundary[30*index +: 30] = value_q;
    end else begin : g_absent
      assign boundary[30*index +: 30] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < 9; index++) begin : g_rotation
    localparam logic [15:0] RESET_VALUE = (index % 4 == 0) ? 16'h4000 : 16'h0000;

    logic        enable;
    logic        gated_clk;
    logic [15:0] value_q;

    assign enable = !rst_n || (write_enable && word == WORD_ROTATION + 10'(index));

    tau_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .test_en   (test_se),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value_q <= RESET_VALUE;
      end else begin
        value_q <= (value_q & ~write_mask[15:0]) | (wdata_q[15:0] & write_mask[15:0]);
      end
    end

    assign rotation[16*index +: 16] = value_q;
  end

  // --------------------------------------------------------------------------
  // Translation
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < 3; index++) begin : g_translation
    logic        enable;
    logic        gated_clk;
    logic [19:0] value_q;

    assign enable = !rst_n || (write_enable && word == WORD_TRANSLATION + 10'(index));

    tau_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .test_en   (test_se),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= (value_q & ~write_mask[19:0]) | (wdata_q[19:0] & write_mask[19:0]);
      end
    end

    assign translation[20*index +: 20] = value_q;
  end

  // --------------------------------------------------------------------------
  // Slice count select
  // --------------------------------------------------------------------------
  assign stat_sel = word[3:0];

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID:           read_value = ID_VALUE;
      WORD_CONTROL:      read_value = {23'd0, irq_enable_q, 8'd0};
      WORD_STATUS:       read_value = {29'd0, mbist_done, mbist_busy, frame_busy};
      WORD_FLAGS:        read_value = {26'd0, flags_q};
      WORD_AGE_LIMIT:    read_value = {27'd0, age_limit_q};
      WORD_FRAME_CYCLES: read_value = frame_cycles;
      default: begin
        for (int index = 0; index < 7; index++) begin
          if (word == WORD_BOUNDARY + 10'(index)) begin
            read_value = {2'd0, boundary[30*index +: 30]};
          end
        end
        for (int index = 0; index < 9; index++) begin
          if (word == WORD_ROTATION + 10'(index)) begin
            read_value = {16'd0, rotation[16*index +: 16]};
          end
        end
        for (int index = 0; index < 3; index++) begin
          if (word == WORD_TRANSLATION + 10'(index)) begin
            read_value = {12'd0, translation[20*index +: 20]};
          end
        end
        for (int index = 0; index < SLICES; index++) begin
          if (stat_hit && stat_slice == 3'(index)) begin
            read_value = {16'd0, stat_data[16*index +: 16]};
          end
        end
      end
    endcase
  end

endmodule
