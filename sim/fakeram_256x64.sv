// ----------------------------------------------------------------------------
// fakeram_256x64.sv  Simulation model of the 256x64 SRAM macro
// ----------------------------------------------------------------------------
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic        stuck_bit;

  // Fault injection: bit 0 of every word reads as 1
  initial begin
    stuck_bit = $test$plusargs("sram_fault");
  end

  // Access
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | {63'd0, stuck_bit};
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
