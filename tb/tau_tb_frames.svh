// ----------------------------------------------------------------------------
// tau_tb_frames.svh  Frame steps and scoreboards of the testbench
// ----------------------------------------------------------------------------

  string count_names [COUNTS] = '{"map_count", "read_count", "volume_drops", "received", "receive_drops",
                                  "current_count", "order_drops", "aged_drops", "merge_drops", "output_count"};

  realtime frame_start_time = 0.0;
  realtime frame_irq_time = 0.0;
  int      frame_cycles_register = 0;
  int      frame_number = 0;
  bit      stat_all = 1'b0;
  int      stat_slices = 2;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  // Loads the reference's current lanes into the sources and opens the sinks
  task automatic load_lanes();
    int size;
    for (int k = 0; k < SLICES; k++) begin
      size = reference.lane[k].size();
      if (size >= SOURCE_DEPTH) begin
        report("bench", "a lane that fits the source", $sformatf("%0d entries", size));
        size = SOURCE_DEPTH - 1;
      end
      for (int n = 0; n < size; n++) begin
        source_data[k][n] = reference.lane[k][n];
        source_end[k][n]  = 1'b0;
      end
      source_data[k][size] = '0;
      source_end[k][size]  = 1'b1;
      source_next[k]       = 0;
      source_count[k]      = size + 1;
      sink_count[k]        = 0;
      sink_ended[k]        = 1'b0;
      sink_open[k]         = 1'b1;
    end
    sink_first_time = 0.0;
  endtask

  // Drops what the lanes still carry, as their source and sink do on a core reset
  task automatic abandon_lanes();
    source_flush = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      sink_open[k]  = 1'b0;
      sink_ended[k] = 1'b0;
      sink_count[k] = 0;
    end
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  function automatic string lane_progress();
    string text;
    text = "";
    for (int k = 0; k < SLICES; k++) begin
      text = {text, $sformatf(" lane %0d: %0d/%0d in, %0d out%s;", k, source_next[k], source_count[k], sink_count[k],
                              sink_ended[k] ? " ended" : "")};
    end
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Frame steps
  // --------------------------------------------------------------------------
  task automatic prepare_frame();
    reference.run_frame(config_mirror);
    load_lanes();
  endtask

  task automatic start_frame();
    reg_write(ADDR_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_START);
    frame_start_time = write_accept_time;
    frame_irq_time   = 0.0;
  endtask

  function automatic int frame_limit();
    return 3 * (7 * reference.largest_sorted() + reference.largest_lane() + 400) + 3000;
  endfunction

  // Time of the first irq edge after a start
  always @(posedge clk_core) begin : irq_watch
    if (irq === 1'b1 && frame_irq_time == 0.0 && frame_start_time != 0.0) begin
      frame_irq_time = $realtime;
    end
  end

  // Waits for irq, every end beat and every lane drained
  task automatic wait_frame(input string label, output bit finished);
    int          limit;
    logic [31:0] status;
    limit    = frame_limit();
    finished = 1'b0;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge clk_core);
      if (frame_irq_time != 0.0 && sinks_ended() && sources_idle()) begin
        finished = 1'b1;
        break;
      end
    end
    if (!finished) begin
      reg_read(ADDR_STATUS, status);
      report($sformatf("frame %s", label), $sformatf("irq, every end beat and every lane drained within %0d cycles",
             limit), $sformatf("irq %b, STATUS %08h,%s", irq, status, lane_progress()));
    end
  endtask

  // --------------------------------------------------------------------------
  // Scoreboards
  // --------------------------------------------------------------------------
  task automatic check_lane(input int k, input string label);
    int mismatches;
    int expected_size;
    int seen_size;
    bit allowed [entry_t];
    expected_size = reference.expected[k].size();
    seen_size     = sink_count[k];
    mismatches    = 0;
    if (!reference.content_free[k]) begin
      for (int n = 0; n < minimum(expected_size, seen_size); n++) begin
        if (sink_data[k][n] !== reference.expected[k][n]) begin
          if (mismatches < 3) begin
            report($sformatf("map_data[%0d] frame %s beat %0d at %0.3f ns", k, label, n, sink_time[k][n]),
                   entry_text(reference.expected[k][n]), entry_text(sink_data[k][n]));
          end
          mismatches++;
        end
      end
      if (mismatches > 3) begin
        report($sformatf("map_data[%0d] frame %s", k, label), "no further mismatches",
               $sformatf("%0d mismatching beats in all", mismatches));
      end
    end else begin
      // Content is free on receive overflow: ascending keys, each a possible output
      for (int n = 0; n < reference.candidates[k].size(); n++) begin
        allowed[reference.candidates[k][n]] = 1'b1;
      end
      for (int n = 0; n < seen_size; n++) begin
        if (n > 0 && key_of(sink_data[k][n]) <= key_of(sink_data[k][n-1])) begin
          if (mismatches < 3) begin
            report($sformatf("map_data[%0d] frame %s beat %0d at %0.3f ns", k, label, n, sink_time[k][n]),
                   "a key above the last one", entry_text(sink_data[k][n]));
          end
          mismatches++;
        end else if (!allowed.exists(sink_data[k][n])) begin
          if (mismatches < 3) begin
            report($sformatf("map_data[%0d] frame %s beat %0d at %0.3f ns", k, label, n, sink_time[k][n]),
                   "an output of one of the received entries", entry_text(sink_data[k][n]));
          end
          mismatches++;
        end
      end
      reference.expected[k].delete();
      for (int n = 0; n < minimum(seen_size, SINK_DEPTH); n++) begin
        reference.expected[k].push_back(sink_data[k][n]);
      end
    end
    if (expected_size != seen_size) begin
      report($sformatf("map lane %0d frame %s", k, label), $sformatf("%0d entries before the end beat", expected_size),
             $sformatf("%0d", seen_size));
    end
  endtask

  task automatic check_counts(input string label);
    logic [31:0] value;
    int          slice;

    // A few slices a frame in turn, to keep register reads short, unless a run asks for all
    for (int n = 0; n < (stat_all ? SLICES : stat_slices); n++) begin
      slice = stat_all ? n : (stat_slices * frame_number + n) % SLICES;
      for (int c = 0; c < COUNTS; c++) begin
        // After a receive overflow the slice's map count and merge counts follow the entries kept
        if (reference.content_free[slice] && (c == MAP_COUNT || c >= AGED_DROPS)) begin
          continue;
        end
        reg_read(stat_address(slice, c), value);
        if (value !== 32'(reference.counts[slice][c])) begin
          report($sformatf("STAT slice %0d %s (%03h) frame %s", slice, count_names[c], stat_address(slice, c), label),
                 $sformatf("%0d", reference.counts[slice][c]), $sformatf("%0d", value));
        end
      end
    end
  endtask

  function automatic logic [31:0] expected_frame_flags();
    logic [31:0] flags;
    flags = '0;
    flags[FLAG_FRAME_DONE]       = 1'b1;
    flags[FLAG_RECEIVE_OVERFLOW] = reference.receive_overflow;
    flags[FLAG_ORDER_ERROR]      = reference.order_error;
    flags[FLAG_MERGE_OVERFLOW]   = reference.merge_overflow;
    return flags;
  endfunction

  // Lanes, flags, cycles and counts of the frame just finished; then the new map is kept
  task automatic check_frame(input string label, input logic [31:0] extra_flags);
    logic [31:0] value;
    int          measured;
    for (int k = 0; k < SLICES; k++) begin
      check_lane(k, label);
    end
    reg_read(ADDR_FLAGS, value);
    if (reference.receive_overflow) begin
      value[FLAG_MERGE_OVERFLOW] = reference.merge_overflow;
    end
    if (value !== (expected_frame_flags() | extra_flags)) begin
      report($sformatf("FLAGS after frame %s", label), $sformatf("%08h", expected_frame_flags() | extra_flags),
             $sformatf("%08h", value));
    end
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_FRAME_BUSY] !== 1'b0) begin
      report($sformatf("STATUS.frame_busy after frame %s", label), "0", $sformatf("%08h", value));
    end

    // Cycles from the accepted start to frame done
    reg_read(ADDR_FRAME_CYCLES, value);
    frame_cycles_register = int'(value);
    measured = int'((frame_irq_time - frame_start_time) / core_period_ns + 0.5);
    if (frame_cycles_register <= 0 || frame_cycles_register > measured || frame_cycles_register + 40 < measured) begin
      report($sformatf("FRAME_CYCLES frame %s", label),
             $sformatf("from the accepted start to frame done, %0d cycles from write to irq less up to 40", measured),
             $sformatf("%0d", frame_cycles_register));
    end

    check_counts(label);

    // Clear the flags for the next frame
    reg_write(ADDR_FLAGS, FLAGS_ALL);
    reg_check(ADDR_FLAGS, 32'h0, $sformatf("FLAGS cleared after frame %s", label));
    if (irq !== 1'b0) begin
      report("irq", "0 once FLAGS.frame_done is cleared", $sformatf("%b", irq));
    end
    reference.commit();
    frame_number++;
  endtask

  // A whole frame with the present configuration and lanes
  // Whole frames and frame ends are run by one process, so that their checks
  // are built once.
  bit          frame_pending = 1'b0;
  bit          frame_whole = 1'b0;
  string       frame_label = "";
  logic [31:0] frame_extra_flags = '0;

  initial begin : frame_runner
    bit finished;
    forever begin
      wait (frame_pending);
      if (frame_whole) begin
        prepare_frame();
        start_frame();
      end
      wait_frame(frame_label, finished);
      if (!finished) begin
        finish_run();
      end
      check_frame(frame_label, frame_extra_flags);
      frame_pending = 1'b0;
    end
  end

  task automatic frame_request(input bit whole, input string label, input logic [31:0] extra_flags);
    frame_whole       = whole;
    frame_label       = label;
    frame_extra_flags = extra_flags;
    frame_pending     = 1'b1;
    wait (!frame_pending);
  endtask

  // A whole frame with the present configuration and lanes; a hang ends the run
  task automatic run_frame_or_stop(input string label);
    frame_request(1'b1, label, '0);
  endtask

  // The end of a frame started by the caller
  task automatic finish_frame(input string label, input logic [31:0] extra_flags);
    frame_request(1'b0, label, extra_flags);
  endtask

  // Cycle bound of the specification, with N and M the largest per-slice counts
  task automatic check_bound(input string label, input bit figures);
    int largest_sorted;
    int largest_lane;
    int bound;
    largest_sorted = reference.largest_sorted();
    largest_lane   = reference.largest_lane();
    bound          = 7 * largest_sorted + largest_lane + 400;
    $display("NOTE  frame %s: %0d cycles, N %0d, M %0d, bound %0d", label, frame_cycles_register, largest_sorted,
             largest_lane, bound);
    if (figures) begin
      $display("FIGURE frame_cycles %0d", frame_cycles_register);
      $display("FIGURE frame_map_entries %0d", largest_sorted);
      $display("FIGURE frame_current_entries %0d", largest_lane);
    end
    if (frame_cycles_register > bound) begin
      report($sformatf("FRAME_CYCLES frame %s", label), $sformatf("at most 7N + M + 400 = %0d", bound),
             $sformatf("%0d", frame_cycles_register));
    end
  endtask

  // --------------------------------------------------------------------------
  // End of a run
  // --------------------------------------------------------------------------
  task automatic finish_run();
    core_cycles(20);
    for (int k = 0; k < SLICES; k++) begin
      if (sink_open[k] && sink_count[k] > 0) begin
        report($sformatf("map lane %0d", k), "an end beat", $sformatf("a frame left open after %0d beats",
               sink_count[k]));
      end
    end
    $display("NOTE  %0.3f ns  run %s ends with %0d errors", $realtime, run_name, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask
