// ----------------------------------------------------------------------------
// tau_sync.sv  Two-flop synchronizer for one bit
// ----------------------------------------------------------------------------
module tau_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // The stages carry no reset, so nothing but the clock gates the first stage.
  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q[0] <= data_in;
    sync_q[1] <= sync_q[0];
  end

  assign data_out = sync_q[1];

endmodule
