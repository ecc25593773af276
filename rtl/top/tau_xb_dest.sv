// ----------------------------------------------------------------------------
// tau_xb_dest.sv  Crossbar destination queues and round-robin egress
// ----------------------------------------------------------------------------
module tau_xb_dest
  import tau_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_se,

  input  logic [SLICES-1:0]    write_request,
  input  logic [64*SLICES-1:0] write_entry,
  output logic [SLICES-1:0]    room,

  output logic                 out_valid,
  output logic [63:0]          out_data,
  input  logic                 out_credit,

  output logic                 busy
);

  localparam int CREDIT_W = $clog2(XB_RX_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Source queues, two entries each
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]       nonempty;
  logic [SLICES-1:0]       grant;
  logic [SLICES-1:0][63:0] head;
  logic                    credit_return;
  logic [CREDIT_W-1:0]     credits;
  logic [CREDIT_W-1:0]     credits_next;
  logic                    has_credit;
  logic                    send;

  for (genvar source = 0; source < SLICES; source++) begin : g_queue
    logic [63:0]      slot_entry [2];
    logic [1:0]       count;
    logic [1:0]       count_next;
    logic             filled;
    logic             write_pointer;
    logic             read_pointer;
    logic             write;
    logic             read;

    // Room is taken from the registered count and ignores a read in the same
    // cycle. Two entries still let one source write every cycle.
    assign room[source]     = !count[1];
    assign nonempty[source] = filled;
    assign head[source]     = slot_entry[read_pointer];
    assign write            = write_request[source] && !count[1];
    assign read             = grant[source] && has_credit;
    assign count_next       = count + 2'(write) - 2'(read);

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic        clk_slot;
      logic [63:0] entry;

      tau_clock_gate u_gate_slot (
        .clk       (clk),
        .enable    (write && (write_pointer == 1'(slot))),
        .test_en   (test_se),
        .gated_clk (clk_slot)
      );

      always_ff @(posedge clk_slot) begin
        entry <= write_entry[64*source +: 64];
      end

      assign slot_entry[slot] = entry;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count         <= 2'd0;
        filled        <= 1'b0;
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
      end else begin
        count         <= count_next;
        filled        <= (count_next != 2'd0);
        if (write) begin
          write_pointer <= !write_pointer;
        end
        if (read) begin
          read_pointer <= !read_pointer;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Egress credits
  // --------------------------------------------------------------------------
  assign credits_next = credits - CREDIT_W'(send) + CREDIT_W'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= CREDIT_W'(XB_RX_DEPTH);
      has_credit    <= 1'b1;
    end else begin
      credit_return <= out_credit;
      credits       <= credits_next;
      has_credit    <= (credits_next != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin arbiter
  // --------------------------------------------------------------------------
  logic [SLICES-1:0] request;
  logic [SLICES-1:0] priority_mask;
  logic [SLICES-1:0] masked_request;
  logic [SLICES-1:0] candidates;
  logic [SLICES-1:0] lower_request;
  logic [SLICES-1:0] grant_above;

  // The credit check gates only the send, so the select does not wait for it.
  assign request        = nonempty;
  assign masked_request = request & priority_mask;
  assign candidates     = (masked_request != '0) ? masked_request : request;
  assign send           = (request != '0) && has_credit;

  // Lowest candidate wins
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int source = 0; source < SLICES; source++) begin
      lower_request[source] = seen;
      seen = seen || candidates[source];
    end
  end

  assign grant = candidates & ~lower_request;

  // Sources above the winner go first next time
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int source = 0; source < SLICES; source++) begin
      grant_above[source] = seen;
      seen = seen || grant[source];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (send) begin
      priority_mask <= grant_above;
    end
  end

  // --------------------------------------------------------------------------
  // Egress register
  // --------------------------------------------------------------------------
  logic [63:0] selected;
  logic        clk_egress;

  always_comb begin
    selected = '0;
    for (int source = 0; source < SLICES; source++) begin
      selected = selected | (head[source] & {64{grant[source]}});
    end
  end

  tau_clock_gate u_gate_egress (
    .clk       (clk),
    .enable    (send),
    .test_en   (test_se),
    .gated_clk (clk_egress)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk_egress) begin
    out_data <= selected;
  end

  assign busy = (nonempty != '0) || out_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Held off until rst_n has been high for 4 cycles, since it starts random at power-up
  egress_credit_overflow : assert property (
    @(posedge clk) (rst_n && $past(rst_n, 3)) |-> !(credit_return && !send && credits == CREDIT_W'(XB_RX_DEPTH))
  );

endmodule
