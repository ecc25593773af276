// ----------------------------------------------------------------------------
// tau_lane_fifo.sv  Lane FIFO behind the current port registers
// ----------------------------------------------------------------------------
module tau_lane_fifo #(
  parameter int WIDTH   = 65,
  parameter int DEPTH   = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_se,

  input  logic               in_valid,
  input  logic [WIDTH-1:0]   in_data,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [WIDTH-1:0]   out_data,
  output logic [COUNT_W-1:0] count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count_q;
  logic [WIDTH-1:0]     entry_data [DEPTH];
  logic                 push;
  logic                 pop;

  // The port's ready keeps an entry free for every beat it lets in, so a
  // push is never refused.
  assign push      = in_valid;
  assign pop       = out_valid && out_ready;
  assign out_valid = count_q != '0;
  assign out_data  = entry_data[read_pointer];
  assign count     = count_q;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count_q       <= '0;
    end else begin
      if (push) begin
        write_pointer <= (32'(write_pointer) == DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (32'(read_pointer) == DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // Entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clock;

    tau_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (32'(write_pointer) == slot)),
      .test_en   (test_se),
      .gated_clk (entry_clock)
    );

    logic [WIDTH-1:0] slot_data;

    always_ff @(posedge entry_clock) begin
      slot_data <= in_data;
    end

    assign entry_data[slot] = slot_data;
  end

  // Checks
  // Held off until rst_n has been high for 4 cycles, since it starts random at power-up
  lane_fifo_overrun : assert property (
    @(posedge clk) (rst_n && $past(rst_n, 3)) |-> !(push && !pop && 32'(count_q) == DEPTH)
  );

endmodule
