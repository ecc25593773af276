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
  // The compares run on the link register and their results are registered
  // with the entry, so the splitter only counts them. Behind the buffer's
  // read multiplexer they would not fit the cycle.
  logic [BOUNDS-1:0] link_above;
  logic              check_valid;
  logic [63:0]       check_entry;
  logic [BOUNDS-1:0] check_above;
  logic              clk_check;

  always_comb begin
    for (int bound = 0; bound < BOUNDS; bound++) begin
      link_above[bound] = (link_entry[KEY_LSB +: KEY_W] >= bound_copy[KEY_W*bound +: KEY_W]);
    end
  end

  tau_clock_gate u_gate_check (
    .clk       (clk),
    .enable    (link_valid),
    .test_en   (test_se),
    .gated_clk (clk_check)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= link_valid;
    end
  end

  always_ff @(posedge clk_check) begin
    check_entry <= link_entry;
    check_above <= link_above;
  end

  // --------------------------------------------------------------------------
  // Ingress buffer
  // --------------------------------------------------------------------------
  localparam int SLOT_W = 64 + BOUNDS;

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
      entry <= {check_above, check_entry};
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
  logic [BOUNDS-1:0] candidate_above;
  logic [2:0]        candidate_dest;
  logic [SLICES-1:0] candidate_target;
  logic              clk_split;

  assign candidate       = held ? store[read_pointer] : {check_above, check_entry};
  assign candidate_above = candidate[64 +: BOUNDS];

  // The destination is counted and decoded ahead of the register, so the
  // handshake with the destination queues starts from flops.
  always_comb begin
    candidate_dest = '0;
    for (int bound = 0; bound < BOUNDS; bound++) begin
      candidate_dest = candidate_dest + 3'(candidate_above[bound]);
    end
    for (int dest = 0; dest < SLICES; dest++) begin
      candidate_target[dest] = (candidate_dest == 3'(dest));
    end
  end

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
    split_target <= candidate_target;
  end

  assign busy = link_valid || check_valid || held || split_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Held off until rst_n has been high for 4 cycles, since it starts random at power-up
  ingress_overrun : assert property (
    @(posedge clk) (rst_n && $past(rst_n, 3)) |-> !(push && !pop && count == LEVEL_W'(DEPTH))
  );

endmodule
