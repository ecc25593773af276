// ----------------------------------------------------------------------------
// tau_scan_capture.sv  Shift-capture-shift driver and checker
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tau_scan_capture #(
  parameter int CHAINS     = 2,
  parameter int INPUT_BITS = 1
) (
  input  logic                  test_clk,
  output logic                  test_se,
  output logic [CHAINS-1:0]     test_si,
  input  logic [CHAINS-1:0]     test_so,
  output logic [INPUT_BITS-1:0] inputs,
  output logic                  done,
  output logic                  failed
);

  // Scan flops of the netlist in chain order, traced by scan_chains.py
  `include "scan_flops.svh"

  localparam int SHOWN_ERRORS = 4;

  int patterns;
  int seed;
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  bit   [FLOP_LONGEST-1:0] shifted  [CHAINS];
  logic                    expected [CHAINS][FLOP_LONGEST];
  bit                      judged   [CHAINS][FLOP_LONGEST];

  // Counts by chain
  int load_errors   [CHAINS];
  int compared      [CHAINS];
  int errors        [CHAINS];
  int judged_total  [CHAINS];
  int captured_zero [CHAINS];
  int captured_one  [CHAINS];
  int changed       [CHAINS];
  int held          [CHAINS];
  int unknown       [CHAINS];

  // ==========================================================================
  // Settings
  // ==========================================================================
  initial begin : read_settings
    int chains;
    int value;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS || FLOP_CHAINS != CHAINS) begin
      $fatal(1, "CAPTURE FAIL  plusarg +chains=%0d or flop list of %0d chains, %0d expected", chains,
             FLOP_CHAINS, CHAINS);
    end
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1) begin
      $fatal(1, "CAPTURE FAIL  plusarg +patterns missing");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > FLOP_LONGEST) begin
        $fatal(1, "CAPTURE FAIL  plusarg +chain_length_%0d missing or longer than the flop list", chain);
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value)) begin
        $fatal(1, "CAPTURE FAIL  plusarg +chain_invert_%0d missing", chain);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Loaded state: flop p holds the bit shifted in longest - 1 - p shifts
  // before the end of the load, through the inversions from test_si to it.
  task automatic check_load();
    logic stored;
    logic wanted;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        stored = ~flop_pins[chain][position][0];
        wanted = shifted[chain][longest - 1 - position] ^ invert[chain] ^ flop_parity[chain][position];
        if (stored !== wanted) begin
          load_errors[chain]++;
          if (load_errors[chain] <= SHOWN_ERRORS) begin
            $display("CAPTURE ERROR  chain %0d flop %0d loaded %b, expected %b", chain, position, stored, wanted);
          end
        end
      end
    end
  endtask

  // Value each flop should hold after the capture edge: its D pin where its
  // clock rose, its loaded value where a clock gate kept the clock low.
  task automatic predict_capture();
    logic data;
    logic clock_before;
    logic stored;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        {data, clock_before, stored} = flop_pins[chain][position];
        stored = ~stored;
        judged[chain][position] = 1'b0;
        if (clock_before !== 1'b0 || $isunknown(flop_clock[chain][position])) begin
          unknown[chain]++;
        end else if (flop_clock[chain][position] == 1'b0) begin
          held[chain]++;
          expected[chain][position] = stored;
          judged[chain][position] = !$isunknown(stored);
        end else if ($isunknown(data)) begin
          unknown[chain]++;
        end else begin
          expected[chain][position] = data;
          judged[chain][position] = 1'b1;
          captured_zero[chain] += data == 1'b0;
          captured_one[chain] += data == 1'b1;
          changed[chain] += data !== stored;
        end
        judged_total[chain] += judged[chain][position];
      end
    end
  endtask

  // After unload shift k the output of a chain of length L shows flop L - 1 - k
  task automatic compare_output(input int shift);
    int   position;
    logic wanted;
    for (int chain = 0; chain < CHAINS; chain++) begin
      position = length[chain] - 1 - shift;
      if (position >= 0 && judged[chain][position]) begin
        wanted = expected[chain][position] ^ flop_parity[chain][position];
        compared[chain]++;
        if (test_so[chain] !== wanted) begin
          errors[chain]++;
          if (errors[chain] <= SHOWN_ERRORS) begin
            $display("CAPTURE ERROR  chain %0d flop %0d: test_so %b, expected %b", chain, position, test_so[chain],
                     wanted);
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift, capture, shift
  // ==========================================================================
  initial begin : run
    int unused;
    done = 1'b0;
    failed = 1'b0;
    test_se = 1'b1;
    test_si = '0;
    inputs = '0;
    #1;
    unused = $urandom(seed);
    set_flop_parity();
    for (int chain = 0; chain < CHAINS; chain++) begin
      load_errors[chain] = 0;
      compared[chain] = 0;
      errors[chain] = 0;
      judged_total[chain] = 0;
      captured_zero[chain] = 0;
      captured_one[chain] = 0;
      changed[chain] = 0;
      held[chain] = 0;
      unknown[chain] = 0;
    end

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int shift = 0; shift < longest; shift++) begin
          shifted[chain][shift] = pattern < patterns ? 1'($urandom) : 1'b0;
        end
      end

      // Unload the last capture while the next pattern goes in
      for (int shift = 0; shift < longest; shift++) begin
        @(negedge test_clk);
        test_se = 1'b1;
        if (pattern > 0) begin
          compare_output(shift);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          test_si[chain] = shifted[chain][shift];
        end
      end
      if (pattern == patterns) begin
        break;
      end

      // One capture edge with the functional inputs set. The pins are read
      // after the inputs settle, and the clocks in the high phase of the edge.
      @(negedge test_clk);
      test_se = 1'b0;
      for (int bit_index = 0; bit_index < INPUT_BITS; bit_index++) begin
        inputs[bit_index] = 1'($urandom);
      end
      #1;
      read_flop_pins();
      check_load();
      @(posedge test_clk);
      #1;
      read_flop_clocks();
      predict_capture();
    end

    // Verdict
    // A chain passes only with both values captured and some flop changed by
    // the capture, so that a flop that holds or shifts instead shows.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || load_errors[chain] != 0 || compared[chain] != judged_total[chain]
          || captured_zero[chain] == 0 || captured_one[chain] == 0 || changed[chain] == 0) begin
        failed = 1'b1;
        $error("CAPTURE FAIL  chain %0d of %0d flops: %0d of %0d bits wrong, %0d load errors, captured %0d zeros and %0d ones, %0d changed",
               chain, length[chain], errors[chain], compared[chain], load_errors[chain], captured_zero[chain],
               captured_one[chain], changed[chain]);
      end else begin
        $display("CAPTURE PASS  chain %0d of %0d flops: %0d bits compared, captured %0d zeros and %0d ones (%0d changed), %0d held by a closed clock gate, %0d unknown",
                 chain, length[chain], compared[chain], captured_zero[chain], captured_one[chain], changed[chain],
                 held[chain], unknown[chain]);
      end
    end
    done = 1'b1;
  end

endmodule
