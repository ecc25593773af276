// ----------------------------------------------------------------------------
// tau_reset_sync.sv  Reset synchronizer with a two-flop release pipeline
// ----------------------------------------------------------------------------
module tau_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_sync_n,
  output logic rst_n
);

  logic [1:0] sync_q;
  logic [1:0] pipe_q;

  // Synchronizer: asserted asynchronously, released on the clock
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  assign rst_sync_n = sync_q[1];

  // Release pipeline
  always_ff @(posedge clk) begin
    pipe_q <= {pipe_q[0], sync_q[1]};
  end

  assign rst_n = pipe_q[1];

endmodule
