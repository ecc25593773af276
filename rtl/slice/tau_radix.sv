// ----------------------------------------------------------------------------
// tau_radix.sv  Digit counts, prefix sum and scatter addresses
// ----------------------------------------------------------------------------
module tau_radix (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic        clear_counts,
  input  logic        sequential_start,
  input  logic        scatter_mode,
  input  logic [2:0]  scatter_digit,
  input  logic        count_enable,
  input  logic [2:0]  count_digit,

  input  logic        prefix_start,
  output logic        prefix_busy,

  input  logic        in_valid,
  input  logic [63:0] in_entry,
  output logic        busy,

  output logic        write_valid,
  output logic [10:0] write_address,
  output logic [63:0] write_entry
);

  localparam int KEY_LSB = tau_pkg::KEY_LSB;

  function automatic logic [5:0] digit_of(input logic [63:0] entry, input logic [2:0] index);
    logic [29:0] key;
    key = entry[KEY_LSB +: 30];
    case (index)
      3'd0:    digit_of = key[5:0];
      3'd1:    digit_of = key[11:6];
      3'd2:    digit_of = key[17:12];
      3'd3:    digit_of = key[23:18];
      default: digit_of = key[29:24];
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Digit stage
  // ---------------------------------------------------------------------------
  logic        stage_valid;
  logic        stage_scatter;
  logic        stage_count;
  logic [5:0]  stage_scatter_digit;
  logic [5:0]  stage_count_digit;
  logic [63:0] stage_entry;
  logic        stage_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_scatter <= 1'b0;
      stage_count   <= 1'b0;
    end else begin
      stage_valid   <= in_valid;
      stage_scatter <= in_valid && scatter_mode;
      stage_count   <= in_valid && count_enable;
    end
  end

  tau_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_en   (test_se),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_entry         <= in_entry;
    stage_scatter_digit <= digit_of(in_entry, scatter_digit);
    stage_count_digit   <= digit_of(in_entry, count_digit);
  end

  // ---------------------------------------------------------------------------
  // Prefix sum, four digits a cycle
  // ---------------------------------------------------------------------------
  // Offsets are kept modulo 2048. An offset that reaches 2048 belongs to a
  // digit with no entries left, so the wrap is never used as an address.
  logic [63:0][11:0] count;
  logic        prefix_active;
  logic [3:0]  prefix_group;

  logic        sum_valid;
  logic [3:0]  sum_group;
  logic [10:0] sum_count [4];

  logic        pair_valid;
  logic [3:0]  pair_group;
  logic [10:0] pair_first;
  logic [10:0] pair_low;
  logic [10:0] pair_third;
  logic [10:0] pair_high;

  logic        local_valid;
  logic [3:0]  local_group;
  logic [10:0] local_offset [4];
  logic [10:0] local_total;

  logic [10:0] running;
  logic        counts_clear;

  // Busy ends once every count has been read. The last offsets are loaded
  // three cycles later, which is before the first scatter entry can reach
  // the digit stage through the read issue and the SRAM read path.
  assign counts_clear = clear_counts || (prefix_active && prefix_group == 4'd15);
  assign prefix_busy  = prefix_start || prefix_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_active <= 1'b0;
      prefix_group  <= 4'd0;
      sum_valid     <= 1'b0;
      pair_valid    <= 1'b0;
      local_valid   <= 1'b0;
    end else begin
      if (prefix_start) begin
        prefix_active <= 1'b1;
        prefix_group  <= 4'd0;
      end else if (prefix_active) begin
        prefix_active <= (prefix_group != 4'd15);
        prefix_group  <= prefix_group + 4'd1;
      end
      sum_valid   <= prefix_active;
      pair_valid  <= sum_valid;
      local_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_group <= prefix_group;
    for (int lane = 0; lane < 4; lane++) begin
      sum_count[lane] <= count[4*prefix_group + lane][10:0];
    end

    pair_group <= sum_group;
    pair_first <= sum_count[0];
    pair_low   <= sum_count[0] + sum_count[1];
    pair_third <= sum_count[2];
    pair_high  <= sum_count[2] + sum_count[3];

    local_group     <= pair_group;
    local_offset[0] <= 11'd0;
    local_offset[1] <= pair_first;
    local_offset[2] <= pair_low;
    local_offset[3] <= pair_low + pair_third;
    local_total     <= pair_low + pair_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 11'd0;
    end else if (prefix_start) begin
      running <= 11'd0;
    end else if (local_valid) begin
      running <= running + local_total;
    end
  end

  // ---------------------------------------------------------------------------
  // Digit counters and scatter offsets
  // ---------------------------------------------------------------------------
  logic [63:0][10:0] offset;
  logic [10:0] loaded_offset [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_loaded
    assign loaded_offset[lane] = running + local_offset[lane];
  end

  for (genvar digit = 0; digit < 64; digit++) begin : g_digit
    logic count_hit;
    logic count_clock;
    logic scatter_hit;
    logic offset_load;
    logic offset_clock;

    assign count_hit   = stage_count && (stage_count_digit == 6'(digit));
    assign scatter_hit = stage_scatter && (stage_scatter_digit == 6'(digit));
    assign offset_load = local_valid && (local_group == 4'(digit / 4));

    tau_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (!rst_n || counts_clear || count_hit),
      .test_en   (test_se),
      .gated_clk (count_clock)
    );

    logic [11:0] count_value;
    logic [10:0] offset_value;

    always_ff @(posedge count_clock) begin
      if (!rst_n || counts_clear) begin
        count_value <= 12'd0;
      end else begin
        count_value <= count_value + 12'd1;
      end
    end

    assign count[digit] = count_value;

    tau_clock_gate u_offset_gate (
      .clk       (clk),
      .enable    (offset_load || scatter_hit),
      .test_en   (test_se),
      .gated_clk (offset_clock)
    );

    always_ff @(posedge offset_clock) begin
      if (offset_load) begin
        offset_value <= loaded_offset[digit % 4];
      end else begin
        offset_value <= offset_value + 11'd1;
      end
    end

    assign offset[digit] = offset_value;
  end

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------
  logic [10:0] sequential_address;
  logic        write_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequential_address <= 11'd0;
      write_valid        <= 1'b0;
    end else begin
      if (sequential_start) begin
        sequential_address <= 11'd0;
      end else if (stage_valid && !stage_scatter) begin
        sequential_address <= sequential_address + 11'd1;
      end
      write_valid <= stage_valid;
    end
  end

  tau_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .test_en   (test_se),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_entry   <= stage_entry;
    write_address <= stage_scatter ? offset[stage_scatter_digit] : sequential_address;
  end

  assign busy = stage_valid || write_valid;

  // Offsets must be complete before the first scatter, checked once rst_n has been high for 6 cycles
  offsets_loaded_before_scatter: assert property (
    @(posedge clk) (rst_n && $past(rst_n, 5)) |-> !(local_valid && stage_scatter)
  );

endmodule
