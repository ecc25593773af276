// ----------------------------------------------------------------------------
// tau_slice_tb.sv  Slice smoke testbench with a crossbar loopback
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tau_slice_tb;

  localparam realtime PERIOD     = 0.714ns;
  localparam int      ENTRIES    = 1000;
  localparam int      HUB_DELAY  = 4;
  localparam int      HUB_DEPTH  = tau_pkg::XB_INGRESS_DEPTH;
  localparam int      RX_DEPTH   = tau_pkg::XB_RX_DEPTH;
  localparam logic [29:0] KEY_MAX = 30'h3fff_ffff;

  // ---------------------------------------------------------------------------
  // Clock, reset and device
  // ---------------------------------------------------------------------------
  // Included from the project's root, where the benches are built
  `include "tb/slice/tau_slice_inputs.svh"
  `include "tb/slice/tau_slice_outputs.svh"

  logic map_ready = 1'b1;

  always #(PERIOD / 2) clk = !clk;

  tau_slice dut (.*);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("MISS %s", name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Crossbar loopback: ingress queue, fixed delay, egress credits
  // ---------------------------------------------------------------------------
  logic [63:0] hub_queue [$];
  int          hub_age [$];
  int          rx_credits = RX_DEPTH;
  int          hub_in_flight;

  always @(negedge clk) begin
    xb_tx_credit = 1'b0;
    xb_rx_valid  = 1'b0;
    if (!rst_n) begin
      hub_queue.delete();
      hub_age.delete();
      rx_credits = RX_DEPTH;
    end else begin
      if (xb_rx_credit) begin
        rx_credits++;
      end
      foreach (hub_age[index]) begin
        hub_age[index]++;
      end
      if (hub_queue.size() > 0 && hub_age[0] >= HUB_DELAY && rx_credits > 0) begin
        xb_rx_valid  = 1'b1;
        xb_rx_data   = hub_queue.pop_front();
        void'(hub_age.pop_front());
        xb_tx_credit = 1'b1;
        rx_credits--;
      end
      if (xb_tx_valid) begin
        if (hub_queue.size() >= HUB_DEPTH) begin
          $display("MISS hub ingress overrun");
          failed++;
        end
        hub_queue.push_back(xb_tx_data);
        hub_age.push_back(0);
      end
    end
  end

  assign hub_in_flight = hub_queue.size() + (xb_rx_valid ? 1 : 0);

  // ---------------------------------------------------------------------------
  // Entry fields and reference model
  // ---------------------------------------------------------------------------
  function automatic logic [29:0] key_of(input logic [63:0] entry);
    return entry[63:34];
  endfunction

  function automatic logic [63:0] random_fields(input logic [29:0] key);
    logic [63:0] entry;
    entry        = {$urandom, $urandom};
    entry[63:34] = key;
    entry[9:6]   = 4'd0;
    return entry;
  endfunction

  function automatic int max8(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  function automatic int sum8(input int first, input int second);
    return (first + second > 255) ? 255 : first + second;
  endfunction

  logic signed [15:0] rotation [9];
  logic signed [19:0] translation [3];
  int                 age_limit;

  function automatic bit transform(input logic [63:0] entry, output logic [63:0] result);
    int       coordinate [3];
    longint   accumulator;
    longint   moved;
    logic [29:0] key;
    key = entry[63:34];
    for (int axis = 0; axis < 3; axis++) begin
      coordinate[axis] = 0;
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        coordinate[axis] |= int'(key[3*bit_index + axis]) << bit_index;
      end
    end
    result = entry;
    for (int axis = 0; axis < 3; axis++) begin
      accumulator = longint'(translation[axis]) * 128;
      for (int column = 0; column < 3; column++) begin
        accumulator += longint'(rotation[3*axis + column]) * (2 * coordinate[column] + 1);
      end
      moved = accumulator >>> 15;
      if (moved < 0 || moved > 1023) begin
        return 1'b0;
      end
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        result[34 + 3*bit_index + axis] = moved[bit_index];
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] combine_prior(input logic [63:0] first, input logic [63:0] second);
    logic [63:0] result;
    result        = first;
    result[33:26] = 8'(max8(first[33:26], second[33:26]));
    result[25:18] = 8'(max8(first[25:18], second[25:18]));
    result[17:10] = 8'(sum8(first[17:10], second[17:10]));
    result[9:6]   = (first[9:6] < second[9:6]) ? first[9:6] : second[9:6];
    result[5:0]   = first[5:0] | second[5:0];
    return result;
  endfunction

  // Stored map and current lane to the expected new map
  task automatic reference(input logic [63:0] stored [$], input logic [63:0] current [$],
                           output logic [63:0] expected [$], output int volume_drops,
                           output int aged_drops);
    logic [63:0] moved [$];
    logic [63:0] run [$];
    logic [63:0] entry;
    int          run_index;
    int          current_index;
    int          new_age;

    volume_drops = 0;
    aged_drops   = 0;
    foreach (stored[index]) begin
      if (transform(stored[index], entry)) begin
        moved.push_back(entry);
      end else begin
        volume_drops++;
      end
    end
    moved.sort() with (item[63:34]);
    foreach (moved[index]) begin
      if (run.size() > 0 && key_of(run[$]) == key_of(moved[index])) begin
        run[$] = combine_prior(run[$], moved[index]);
      end else begin
        run.push_back(moved[index]);
      end
    end

    expected.delete();
    run_index     = 0;
    current_index = 0;
    while (run_index < run.size() || current_index < current.size()) begin
      if (current_index >= current.size()
          || (run_index < run.size() && key_of(run[run_index]) < key_of(current[current_index]))) begin
        entry   = run[run_index];
        new_age = int'(entry[9:6]) + 1;
        if (new_age < age_limit) begin
          entry[9:6] = 4'(new_age);
          expected.push_back(entry);
        end else begin
          aged_drops++;
        end
        run_index++;
      end else if (run_index >= run.size() || key_of(current[current_index]) < key_of(run[run_index])) begin
        entry      = current[current_index];
        entry[9:6] = 4'd0;
        expected.push_back(entry);
        current_index++;
      end else begin
        entry         = combine_prior(run[run_index], current[current_index]);
        entry[9:6]    = 4'd0;
        expected.push_back(entry);
        run_index++;
        current_index++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Configuration bus
  // ---------------------------------------------------------------------------
  task automatic write_config(input logic [4:0] address, input logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr  = address;
    cfg_data  = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic configure();
    for (int index = 0; index < 9; index++) begin
      write_config(5'(index), {16'd0, 16'(rotation[index])});
    end
    for (int index = 0; index < 3; index++) begin
      write_config(5'(9 + index), {12'd0, 20'(translation[index])});
    end
    write_config(5'd12, 32'(age_limit));
    write_config(5'd13, 32'd0);
    for (int index = 0; index < 7; index++) begin
      write_config(5'(16 + index), {2'd0, KEY_MAX});
    end
    write_config(5'd23, 32'd7);
  endtask

  // ---------------------------------------------------------------------------
  // Frame
  // ---------------------------------------------------------------------------
  string       phase_name [5] = '{"idle", "distribute", "prefix", "scatter", "merge"};
  int          phase_cycles [5];
  int          pass_cycles [6];
  bit          count_phases;

  always @(posedge clk) begin
    if (count_phases) begin
      phase_cycles[dut.u_ctrl.phase]++;
      if (dut.u_ctrl.phase == 3'd2 || dut.u_ctrl.phase == 3'd3) begin
        pass_cycles[dut.u_ctrl.pass]++;
      end
    end
  end

  task automatic read_stat(input int index, output int value);
    @(negedge clk);
    ctl_stat_sel = 4'(index);
    @(negedge clk);
    @(negedge clk);
    value = int'(ctl_stat_data);
  endtask

  task automatic run_frame(input string name, input logic [63:0] current [$],
                           input logic [63:0] expected [$], input int stored_count,
                           input int volume_drops, input int aged_drops, input int order_drops,
                           input int merge_drops, input bit random_stalls);
    logic [63:0] received [$];
    int          cycles;
    int          quiet;
    int          value;
    int          bound;
    bit          released;
    bit          identical;

    foreach (phase_cycles[index]) begin
      phase_cycles[index] = 0;
    end
    foreach (pass_cycles[index]) begin
      pass_cycles[index] = 0;
    end

    configure();
    @(negedge clk);
    ctl_start = 1'b1;
    @(negedge clk);
    ctl_start    = 1'b0;
    count_phases = 1'b1;

    fork
      // Barrier and completion
      begin
        cycles   = 1;
        quiet    = 0;
        released = 1'b0;
        while (!ctl_done && cycles < 100000) begin
          @(negedge clk);
          cycles++;
          ctl_release = 1'b0;
          if (!released) begin
            quiet = (ctl_sent && ctl_rx_idle && hub_in_flight == 0) ? quiet + 1 : 0;
            if (quiet == 4) begin
              ctl_release = 1'b1;
              released = 1'b1;
            end
          end
        end
        ctl_release = 1'b0;
      end

      // Current lane, driven and sampled on the falling edge
      begin
        int index;
        bit ready;
        index = 0;
        while (index <= current.size()) begin
          @(negedge clk);
          cur_valid = !random_stalls || ($urandom_range(3) != 0);
          cur_last  = (index == current.size());
          cur_data  = (index == current.size()) ? 64'd0 : current[index];
          ready     = cur_ready;
          if (cur_valid && ready) begin
            index++;
          end
        end
        @(negedge clk);
        cur_valid = 1'b0;
        cur_last  = 1'b0;
      end

      // Map lane
      begin
        bit finished;
        finished = 1'b0;
        while (!finished) begin
          @(negedge clk);
          map_ready = !random_stalls || ($urandom_range(3) != 0);
          if (map_valid && map_ready) begin
            if (map_last) begin
              finished = 1'b1;
            end else begin
              received.push_back(map_data);
            end
          end
        end
        @(negedge clk);
        map_ready = 1'b1;
      end
    join

    count_phases = 1'b0;

    // Results
    identical = (received.size() == expected.size());
    foreach (expected[index]) begin
      if (index < received.size() && received[index] !== expected[index]) begin
        if (identical) begin
          $display("MISS %s: entry %0d is %h, expected %h", name, index, received[index], expected[index]);
        end
        identical = 1'b0;
      end
    end
    check(identical, $sformatf("%s: map lane, %0d entries against %0d expected", name,
                             received.size(), expected.size()));
    check(ctl_done, {name, ": done"});

    bound = 7 * stored_count + current.size() + 400;
    $display("%s: N %0d, M %0d, frame cycles %0d, bound %0d", name, stored_count, current.size(),
             cycles, bound);
    $display("%s: distribute %0d, pass 1..5 %0d %0d %0d %0d %0d, merge %0d", name,
             phase_cycles[1], pass_cycles[1], pass_cycles[2], pass_cycles[3], pass_cycles[4],
             pass_cycles[5], phase_cycles[4]);
    if (!random_stalls) begin
      check(cycles <= bound, $sformatf("%s: %0d cycles within 7N + M + 400 = %0d", name, cycles, bound));
    end

    read_stat(0, value);
    check(value == expected.size(), $sformatf("%s: map count %0d", name, value));
    read_stat(1, value);
    check(value == stored_count, $sformatf("%s: read count %0d", name, value));
    read_stat(2, value);
    check(value == volume_drops, $sformatf("%s: volume drops %0d, expected %0d", name, value, volume_drops));
    read_stat(3, value);
    check(value == stored_count - volume_drops, $sformatf("%s: received %0d", name, value));
    read_stat(5, value);
    check(value == current.size() - order_drops, $sformatf("%s: current count %0d", name, value));
    read_stat(6, value);
    check(value == order_drops, $sformatf("%s: order drops %0d, expected %0d", name, value, order_drops));
    read_stat(7, value);
    check(value == aged_drops, $sformatf("%s: aged drops %0d, expected %0d", name, value, aged_drops));
    read_stat(9, value);
    check(value == expected.size(), $sformatf("%s: output count %0d", name, value));
    read_stat(8, value);
    check(value == merge_drops, $sformatf("%s: merge drops %0d, expected %0d", name, value, merge_drops));
    check(ctl_flag_merge == (merge_drops > 0), {name, ": merge overflow flag"});
    check(!ctl_flag_overflow, {name, ": no receive overflow flag"});
    check(ctl_flag_order == (order_drops > 0), {name, ": order flag"});
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  task automatic run_bist(input bit buffer, input bit expect_fail);
    int cycles;
    @(negedge clk);
    mbist_buffer = buffer;
    mbist_start  = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!mbist_done && cycles < 10000);
    mbist_clear = 1'b1;
    @(negedge clk);
    mbist_clear = 1'b0;
    check(mbist_done && !mbist_busy, $sformatf("BIST buffer %0d: done after %0d cycles", buffer, cycles));
    if (expect_fail) begin
      check(mbist_fail[8*buffer +: 8] == 8'hff, $sformatf("BIST buffer %0d: every macro fails (%h)",
                                                          buffer, mbist_fail));
    end else begin
      check(mbist_fail == 16'd0, $sformatf("BIST buffer %0d: no fail (%h)", buffer, mbist_fail));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  function automatic void random_keys(input int count, input logic [63:0] stored [$],
                                      input int repeated, output logic [63:0] entries [$]);
    bit          taken [logic [29:0]];
    logic [29:0] keys [$];
    logic [29:0] key;
    while (keys.size() < count) begin
      if (keys.size() < repeated && stored.size() > 0) begin
        key = key_of(stored[$urandom_range(stored.size() - 1)]);
      end else begin
        key = 30'($urandom) % KEY_MAX;
      end
      if (!taken.exists(key)) begin
        taken[key] = 1'b1;
        keys.push_back(key);
      end
    end
    keys.sort();
    entries.delete();
    foreach (keys[index]) begin
      entries.push_back(random_fields(keys[index]));
    end
  endfunction

  logic [63:0] stored [$];
  logic [63:0] current [$];
  logic [63:0] expected [$];
  logic [63:0] none [$];
  logic [63:0] lane [$];
  int          volume_drops;
  int          aged_drops;
  int          merge_drops;
  int          value;
  bit          sram_fault;

  initial begin
    sram_fault = $test$plusargs("sram_fault");
    for (int index = 0; index < 9; index++) begin
      rotation[index] = (index % 4 == 0) ? 16'sh4000 : 16'sh0000;
    end
    foreach (translation[index]) begin
      translation[index] = 20'sd0;
    end
    age_limit = 15;

    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Memory BIST on both buffers
    run_bist(1'b0, sram_fault);
    run_bist(1'b1, sram_fault);

    // A stuck bit corrupts every frame, so the fault run ends after BIST
    if (sram_fault) begin
      $display("%0d passed, %0d failed", passed, failed);
      if (failed == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end

    // Frame 1: empty stored map
    random_keys(ENTRIES, none, 0, current);
    reference(none, current, expected, volume_drops, aged_drops);
    run_frame("frame 1", current, expected, 0, volume_drops, aged_drops, 0, 0, 1'b0);
    stored = expected;

    // Frame 2: identity transform, half of the current keys already stored
    random_keys(ENTRIES, stored, ENTRIES / 2, current);
    reference(stored, current, expected, volume_drops, aged_drops);
    run_frame("frame 2", current, expected, stored.size(), volume_drops, aged_drops, 0, 0, 1'b0);
    stored = expected;

    // Frame 3: a quarter turn about z and one voxel along y, empty lane, stalls
    rotation[0]    = 16'sh0000;
    rotation[1]    = -16'sh4000;
    rotation[3]    = 16'sh4000;
    rotation[4]    = 16'sh0000;
    translation[0] = 20'sd262144;
    translation[1] = 20'sd256;
    reference(stored, none, expected, volume_drops, aged_drops);
    run_frame("frame 3", none, expected, stored.size(), volume_drops, aged_drops, 0, 0, 1'b1);
    stored = expected;

    // Frame 4: identity, lane with a repeated key, a step back and a last key out of range
    for (int index = 0; index < 9; index++) begin
      rotation[index] = (index % 4 == 0) ? 16'sh4000 : 16'sh0000;
    end
    foreach (translation[index]) begin
      translation[index] = 20'sd0;
    end
    random_keys(200, stored, 50, current);
    reference(stored, current, expected, volume_drops, aged_drops);
    lane = current;
    lane.insert(100, current[99]);
    lane.insert(150, current[10]);
    lane.push_back(random_fields(KEY_MAX));
    run_frame("frame 4", lane, expected, stored.size(), volume_drops, aged_drops, 3, 0, 1'b0);
    stored = expected;

    // Frame 5: more than 2048 outputs, the highest keys are dropped
    random_keys(2048 - stored.size() + 300, stored, 0, current);
    reference(stored, current, expected, volume_drops, aged_drops);
    merge_drops = expected.size() - 2048;
    expected    = expected[0:2047];
    run_frame("frame 5", current, expected, stored.size(), volume_drops, aged_drops, 0, merge_drops, 1'b0);

    // BIST session ended early
    @(negedge clk);
    mbist_buffer = 1'b1;
    mbist_start  = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    repeat (100) @(negedge clk);
    check(mbist_busy && !mbist_done, "BIST abort: busy before the abort");
    mbist_abort = 1'b1;
    @(negedge clk);
    mbist_abort = 1'b0;
    mbist_clear = 1'b1;
    @(negedge clk);
    mbist_clear = 1'b0;
    check(!mbist_busy && !mbist_done, "BIST abort: idle and not done after the abort");
    read_stat(0, value);
    check(value == 0, $sformatf("BIST abort: stored count cleared (%0d)", value));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("MISS watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
