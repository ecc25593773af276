// ----------------------------------------------------------------------------
// tau_scan_checker.sv  Scan flush driver and checker for every chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tau_scan_checker #(
  parameter int CHAINS = 2
) (
  input  logic              test_clk,
  output logic [CHAINS-1:0] test_si,
  input  logic [CHAINS-1:0] test_so,
  output logic              done,
  output logic              failed
);

  // Flush pattern of each chain
  // Alternating bits and 0011 catch a stuck or inverted chain, the walking
  // bits one of the wrong length, and the chain's own index (each bit then its
  // complement) a chain swapped with or shorted to another.
  localparam int PATTERN_BITS = 240;
  localparam int SHOWN_ERRORS = 4;

  function automatic logic pattern_bit(input int chain, input int position);
    int offset;
    if (position < 0 || position >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (position < 48) begin
      return position[0];
    end
    if (position < 96) begin
      offset = position - 48;
      return offset[1];
    end
    if (position < 160) begin
      return position == 127;
    end
    if (position < 224) begin
      return position != 191;
    end
    offset = position - 224;
    return chain[7 - offset / 2] ^ offset[0];
  endfunction

  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int longest;

  // Chain lengths traced from the netlist
  initial begin : read_lengths
    int chains;
    int value;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL  plusarg +chains=%0d missing or not %0d", chains, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL  plusarg +chain_length_%0d missing", chain);
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN FAIL  plusarg +chain_invert_%0d missing", chain);
      end
      invert[chain] = value[0];
      errors[chain] = 0;
      checked[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // Shift and compare
  // After shift edge n, the output of a chain of length L holds input bit
  // n - L, inverted once for every flop and inverter on the way.
  initial begin : flush
    logic expected;
    done = 1'b0;
    failed = 1'b0;
    test_si = '0;
    #1;
    for (int shift = 0; shift <= longest + PATTERN_BITS; shift++) begin
      if (shift > 0) begin
        @(negedge test_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain] && shift - length[chain] < PATTERN_BITS) begin
          expected = pattern_bit(chain, shift - length[chain]) ^ invert[chain];
          checked[chain]++;
          if (test_so[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= SHOWN_ERRORS) begin
              $display("SCAN ERROR  chain %0d shift %0d: test_so %b, expected %b (pattern bit %0d)",
                       chain, shift, test_so[chain], expected, shift - length[chain]);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        test_si[chain] = pattern_bit(chain, shift);
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        failed = 1'b1;
        $error("SCAN FAIL  chain %0d of %0d flops: %0d of %0d bits wrong", chain, length[chain],
               errors[chain], checked[chain]);
      end else begin
        $display("SCAN PASS  chain %0d of %0d flops: %0d bits", chain, length[chain], checked[chain]);
      end
    end
    done = 1'b1;
  end

endmodule
