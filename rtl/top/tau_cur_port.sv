// ----------------------------------------------------------------------------
// tau_cur_port.sv  Current lane capture register and registered ready
// ----------------------------------------------------------------------------
module tau_cur_port #(
  parameter int WIDTH   = 65,
  parameter int DEPTH   = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [WIDTH-1:0]   in_data,

  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data,
  input  logic [COUNT_W-1:0] fifo_count
);

  logic             ready_q;
  logic             capture_valid;
  logic [WIDTH-1:0] capture_data;
  logic [2:0]       claimed;

  assign in_ready  = ready_q;
  assign out_valid = capture_valid;
  assign out_data  = capture_data;

  // Ready from the FIFO's own count, never from in_valid
  // The count does not see this cycle's read, which can come from a register
  // a long wire away, so the beat in the capture register and one more that
  // ready_q may let in are both charged against the free entries.
  assign claimed = 3'(capture_valid) + 3'(ready_q);

  // ready_q is set in reset, so that cur_ready rises in the first cycle after
  // the reset gate opens. The capture flag takes rst_n for the same reason,
  // so that nothing is captured while the gate holds the port shut.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= (32'(fifo_count) + 32'(claimed)) < DEPTH;
    end
  end

  // Capture registers
  // in_valid and in_data reach their flops through one gate: in_valid as the
  // select of an AND with the registered ready, in_data through the enable
  // multiplexer that ready_q selects.
  always_ff @(posedge clk) begin
    capture_valid <= in_valid && ready_q && rst_n;
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      capture_data <= in_data;
    end
  end

endmodule
