// ----------------------------------------------------------------------------
// tau_merge_tb.sv  Unit testbench of the run and lane merge
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tau_merge_tb;

  import tau_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------
  localparam realtime PERIOD = 0.714ns;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [4:0]  age_limit = 5'd15;
  logic        run_valid = 1'b0;
  logic        run_ready;
  logic        run_end = 1'b0;
  logic [63:0] run_entry = '0;
  logic        cur_valid = 1'b0;
  logic        cur_ready;
  logic        cur_end = 1'b0;
  logic [63:0] cur_entry = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        out_end;
  logic [63:0] out_entry;
  logic        aged_drop;
  logic        busy;

  always #(PERIOD / 2) clk = ~clk;

  tau_merge dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_se   (1'b0),
    .age_limit (age_limit),
    .run_valid (run_valid),
    .run_ready (run_ready),
    .run_end   (run_end),
    .run_entry (run_entry),
    .cur_valid (cur_valid),
    .cur_ready (cur_ready),
    .cur_end   (cur_end),
    .cur_entry (cur_entry),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_end   (out_end),
    .out_entry (out_entry),
    .aged_drop (aged_drop),
    .busy      (busy)
  );

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  typedef logic [63:0] entry_t;
  typedef entry_t      entry_list_t[$];

  function automatic logic [29:0] key_of(input entry_t entry);
    return entry[63:34];
  endfunction

  function automatic int larger(input int first, input int second);
    return first > second ? first : second;
  endfunction

  function automatic int smaller(input int first, input int second);
    return first < second ? first : second;
  endfunction

  function automatic entry_t make_entry(
    input logic [29:0] key,
    input int          height,
    input int          intensity,
    input int          hits,
    input int          age,
    input int          flags
  );
    return {key, 8'(height), 8'(intensity), 8'(hits), 4'(age), 6'(flags)};
  endfunction

  // Joins two entries of one key: larger height and intensity, hits added
  // up to 255, flags ORed, and the given age
  function automatic entry_t join_entries(input entry_t first, input entry_t second, input int age);
    return make_entry(key_of(first),
                      larger(first[33:26], second[33:26]),
                      larger(first[25:18], second[25:18]),
                      smaller(int'(first[17:10]) + int'(second[17:10]), 255),
                      age,
                      first[5:0] | second[5:0]);
  endfunction

  // Expected outputs of one frame, and the number of entries aged out
  function automatic int merge_reference(
    input  entry_list_t run,
    input  entry_list_t current,
    input  int          limit,
    output entry_list_t result
  );
    entry_list_t combined;
    int          bound;
    int          drops;
    int          run_index;
    int          cur_index;
    int          age;

    foreach (run[index]) begin
      if (combined.size() > 0 && key_of(combined[$]) == key_of(run[index])) begin
        combined[$] = join_entries(combined[$], run[index],
                                   smaller(combined[$][9:6], run[index][9:6]));
      end else begin
        combined.push_back(run[index]);
      end
    end

    bound     = smaller(limit, 16);
    drops     = 0;
    run_index = 0;
    cur_index = 0;
    result    = {};
    while (run_index < combined.size() || cur_index < current.size()) begin
      if (cur_index >= current.size()
          || (run_index < combined.size() && key_of(combined[run_index]) < key_of(current[cur_index]))) begin
        age = int'(combined[run_index][9:6]) + 1;
        if (age >= bound) begin
          drops++;
        end else begin
          result.push_back({combined[run_index][63:10], 4'(age), combined[run_index][5:0]});
        end
        run_index++;
      end else if (run_index >= combined.size()
                   || key_of(current[cur_index]) < key_of(combined[run_index])) begin
        result.push_back({current[cur_index][63:10], 4'd0, current[cur_index][5:0]});
        cur_index++;
      end else begin
        result.push_back(join_entries(combined[run_index], current[cur_index], 0));
        run_index++;
        cur_index++;
      end
    end
    return drops;
  endfunction

  // --------------------------------------------------------------------------
  // Frame queues
  // --------------------------------------------------------------------------
  logic [64:0] run_beats[$];
  logic [64:0] cur_beats[$];
  logic [64:0] expected[$];
  int          expected_drops[$];
  logic [4:0]  frame_limits[$];
  int          frames_added = 0;
  int          entries_added = 0;

  task automatic add_frame(input entry_list_t run, input entry_list_t current, input int limit);
    entry_list_t result;
    int          drops;
    drops = merge_reference(run, current, limit, result);
    foreach (run[index]) begin
      run_beats.push_back({1'b0, run[index]});
    end
    run_beats.push_back({1'b1, 64'($urandom()) << 32});
    foreach (current[index]) begin
      cur_beats.push_back({1'b0, current[index]});
    end
    cur_beats.push_back({1'b1, 64'($urandom())});
    foreach (result[index]) begin
      expected.push_back({1'b0, result[index]});
    end
    expected.push_back({1'b1, 64'd0});
    expected_drops.push_back(drops);
    frame_limits.push_back(5'(limit));
    frames_added++;
    entries_added += run.size() + current.size();
  endtask

  // --------------------------------------------------------------------------
  // Frame generators
  // --------------------------------------------------------------------------
  int hits_high_percent = 10;

  function automatic entry_t random_entry(input logic [29:0] key);
    int hits;
    hits = ($urandom_range(99) < hits_high_percent) ? $urandom_range(255, 180) : $urandom_range(255);
    return make_entry(key, $urandom_range(255), $urandom_range(255), hits,
                      $urandom_range(15), $urandom_range(63));
  endfunction

  // Sorted run of count entries over space keys; repeats give equal keys
  function automatic entry_list_t random_run(input int count, input logic [29:0] base, input int space);
    logic [29:0] keys[$];
    entry_list_t run;
    for (int index = 0; index < count; index++) begin
      keys.push_back(base + 30'($urandom_range(space - 1)));
    end
    keys.sort();
    foreach (keys[index]) begin
      run.push_back(random_entry(keys[index]));
    end
    return run;
  endfunction

  // Strictly ascending lane of at most count entries
  function automatic entry_list_t random_lane(input int count, input logic [29:0] base, input int space);
    logic [29:0] keys[$];
    logic [29:0] unique_keys[$];
    entry_list_t lane;
    for (int index = 0; index < count; index++) begin
      keys.push_back(base + 30'($urandom_range(space - 1)));
    end
    unique_keys = keys.unique();
    unique_keys.sort();
    foreach (unique_keys[index]) begin
      lane.push_back(random_entry(unique_keys[index]));
    end
    return lane;
  endfunction

  function automatic int random_limit();
    case ($urandom_range(5))
      0:       return 0;
      1:       return 1;
      2:       return 15;
      3:       return 16;
      4:       return 31;
      default: return $urandom_range(31);
    endcase
  endfunction

  task automatic add_random_frame(input int max_run, input int max_lane);
    int          space;
    logic [29:0] base;
    space = $urandom_range(max_run + max_lane + 4, 1);
    base  = ($urandom_range(3) == 0) ? 30'h3FFF_FFFF - 30'(space) : 30'($urandom());
    if ($urandom_range(3) == 0) begin
      space = $urandom_range(8, 1);
    end
    add_frame(random_run($urandom_range(max_run), base, space),
              random_lane($urandom_range(max_lane), base, space),
              random_limit());
  endtask

  // --------------------------------------------------------------------------
  // Stream drivers, output monitor and checks
  // --------------------------------------------------------------------------
  // Everything runs on the falling edge. Ready and valid are then stable up
  // to the rising edge at which a transfer happens.
  int  run_gap_percent = 0;
  int  cur_gap_percent = 0;
  int  ready_percent = 100;
  int  ready_hold = 0;

  int  passed = 0;
  int  failed = 0;
  int  drops_seen = 0;
  int  frames_done = 0;
  int  run_ends_taken = 0;
  int  cur_ends_taken = 0;
  logic busy_model = 1'b0;
  longint cycle = 0;
  logic run_withdraw = 1'b0;
  logic cur_withdraw = 1'b0;
  longint frame_first_cycle = -1;
  longint frame_last_cycle = 0;
  int  frame_run_entries = 0;
  int  frame_cur_entries = 0;

  task automatic miss(input string text);
    failed++;
    if (failed <= 12) begin
      $display("MISS cycle %0d frame %0d: %s", cycle, frames_done, text);
    end
  endtask

  always @(negedge clk) begin
    logic run_taken;
    logic cur_taken;
    logic out_taken;
    logic [64:0] item;
    cycle++;

    if (!rst_n) begin
      run_valid <= 1'b0;
      cur_valid <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      // Output ready, random or held low for a stretch
      if (ready_hold > 0) begin
        ready_hold--;
        out_ready = 1'b0;
      end else begin
        out_ready = $urandom_range(99) < ready_percent;
      end

      // Offered beats; a valid beat stays until it is taken
      if (run_withdraw) begin
        run_valid = 1'b0;
      end
      if (cur_withdraw) begin
        cur_valid = 1'b0;
      end
      if (!run_valid && run_beats.size() > 0 && $urandom_range(99) >= run_gap_percent) begin
        run_valid = 1'b1;
        {run_end, run_entry} = run_beats[0];
      end
      if (!cur_valid && cur_beats.size() > 0 && $urandom_range(99) >= cur_gap_percent) begin
        cur_valid = 1'b1;
        {cur_end, cur_entry} = cur_beats[0];
      end

      run_taken = run_valid && run_ready;
      cur_taken = cur_valid && cur_ready;
      out_taken = out_valid && out_ready;

      // Busy follows the first input beat until the end beat is taken
      if (busy !== busy_model) begin
        miss($sformatf("busy %b, expected %b", busy, busy_model));
      end

      // No input of the next frame before this frame has ended
      if ((run_taken && run_ends_taken > frames_done) || (cur_taken && cur_ends_taken > frames_done)) begin
        miss("input taken after its end beat");
      end

      if (run_taken) begin
        void'(run_beats.pop_front());
        run_ends_taken += run_end;
        frame_run_entries += !run_end;
      end
      if (cur_taken) begin
        void'(cur_beats.pop_front());
        cur_ends_taken += cur_end;
        frame_cur_entries += !cur_end;
      end
      if ((run_taken || cur_taken) && frame_first_cycle < 0) begin
        frame_first_cycle = cycle;
      end

      if (aged_drop) begin
        drops_seen++;
      end

      // Output transfer
      if (out_taken) begin
        if (expected.size() == 0) begin
          miss($sformatf("unexpected output end %b entry %h", out_end, out_entry));
        end else begin
          item = expected.pop_front();
          if (out_end !== item[64]) begin
            miss($sformatf("end %b, expected %b (entry %h, expected %h)", out_end, item[64], out_entry, item[63:0]));
          end else if (!out_end && out_entry !== item[63:0]) begin
            miss($sformatf("entry %h, expected %h", out_entry, item[63:0]));
          end else if (out_end && out_entry !== 64'd0) begin
            miss($sformatf("end beat carries %h", out_entry));
          end else begin
            passed++;
          end
        end
        if (out_end) begin
          if (drops_seen !== expected_drops[0]) begin
            miss($sformatf("%0d entries aged out, expected %0d", drops_seen, expected_drops[0]));
          end
          void'(expected_drops.pop_front());
          void'(frame_limits.pop_front());
          if (frame_limits.size() > 0) begin
            age_limit = frame_limits[0];
          end
          drops_seen = 0;
          frames_done++;
          frame_last_cycle  = cycle - frame_first_cycle + 1;
          frame_first_cycle = -1;
          frame_run_entries = 0;
          frame_cur_entries = 0;
        end
      end

      busy_model = (busy_model || run_taken || cur_taken) && !(out_taken && out_end);

      run_withdraw = run_taken;
      cur_withdraw = cur_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  task automatic wait_idle();
    int guard;
    guard = 0;
    while (expected.size() > 0 && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    repeat (4) @(negedge clk);
    if (expected.size() > 0) begin
      miss($sformatf("%0d outputs missing", expected.size()));
      expected.delete();
    end
  endtask

  task automatic set_traffic(input int run_gap, input int cur_gap, input int ready);
    run_gap_percent = run_gap;
    cur_gap_percent = cur_gap;
    ready_percent   = ready;
  endtask

  task automatic start_frames();
    if (frame_limits.size() > 0) begin
      age_limit = frame_limits[0];
    end
  endtask

  // The bound allows for filling the input and output registers
  task automatic measure_rate(input entry_list_t run, input entry_list_t lane);
    add_frame(run, lane, 16);
    start_frames();
    wait_idle();
    $display("rate: %0d run and %0d lane entries merged in %0d cycles, N + M = %0d",
             run.size(), lane.size(), frame_last_cycle, run.size() + lane.size());
    if (frame_last_cycle > run.size() + lane.size() + 4) begin
      miss("merge slower than one input entry per cycle");
    end
  endtask

  initial begin
    entry_list_t run;
    entry_list_t lane;
    entry_list_t none;
    int          limits [5] = '{0, 1, 15, 16, 31};

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Directed frames
    set_traffic(0, 0, 100);
    run = {};
    for (int index = 0; index < 5; index++) begin
      run.push_back(random_entry(30'd100));
    end
    run.push_back(random_entry(30'd200));
    lane = {random_entry(30'd50), random_entry(30'd100), random_entry(30'd300)};
    add_frame(run, lane, 16);

    // Equal keys right before the end beat, with and without a match
    run = {random_entry(30'd7), random_entry(30'd9), random_entry(30'd9), random_entry(30'd9)};
    add_frame(run, none, 16);
    add_frame(run, {random_entry(30'd9)}, 16);
    add_frame(run, {random_entry(30'd1), random_entry(30'd8)}, 16);

    // Empty run, empty lane, both empty
    add_frame(none, random_lane(20, 0, 100), 15);
    add_frame(random_run(20, 0, 100), none, 15);
    add_frame(none, none, 15);
    add_frame(none, none, 0);

    // Saturation of hit counts
    hits_high_percent = 100;
    add_frame(random_run(40, 30'h3FFF_FFF0, 15), random_lane(15, 30'h3FFF_FFF0, 15), 31);
    hits_high_percent = 10;

    // Every age at limits 0, 1, 15, 16 and 31
    for (int index = 0; index < 5; index++) begin
      run = {};
      for (int age = 0; age < 16; age++) begin
        run.push_back(make_entry(30'(1000 + 2 * age), 1, 2, 3, age, 4));
      end
      lane = {make_entry(30'd999, 1, 1, 1, 9, 1), make_entry(30'd1010, 5, 5, 5, 5, 5)};
      add_frame(run, lane, limits[index]);
      // Combined ages: the lower age decides
      run = {};
      for (int age = 0; age < 16; age++) begin
        run.push_back(make_entry(30'(2000 + age), 1, 2, 3, 15, 4));
        run.push_back(make_entry(30'(2000 + age), 3, 1, 4, age, 8));
      end
      add_frame(run, none, limits[index]);
    end
    start_frames();
    wait_idle();

    // Random frames without pressure, then with gaps and back-pressure
    for (int index = 0; index < 40; index++) begin
      add_random_frame(60, 60);
    end
    start_frames();
    wait_idle();

    set_traffic(30, 30, 70);
    for (int index = 0; index < 150; index++) begin
      add_random_frame(40, 40);
    end
    start_frames();
    wait_idle();

    // One input far behind the other, so the end beats come in either order
    set_traffic(85, 5, 90);
    for (int index = 0; index < 30; index++) begin
      add_random_frame(30, 30);
    end
    start_frames();
    wait_idle();
    set_traffic(5, 85, 90);
    for (int index = 0; index < 30; index++) begin
      add_random_frame(30, 30);
    end
    start_frames();
    wait_idle();

    // Long stretches of out_ready low
    set_traffic(10, 10, 50);
    for (int index = 0; index < 20; index++) begin
      add_random_frame(50, 50);
    end
    start_frames();
    fork
      begin
        for (int stretch = 0; stretch < 20; stretch++) begin
          repeat ($urandom_range(40)) @(negedge clk);
          ready_hold = $urandom_range(80, 20);
        end
      end
    join_none
    wait_idle();

    // Rate: no gaps and no back-pressure
    set_traffic(0, 0, 100);
    hits_high_percent = 0;
    measure_rate(random_run(1000, 30'h100000, 3000), random_lane(1000, 30'h100000, 3000));
    run  = {};
    lane = {};
    for (int index = 0; index < 1000; index++) begin
      run.push_back(random_entry(30'(4 * index + $urandom_range(1) * 2)));
      lane.push_back(random_entry(30'(4 * index + 1)));
    end
    measure_rate(run, lane);

    $display("%0d frames, %0d input entries", frames_added, entries_added);
    if (frames_done != frames_added) begin
      miss($sformatf("%0d of %0d frames ended", frames_done, frames_added));
    end
    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 2000000);
    $fatal(1, "%0d passed, %0d failed (watchdog)", passed, failed + 1);
  end

endmodule
