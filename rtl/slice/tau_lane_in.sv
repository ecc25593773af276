// ----------------------------------------------------------------------------
// tau_lane_in.sv  Current lane input with order and range check
// ----------------------------------------------------------------------------
module tau_lane_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,

  input  logic         enable,
  input  logic         frame_start,
  input  logic [2:0]   slice_number,
  input  logic [209:0] boundary,
  input  logic [6:0]   boundary_enable,

  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic         cur_last,
  input  logic [63:0]  cur_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_end,
  output logic [63:0]  out_entry,
  output logic         accepted,
  output logic         dropped
);

  localparam int KEY_LSB = tau_pkg::KEY_LSB;

  // ---------------------------------------------------------------------------
  // Input buffer, two entries, registered ready
  // ---------------------------------------------------------------------------
  logic [1:0]        buffer_last;
  logic [1:0][63:0]  buffer_data;
  logic [1:0]  buffer_count;
  logic        buffer_read;
  logic        buffer_write;
  logic        in_fire;
  logic        in_pop;
  logic [1:0]  count_next;
  logic        end_seen;
  logic        end_seen_next;
  logic        stall;

  assign stall         = out_valid && !out_ready;
  assign in_fire       = cur_valid && cur_ready;
  assign in_pop        = (buffer_count != 2'd0) && !stall;
  assign count_next    = buffer_count + 2'(in_fire) - 2'(in_pop);
  assign end_seen_next = end_seen || (in_fire && cur_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_read  <= 1'b0;
      buffer_write <= 1'b0;
      end_seen     <= 1'b0;
      cur_ready    <= 1'b0;
    end else begin
      buffer_count <= count_next;
      if (in_fire) begin
        buffer_write <= !buffer_write;
      end
      if (in_pop) begin
        buffer_read <= !buffer_read;
      end
      end_seen  <= end_seen_next && !frame_start;
      cur_ready <= enable && !end_seen_next && !frame_start && (count_next != 2'd2);
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_clock;

    tau_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_fire && (buffer_write == 1'(slot))),
      .test_en   (test_se),
      .gated_clk (slot_clock)
    );

    logic        slot_last;
    logic [63:0] slot_data;

    always_ff @(posedge slot_clock) begin
      slot_last <= cur_last;
      slot_data <= cur_data;
    end

    assign buffer_last[slot] = slot_last;
    assign buffer_data[slot] = slot_data;
  end

  // ---------------------------------------------------------------------------
  // Boundary compare
  // ---------------------------------------------------------------------------
  logic        compare_valid;
  logic        compare_last;
  logic [63:0] compare_entry;
  logic [6:0]  compare_below;
  logic [29:0] head_key;
  logic        compare_clock;

  assign head_key = buffer_data[buffer_read][KEY_LSB +: 30];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (!stall) begin
      compare_valid <= in_pop;
    end
  end

  tau_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (in_pop),
    .test_en   (test_se),
    .gated_clk (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_last  <= buffer_last[buffer_read];
    compare_entry <= buffer_data[buffer_read];
    for (int index = 0; index < 7; index++) begin
      compare_below[index] <= boundary_enable[index] && (boundary[30*index +: 30] <= head_key);
    end
  end

  // ---------------------------------------------------------------------------
  // Destination count
  // ---------------------------------------------------------------------------
  logic        check_valid;
  logic        check_last;
  logic [63:0] check_entry;
  logic        check_in_range;
  logic [2:0]  destination;
  logic        check_clock;

  always_comb begin
    destination = 3'd0;
    for (int index = 0; index < 7; index++) begin
      destination = destination + 3'(compare_below[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (!stall) begin
      check_valid <= compare_valid;
    end
  end

  tau_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (compare_valid && !stall),
    .test_en   (test_se),
    .gated_clk (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_last     <= compare_last;
    check_entry    <= compare_entry;
    check_in_range <= (destination == slice_number);
  end

  // ---------------------------------------------------------------------------
  // Order check against the last accepted key
  // ---------------------------------------------------------------------------
  logic [29:0] last_key;
  logic        last_key_valid;
  logic        check_accept;
  logic        check_key_above;
  logic        out_clock;

  assign check_key_above = !last_key_valid || (check_entry[KEY_LSB +: 30] > last_key);
  assign check_accept    = check_valid && !check_last && check_in_range && check_key_above;
  assign accepted        = check_accept && !stall;
  assign dropped         = check_valid && !check_last && !check_accept && !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_key_valid <= 1'b0;
      last_key       <= 30'd0;
    end else if (frame_start) begin
      last_key_valid <= 1'b0;
    end else if (accepted) begin
      last_key_valid <= 1'b1;
      last_key       <= check_entry[KEY_LSB +: 30];
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end   <= 1'b0;
    end else if (!stall) begin
      out_valid <= check_valid && (check_last || check_accept);
      out_end   <= check_valid && check_last;
    end
  end

  tau_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (accepted),
    .test_en   (test_se),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_entry <= check_entry;
  end

endmodule
