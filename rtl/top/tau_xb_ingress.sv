// ----------------------------------------------------------------------------
// tau_xb_ingress.sv  Crossbar link register, ingress buffer and range splitter
// ----------------------------------------------------------------------------
module tau_xb_ingress
  import tau_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_se,
  input  logic [209:0]      boundary,

  input  logic              link_valid_in,
  input  logic [63:0]       link_entry_in,
  output logic              credit,

  output logic              split_valid,
  output logic [63:0]       split_entry,
  output logic [SLICES-1:0] split_target,
  input  logic [SLICES-1:0] split_room,

  output logic              busy
);

  localparam int DEPTH    = XB_INGRESS_DEPTH;
  localparam int PTR_W    = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int LEVEL_W  = $clog2(DEPTH + 1);
  localparam int BOUNDS   = SLICES - 1;

  // --------------------------------------------------------------------------
  // Link register
  // --------------------------------------------------------------------------
  logic        link_valid;
  logic [63:0] link_entry;
  logic        clk_link;

  tau_clock_gate u_gate_link (
    .clk       (clk),
    .enable    (link_valid_in),
    .test_en   (test_se),
    .gated_clk (clk_link)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= link_valid_in;
    end
  end

  always_ff @(posedge clk_link) begin
    link_entry <= link_entry_in;
  end

  // --------------------------------------------------------------------------
  // Boundary copy
  // --------------------------------------------------------------------------
  // Each ingress keeps its own copy of the frame boundaries, so one register
  // does not drive the compares of every ingress. The copy follows while the
  // link register is empty and holds during traffic. The boundaries change
  // only between frames, when the crossbar is empty.
  logic [KEY_W*BOUNDS-1:0] bound_copy;
  logic                    clk_bound;

  tau_clock_gate u_gate_bound (
    .clk       (clk),
    .enable    (!link_valid),
    .test_en   (test_se),
    .gated_clk (clk_bound)
  );

  always_ff @(posedge clk_bound) begin
    bound_copy <= boundary[KEY_W*BOUNDS-1:0];
  end

  // --------------------------------------------------------------------------
  // Boundary compares
  // --------------------------------------------------------------------------
  // Each 30-bit compare is split into three parts of 10 bits, whose results
  // are registered with the entry and joined in the next stage. The whole
  // compare behind the link register missed the cycle at the slow corner.
  localparam int PART_W = KEY_W / 3;

  logic [PART_W-1:0]  link_upper;
  logic [PART_W-1:0]  link_middle;
  logic [PART_W-1:0]  link_lower;
  logic [BOUNDS-1:0]  link_upper_above;
  logic [BOUNDS-1:0]  link_upper_equal;
  logic [BOUNDS-1:0]  link_middle_above;
  logic [BOUNDS-1:0]  link_middle_equal;
  logic [BOUNDS-1:0]  link_lower_above;
  logic               compare_valid;
  logic [63:0]        compare_entry;
  logic [BOUNDS-1:0]  compare_upper_above;
  logic [BOUNDS-1:0]  compare_upper_equal;
  logic [BOUNDS-1:0]  compare_middle_above;
  logic [BOUNDS-1:0]  compare_middle_equal;
  logic [BOUNDS-1:0]  compare_lower_above;
  logic               clk_compare;

  assign link_upper  = link_entry[KEY_LSB + 2*PART_W +: PART_W];
  assign link_middle = link_entry[KEY_LSB + PART_W +: PART_W];
  assign link_lower  = link_entry[KEY_LSB +: PART_W];

  always_comb begin
    for (int bound = 0; bound < BOUNDS; bound++) begin
      link_upper_above[bound]  = (link_upper > bound_copy[KEY_W*bound + 2*PART_W +: PART_W]);
      link_upper_equal[bound]  = (link_upper == bound_copy[KEY_W*bound + 2*PART_W +: PART_W]);
      link_middle_above[bound] = (link_middle > bound_copy[KEY_W*bound + PART_W +: PART_W]);
      link_middle_equal[bound] = (link_middle == bound_copy[KEY_W*bound + PART_W +: PART_W]);
      link_lower_above[bound]  = (link_lower >= bound_copy[KEY_W*bound +: PART_W]);
    end
  end

  tau_clock_gate u_gate_compare (
    .clk       (clk),
    .enable    (link_valid),
    .test_en   (test_se),
    .gated_clk (clk_compare)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= link_valid;
    end
  end

  always_ff @(posedge clk_compare) begin
    compare_entry        <= link_entry;
    compare_upper_above  <= link_upper_above;
    compare_upper_equal  <= link_upper_equal;
    compare_middle_above <= link_middle_above;
    compare_middle_equal <= link_middle_equal;
    compare_lower_above  <= link_lower_above;
  end

  // --------------------------------------------------------------------------
  // Destination
  // --------------------------------------------------------------------------
  // dest(key) is counted and decoded here and registered as a one-hot
  // target, so the buffer and the splitter only move it.
  logic [BOUNDS-1:0] compare_above;
  logic [2:0]        compare_dest;
  logic [SLICES-1:0] compare_target;
  logic              check_valid;
  logic [63:0]       check_entry;
  logic [SLICES-1:0] check_target;
  logic              clk_check;

  assign compare_above = compare_upper_above
                       | (compare_upper_equal & compare_middle_above)
                       | (compare_upper_equal & compare_middle_equal & compare_lower_above);

  always_comb begin
    compare_dest = '0;
    for (int bound = 0; bound < BOUNDS; bound++) begin
      compare_dest = compare_dest + 3'(compare_above[bound]);
    end
    for (int dest = 0; dest < SLICES; dest++) begin
      compare_target[dest] = (compare_dest == 3'(dest));
    end
  end

  tau_clock_gate u_gate_check (
    .clk       (clk),
    .enable    (compare_valid),
    .test_en   (test_se),
    .gated_clk (clk_check)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk_check) begin
    check_entry  <= compare_entry;
    check_target <= compare_target;
  end

  // --------------------------------------------------------------------------
  // Ingress buffer
  // --------------------------------------------------------------------------
  localparam int SLOT_W = 64 + SLICES;

  logic [SLOT_W-1:0]      store [DEPTH];
  logic [PTR_W-1:0]       write_pointer;
  logic [PTR_W-1:0]       read_pointer;
  logic [LEVEL_W-1:0]     count;
  logic                   held;
  logic                   push;
  logic                   pop;
  logic                   take;
  logic                   advance;

  // An entry that finds the buffer empty and the splitter free bypasses the
  // buffer, so an idle link costs one cycle here and not two.
  assign held    = (count != '0);
  assign advance = split_valid && ((split_target & split_room) != '0);
  assign take    = (!split_valid || advance) && (held || check_valid);
  assign pop     = take && held;
  assign push    = check_valid && (held || !take);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic              clk_slot;
    logic [SLOT_W-1:0] entry;

    tau_clock_gate u_gate_slot (
      .clk       (clk),
      .enable    (push && (write_pointer == PTR_W'(slot))),
      .test_en   (test_se),
      .gated_clk (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      entry <= {check_target, check_entry};
    end

    assign store[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == PTR_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == PTR_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + LEVEL_W'(push) - LEVEL_W'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Range splitter
  // --------------------------------------------------------------------------
  logic [SLOT_W-1:0] candidate;
  logic              clk_split;

  assign candidate = held ? store[read_pointer] : {check_target, check_entry};

  tau_clock_gate u_gate_split (
    .clk       (clk),
    .enable    (take),
    .test_en   (test_se),
    .gated_clk (clk_split)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      credit      <= 1'b0;
    end else begin
      split_valid <= take || (split_valid && !advance);
      credit      <= take;
    end
  end

  always_ff @(posedge clk_split) begin
    split_entry  <= candidate[63:0];
    split_target <= candidate[64 +: SLICES];
  end

  assign busy = link_valid || compare_valid || check_valid || held || split_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Held off until rst_n has been high for 4 cycles, since it starts random at power-up
  ingress_overrun : assert property (
    @(posedge clk) (rst_n && $past(rst_n, 3)) |-> !(push && !pop && count == LEVEL_W'(DEPTH))
  );

endmodule
