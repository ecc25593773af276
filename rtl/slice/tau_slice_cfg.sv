// ----------------------------------------------------------------------------
// tau_slice_cfg.sv  Working copy of the frame configuration
// ----------------------------------------------------------------------------
module tau_slice_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,

  input  logic         cfg_valid,
  input  logic [4:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  output logic [143:0] rotation,
  output logic [59:0]  translation,
  output logic [4:0]   age_limit,
  output logic [2:0]   slice_number,
  output logic [209:0] boundary,
  output logic [6:0]   boundary_enable
);

  // ---------------------------------------------------------------------------
  // Rotation r00 .. r22
  // ---------------------------------------------------------------------------
  for (genvar index = 0; index < 9; index++) begin : g_rotation
    logic word_clock;

    tau_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (cfg_valid && cfg_addr == 5'(index))),
      .test_en   (test_se),
      .gated_clk (word_clock)
    );

    logic [15:0] word;

    always_ff @(posedge word_clock) begin
      if (!rst_n) begin
        word <= (index % 4 == 0) ? 16'h4000 : 16'h0000;
      end else begin
        word <= cfg_data[15:0];
      end
    end

    assign rotation[16*index +: 16] = word;
  end

  // ---------------------------------------------------------------------------
  // Translation t0 .. t2
  // ---------------------------------------------------------------------------
  for (genvar index = 0; index < 3; index++) begin : g_translation
    logic word_clock;

    tau_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (cfg_valid && cfg_addr == 5'(9 + index))),
      .test_en   (test_se),
      .gated_clk (word_clock)
    );

    logic [19:0] word;

    always_ff @(posedge word_clock) begin
      if (!rst_n) begin
        word <= 20'd0;
      end else begin
        word <= cfg_data[19:0];
      end
    end

    assign translation[20*index +: 20] = word;
  end

  // ---------------------------------------------------------------------------
  // Boundaries
  // ---------------------------------------------------------------------------
  for (genvar index = 0; index < 7; index++) begin : g_boundary
    logic word_clock;

    tau_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (cfg_valid && cfg_addr == 5'(16 + index))),
      .test_en   (test_se),
      .gated_clk (word_clock)
    );

    logic [29:0] word;

    always_ff @(posedge word_clock) begin
      if (!rst_n) begin
        word <= 30'((index + 1) << 27);
      end else begin
        word <= cfg_data[29:0];
      end
    end

    assign boundary[30*index +: 30] = word;
  end

  // ---------------------------------------------------------------------------
  // Age limit, slice number, boundary count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_limit       <= 5'd15;
      slice_number    <= 3'd0;
      boundary_enable <= 7'h7f;
    end else if (cfg_valid) begin
      if (cfg_addr == 5'd12) begin
        age_limit <= cfg_data[4:0];
      end
      if (cfg_addr == 5'd13) begin
        slice_number <= cfg_data[2:0];
      end
      if (cfg_addr == 5'd23) begin
        for (int index = 0; index < 7; index++) begin
          boundary_enable[index] <= (3'(index) < cfg_data[2:0]);
        end
      end
    end
  end

endmodule
