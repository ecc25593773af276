// ----------------------------------------------------------------------------
// tau_slice_tb.sv  Self-checking testbench of one slice
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tau_slice_tb;

  import tau_slice_ref_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string  run_name     = "frames";
  real    period_ns    = 0.714;
  int     seed        = 1;
  int     error_count = 0;
  longint cycle       = 0;
  longint cycle_limit = 400000;

  // ==========================================================================
  // Design
  // ==========================================================================
  `include "tau_slice_inputs.svh"
  `include "tau_slice_outputs.svh"

  logic map_ready = 1'b0;

  tau_slice dut (.*);

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================
  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin : watchdog
    #1;
    #(period_ns * real'(cycle_limit + 1000));
    $display("BENCH ERROR run %s: watchdog, expected the run to end within %0d cycles, seen still running", run_name,
             cycle_limit);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Testbench
  // ==========================================================================
  // Every procedure is a method of one object, so that the simulator compiles
  // each once instead of expanding it at every call.
  class slice_bench;

    // ------------------------------------------------------------------------
    // Inputs of the slice
    // ------------------------------------------------------------------------
    // The simulator does not schedule logic on writes that a class makes to
    // module variables, so the methods set these copies and a module
    // process applies them a quarter period after each falling edge.
    logic        rst_n        = 1'b0;
    logic        cur_valid    = 1'b0;
    logic        cur_last     = 1'b0;
    logic [63:0] cur_data     = '0;
    logic        map_ready    = 1'b0;
    logic        xb_tx_credit = 1'b0;
    logic        xb_rx_valid  = 1'b0;
    logic [63:0] xb_rx_data   = '0;
    logic        ctl_start    = 1'b0;
    logic        ctl_release  = 1'b0;
    logic [3:0]  ctl_stat_sel = '0;
    logic        cfg_valid    = 1'b0;
    logic [4:0]  cfg_addr     = '0;
    logic [31:0] cfg_data     = '0;
    logic        mbist_start  = 1'b0;
    logic        mbist_buffer = 1'b0;
    logic        mbist_abort  = 1'b0;
    logic        mbist_clear  = 1'b0;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    function void report(string what, string expected, string seen);
      error_count++;
      if (error_count <= 40) begin
        $display("BENCH ERROR cycle %0d, run %s: %s, expected %s, seen %s", cycle, run_name, what, expected, seen);
      end
    endfunction

    function void check_value(string what, longint expected, longint seen);
      if (expected != seen) begin
        report(what, $sformatf("%0d", expected), $sformatf("%0d", seen));
      end
    endfunction

    task finish_run();
      $display("NOTE  run %s ended after %0d cycles with %0d errors", run_name, cycle, error_count);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // ------------------------------------------------------------------------
    // Reference state
    // ------------------------------------------------------------------------
    entry_queue_t stored;                // stored map as the slice must hold it
    config_t      slice_config;          // the slice's configuration copy
    config_t      frame_config;          // working configuration of the frame
    count_array_t stat_expected;
    bit           stat_known    = 1'b0;

    // Output checks
    int          reset_cycles     = 0;
    bit          tx_data_used     = 1'b1;
    bit          map_data_used    = 1'b1;
    bit          frame_distribute = 1'b0;
    bit          done_allowed     = 1'b0;
    bit          done_hold        = 1'b0;
    flags_t      flags_allowed    = '{default: 1'b0};
    bit          bist_session     = 1'b0;
    bit          bist_done_hold   = 1'b0;
    logic [15:0] bist_fail_hold   = '0;
    bit          stat_random      = 1'b1;

    // ------------------------------------------------------------------------
    // Crossbar hub
    // ------------------------------------------------------------------------
    entry_queue_t tx_expected;
    int           tx_sent              = 0;
    int           tx_returned          = 0;
    int           tx_returned_previous = 0;
    int           tx_returned_settled  = 0;
    longint       credit_due [$];
    int           credit_delay_max     = 2;

    entry_queue_t loop_queue;
    longint       loop_due [$];
    int           loop_latency      = 6;
    entry_queue_t inject_queue;
    bit           rx_open           = 1'b0;
    int           rx_credits        = RX_CREDITS;
    int           rx_delivered      = 0;
    int           rx_returned       = 0;
    int           rx_gap_percent    = 0;
    bit           rx_valid_previous = 1'b0;
    entry_queue_t rx_log;

    function bit hub_empty();
      return loop_queue.size() == 0 && inject_queue.size() == 0 && rx_credits == RX_CREDITS
          && credit_due.size() == 0 && tx_expected.size() == 0;
    endfunction

    function void hub_step();
      entry_t entry;
      bit     take_loop;

      tx_returned_settled  = tx_returned_previous;
      tx_returned_previous = tx_returned;
      rx_valid_previous    = xb_rx_valid;

      if (!rst_n) begin
        xb_tx_credit = 1'b0;
        xb_rx_valid  = 1'b0;
        xb_rx_data   = random_word();
        return;
      end

      // Credits from the receive side
      if (xb_rx_credit) begin
        rx_returned++;
        rx_credits++;
        if (rx_returned > rx_delivered) begin
          report("xb_rx_credit", "one pulse per received entry", $sformatf("pulse %0d after %0d entries",
                 rx_returned, rx_delivered));
        end
      end

      // Entry sent by the slice
      if (xb_tx_valid) begin
        tx_data_used = 1'b1;
        if (tx_sent - tx_returned_settled >= TX_CREDITS) begin
          report("xb_tx_valid", $sformatf("at most %0d entries without credit", TX_CREDITS),
                 $sformatf("entry %0d with %0d credits returned", tx_sent + 1, tx_returned_settled));
        end
        tx_sent++;
        credit_due.push_back(cycle + random_range(0, credit_delay_max));
        if (tx_expected.size() == 0) begin
          report("xb_tx_data", "no entry", entry_text(xb_tx_data));
        end else begin
          entry = tx_expected.pop_front();
          if (xb_tx_data != entry) begin
            report($sformatf("xb_tx_data, send %0d", tx_sent), entry_text(entry), entry_text(xb_tx_data));
          end
        end
        if (in_range(frame_config, key_of(xb_tx_data))) begin
          loop_queue.push_back(xb_tx_data);
          loop_due.push_back(cycle + loop_latency);
        end
      end

      // Credit back to the slice
      xb_tx_credit = 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        xb_tx_credit = 1'b1;
        tx_returned++;
      end

      // Entry to the slice
      xb_rx_valid = 1'b0;
      xb_rx_data  = random_word();
      if (rx_open && rx_credits > 0 && !chance(rx_gap_percent)) begin
        take_loop = loop_queue.size() > 0 && loop_due[0] <= cycle;
        if (take_loop && inject_queue.size() > 0) begin
          take_loop = chance(50);
        end
        if (take_loop) begin
          xb_rx_valid = 1'b1;
          xb_rx_data  = loop_queue.pop_front();
          void'(loop_due.pop_front());
        end else if (inject_queue.size() > 0) begin
          xb_rx_valid = 1'b1;
          xb_rx_data  = inject_queue.pop_front();
        end
        if (xb_rx_valid) begin
          rx_log.push_back(xb_rx_data);
          rx_credits--;
          rx_delivered++;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Current lane source
    // ------------------------------------------------------------------------
    entry_queue_t lane_data;
    bit           lane_last [$];
    bit           lane_open          = 1'b0;
    bit           lane_end_accepted  = 1'b0;
    bit           cur_ready_previous = 1'b0;
    int           lane_gap_percent   = 0;

    function void lane_load(entry_queue_t entries);
      foreach (entries[index]) begin
        lane_data.push_back(entries[index]);
        lane_last.push_back(1'b0);
      end
      lane_data.push_back(random_word());
      lane_last.push_back(1'b1);
    endfunction

    function void lane_step();
      if (!rst_n) begin
        cur_valid = 1'b0;
        cur_ready_previous = 1'b0;
        return;
      end

      if (cur_valid && cur_ready_previous) begin
        if (lane_last[0]) begin
          lane_end_accepted = 1'b1;
        end
        void'(lane_data.pop_front());
        void'(lane_last.pop_front());
        cur_valid = 1'b0;
      end

      if (!cur_valid && lane_open && lane_data.size() > 0 && !chance(lane_gap_percent)) begin
        cur_valid = 1'b1;
        cur_last  = lane_last[0];
        cur_data  = lane_data[0];
      end
      if (!cur_valid) begin
        cur_last = chance(50);
        cur_data = random_word();
      end
      cur_ready_previous = cur_ready;
    endfunction

    // ------------------------------------------------------------------------
    // Map lane sink
    // ------------------------------------------------------------------------
    entry_queue_t map_expected;
    bit           map_open           = 1'b0;
    bit           map_end_seen       = 1'b0;
    int           map_stall_percent  = 0;
    int           map_entries        = 0;
    bit           map_valid_previous = 1'b0;
    bit           map_last_previous  = 1'b0;
    entry_t       map_data_previous  = '0;

    function void map_step();
      entry_t entry;

      if (!rst_n) begin
        map_ready          = 1'b0;
        map_valid_previous = 1'b0;
        return;
      end

      if (map_valid_previous && map_ready) begin
        if (!map_open) begin
          report("map lane beat", "none outside the merge", entry_text(map_data_previous));
        end else if (map_last_previous) begin
          if (map_expected.size() != 0) begin
            report("map end beat", $sformatf("%0d more entries first", map_expected.size()),
                   $sformatf("end beat after %0d", map_entries));
          end
          if (map_data_previous != '0) begin
            report("map_data on the end beat", "0", entry_text(map_data_previous));
          end
          map_end_seen = 1'b1;
          map_open     = 1'b0;
          done_allowed = 1'b1;
        end else if (map_expected.size() == 0) begin
          report($sformatf("map entry %0d", map_entries), "end beat", entry_text(map_data_previous));
          map_entries++;
        end else begin
          entry = map_expected.pop_front();
          if (map_data_previous != entry) begin
            report($sformatf("map entry %0d", map_entries), entry_text(entry), entry_text(map_data_previous));
          end
          map_entries++;
        end
      end else if (map_valid_previous) begin
        if (!map_valid || map_last != map_last_previous || map_data != map_data_previous) begin
          report("map lane beat while map_ready is low", $sformatf("held %0d %s", map_last_previous,
                 entry_text(map_data_previous)), $sformatf("valid %0d last %0d %s", map_valid, map_last,
                 entry_text(map_data)));
        end
      end

      if (map_valid) begin
        map_data_used = 1'b1;
      end
      map_valid_previous = map_valid;
      map_last_previous  = map_last;
      map_data_previous  = map_data;
      map_ready          = !chance(map_stall_percent);
    endfunction

    // ------------------------------------------------------------------------
    // Output checks in every cycle
    // ------------------------------------------------------------------------
    function void monitor_step();
      if (!rst_n) begin
        reset_cycles++;
        // The reset passes two pipeline flops in the slice and one register
        if (reset_cycles >= 4) begin
          if ({map_valid, map_last, xb_tx_valid, xb_rx_credit, cur_ready, ctl_sent, ctl_done} != '0
              || {ctl_flag_overflow, ctl_flag_order, ctl_flag_merge, mbist_busy, mbist_done} != '0) begin
            report("control outputs in reset", "all low",
                   {$sformatf("map_valid %0d map_last %0d xb_tx_valid %0d xb_rx_credit %0d cur_ready %0d", map_valid,
                              map_last, xb_tx_valid, xb_rx_credit, cur_ready),
                    $sformatf(" ctl_sent %0d ctl_done %0d flags %0d%0d%0d mbist_busy %0d mbist_done %0d", ctl_sent,
                              ctl_done, ctl_flag_overflow, ctl_flag_order, ctl_flag_merge, mbist_busy, mbist_done)});
          end
          if (map_data != '0 || xb_tx_data != '0 || ctl_stat_data != '0 || mbist_fail != '0) begin
            report("data outputs in reset", "all 0", $sformatf("map_data %016h xb_tx_data %016h stat %04h fail %04h",
                   map_data, xb_tx_data, ctl_stat_data, mbist_fail));
          end
        end
        return;
      end
      reset_cycles = 0;

      // Registers that no transfer has loaded since reset
      if (!tx_data_used && xb_tx_data != '0) begin
        report("xb_tx_data before the first entry after reset", "0", $sformatf("%016h", xb_tx_data));
      end
      if (!map_data_used && map_data != '0) begin
        report("map_data before the first beat after reset", "0", $sformatf("%016h", map_data));
      end

      // Barrier status
      if (ctl_sent && !(frame_distribute && tx_expected.size() == 0 && tx_sent == tx_returned_settled)) begin
        report("ctl_sent", $sformatf("0 with %0d entries to send and %0d credits out", tx_expected.size(),
               tx_sent - tx_returned_settled), "1");
      end
      if (rx_valid_previous && ctl_rx_idle) begin
        report("ctl_rx_idle after an entry was received", "0", "1");
      end

      // Frame end and flags
      if (ctl_done && !done_allowed) begin
        report("ctl_done", "0 until the map end beat is accepted", "1");
      end
      if (done_hold && !ctl_done) begin
        report("ctl_done", "1 until the next start", "0");
      end
      if ((ctl_flag_overflow && !flags_allowed.overflow) || (ctl_flag_order && !flags_allowed.order)
          || (ctl_flag_merge && !flags_allowed.merge)) begin
        report("flags of the frame", $sformatf("at most %0d%0d%0d (overflow, order, merge)", flags_allowed.overflow,
               flags_allowed.order, flags_allowed.merge), $sformatf("%0d%0d%0d", ctl_flag_overflow,
               ctl_flag_order, ctl_flag_merge));
      end

      // Selected count, one cycle after the select
      if (stat_known && ctl_stat_sel < 4'(COUNTS) && ctl_stat_data != 16'(stat_expected[ctl_stat_sel])) begin
        report($sformatf("ctl_stat_data for count %0d", ctl_stat_sel), $sformatf("%0d", stat_expected[ctl_stat_sel]),
               $sformatf("%0d", ctl_stat_data));
      end

      // BIST results between sessions
      if (!bist_session && (mbist_busy || mbist_done != bist_done_hold || mbist_fail != bist_fail_hold)) begin
        report("BIST outputs between sessions", $sformatf("busy 0 done %0d fail %04h", bist_done_hold, bist_fail_hold),
               $sformatf("busy %0d done %0d fail %04h", mbist_busy, mbist_done, mbist_fail));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Cycle step
    // ------------------------------------------------------------------------
    // Outputs are read at the falling edge, half a period from the rising
    // edges at which they change.
    task tick();
      @(negedge clk);
      cycle++;
      if (cycle > cycle_limit) begin
        report("cycle limit", $sformatf("the run to end within %0d cycles", cycle_limit), "still running");
        finish_run();
      end
      hub_step();
      lane_step();
      map_step();
      monitor_step();

      // Inputs that carry no transfer get random values
      if (!cfg_valid) begin
        cfg_addr = 5'(next_random());
        cfg_data = next_random();
      end
      if (stat_random) begin
        ctl_stat_sel = 4'(next_random());
      end
      if (!bist_session) begin
        mbist_buffer = chance(50);
      end
    endtask

    task wait_cycles(int count);
      repeat (count) begin
        tick();
      end
    endtask

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    task reset_slice(int cycles);
      rst_n       = 1'b0;
      ctl_start   = 1'b0;
      ctl_release = 1'b0;
      cfg_valid   = 1'b0;
      mbist_start = 1'b0;
      mbist_abort = 1'b0;
      mbist_clear = 1'b0;

      // A core reset aborts the frame at both ends
      tx_expected  = {};
      credit_due   = {};
      loop_queue   = {};
      loop_due     = {};
      inject_queue = {};
      rx_log       = {};
      lane_data    = {};
      lane_last    = {};
      map_expected = {};
      tx_sent              = 0;
      tx_returned          = 0;
      tx_returned_previous = 0;
      tx_returned_settled  = 0;
      rx_credits           = RX_CREDITS;
      rx_delivered         = 0;
      rx_returned          = 0;
      rx_open              = 1'b0;
      lane_open            = 1'b0;
      lane_end_accepted    = 1'b0;
      map_open             = 1'b0;
      map_end_seen         = 1'b0;
      frame_distribute     = 1'b0;
      done_allowed         = 1'b0;
      done_hold            = 1'b0;
      flags_allowed        = '{default: 1'b0};
      stat_known           = 1'b0;
      bist_session         = 1'b0;
      bist_done_hold       = 1'b0;
      bist_fail_hold       = '0;

      wait_cycles(cycles);
      rst_n         = 1'b1;
      tx_data_used  = 1'b0;
      map_data_used = 1'b0;
      stored        = {};
      slice_config  = reset_config();
      frame_config  = slice_config;
      stat_expected = '{default: 0};
      stat_known    = 1'b1;
      wait_cycles(4);
    endtask

    // ------------------------------------------------------------------------
    // Configuration and counts
    // ------------------------------------------------------------------------
    // Every word is written, in a random order, some first with a wrong value
    task write_config(config_t settings);
      int          order [CONFIG_WORDS];
      int          swap;
      int          other;
      logic [4:0]  address;
      logic [31:0] data;

      foreach (order[index]) begin
        order[index] = index;
      end
      foreach (order[index]) begin
        other        = random_range(0, CONFIG_WORDS - 1);
        swap         = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
      foreach (order[index]) begin
        if (chance(20)) begin
          config_word(settings, order[index], address, data);
          cfg_valid = 1'b1;
          cfg_addr  = address;
          cfg_data  = ~data;
          tick();
        end
        config_word(settings, order[index], address, data);
        cfg_valid = 1'b1;
        cfg_addr  = address;
        cfg_data  = data;
        tick();
        if (chance(30)) begin
          cfg_valid = 1'b0;
          tick();
        end
      end
      cfg_valid    = 1'b0;
      slice_config = settings;
    endtask

    // Every count in turn, each select held for one cycle
    task sweep_counts();
      stat_random = 1'b0;
      for (int index = 0; index < COUNTS; index++) begin
        ctl_stat_sel = 4'(index);
        tick();
      end
      ctl_stat_sel = 4'(COUNTS - 1);
      tick();
      stat_random = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Frame
    // ------------------------------------------------------------------------
    int frame_number   = 0;
    int frame_cycles   = 0;
    int frame_reset_at = 0;

    // Core reset in the middle of a frame, frame_reset_at cycles after its start
    function bit reset_due(longint start_cycle);
      return frame_reset_at > 0 && cycle - start_cycle >= longint'(frame_reset_at);
    endfunction

    // Runs one frame from the slice's present configuration and stored map.
    // current is the lane frame without its end beat, inject the entries that
    // other slices send to this one. With lane_early the lane is offered
    // before the start; with timed the cycle bound of the specification is
    // checked.
    task run_frame(entry_queue_t current, entry_queue_t inject, bit lane_early = 1'b0, bit timed = 1'b0);
      entry_queue_t sends;
      entry_queue_t predicted;
      entry_queue_t outputs;
      count_array_t counts;
      flags_t       flags;
      int           volume_drops;
      int           stable;
      int           waited;
      int           largest;
      int           bound;
      longint       start_cycle;
      bit           finished;

      frame_number++;
      frame_config = slice_config;
      expect_sends(frame_config, stored, sends, volume_drops);

      // Entries the hub will return, in a likely order, for the flag limits
      predicted = {};
      foreach (sends[index]) begin
        if (in_range(frame_config, key_of(sends[index]))) begin
          predicted.push_back(sends[index]);
        end
      end
      foreach (inject[index]) begin
        predicted.push_back(inject[index]);
      end
      counts = '{default: 0};
      expect_merge(frame_config, predicted, current, counts, outputs, flags);

      // Hub and lanes
      tx_expected       = sends;
      tx_sent           = 0;
      tx_returned       = 0;
      rx_log            = {};
      rx_delivered      = 0;
      rx_returned       = 0;
      inject_queue      = inject;
      lane_end_accepted = 1'b0;
      lane_load(current);
      lane_open         = lane_early;
      if (lane_early) begin
        wait_cycles(random_range(1, 6));
      end

      // Start
      ctl_start = 1'b1;
      done_hold = 1'b0;
      tick();
      start_cycle      = cycle;
      ctl_start        = 1'b0;
      stat_known       = 1'b0;
      done_allowed     = 1'b0;
      map_end_seen     = 1'b0;
      map_entries      = 0;
      frame_distribute = 1'b1;
      rx_open          = 1'b1;
      lane_open        = 1'b1;
      flags_allowed    = flags;

      // Barrier: sent, hub empty and receive idle for 8 cycles
      stable = 0;
      waited = 0;
      while (stable < 8) begin
        tick();
        waited++;
        if (reset_due(start_cycle)) begin
          break;
        end
        if (ctl_sent && ctl_rx_idle && hub_empty()) begin
          stable++;
        end else begin
          stable = 0;
        end
        if (waited > 40 * (stored.size() + inject.size()) + 2000) begin
          report($sformatf("frame %0d barrier", frame_number), "ctl_sent and ctl_rx_idle with the hub empty",
                 $sformatf("ctl_sent %0d ctl_rx_idle %0d, %0d entries to send", ctl_sent, ctl_rx_idle,
                           tx_expected.size()));
          finish_run();
        end
      end

      if (reset_due(start_cycle)) begin
        frame_reset_at = 0;
        reset_slice(16);
        sweep_counts();
        return;
      end

      // Merge expected from what was received
      rx_open = 1'b0;
      counts  = '{default: 0};
      counts[READ_COUNT]   = stored.size();
      counts[VOLUME_DROPS] = volume_drops;
      expect_merge(frame_config, rx_log, current, counts, outputs, flags);
      flags_allowed = flags;
      map_expected  = outputs;
      map_open      = 1'b1;

      ctl_release = 1'b1;
      tick();
      ctl_release      = 1'b0;
      frame_distribute = 1'b0;

      // Merge and frame end
      waited   = 0;
      finished = 1'b0;
      while (!finished) begin
        tick();
        waited++;
        finished = map_end_seen && ctl_done;
        if (reset_due(start_cycle)) begin
          frame_reset_at = 0;
          reset_slice(16);
          sweep_counts();
          return;
        end
        if (waited > 8 * (rx_log.size() + current.size()) + 4000) begin
          report($sformatf("frame %0d end", frame_number), "map end beat and ctl_done",
                 $sformatf("end beat %0d, ctl_done %0d, %0d map entries left", map_end_seen, ctl_done,
                           map_expected.size()));
          finish_run();
        end
      end
      frame_cycles = int'(cycle - start_cycle);
      done_hold    = 1'b1;

      if (lane_data.size() != 0 || !lane_end_accepted) begin
        report($sformatf("frame %0d current lane", frame_number), "every beat taken",
               $sformatf("%0d beats left", lane_data.size()));
      end
      if ({ctl_flag_overflow, ctl_flag_order, ctl_flag_merge} != {flags.overflow, flags.order, flags.merge}) begin
        report($sformatf("frame %0d flags (overflow, order, merge)", frame_number),
               $sformatf("%0d%0d%0d", flags.overflow, flags.order, flags.merge),
               $sformatf("%0d%0d%0d", ctl_flag_overflow, ctl_flag_order, ctl_flag_merge));
      end
      if (timed) begin
        largest = (stored.size() > rx_log.size()) ? stored.size() : rx_log.size();
        bound   = 7 * largest + current.size() + 400;
        if (frame_cycles > bound) begin
          report($sformatf("frame %0d length", frame_number), $sformatf("at most %0d cycles", bound),
                 $sformatf("%0d", frame_cycles));
        end
      end

      stored        = outputs;
      stat_expected = counts;
      tick();
      stat_known = 1'b1;
      sweep_counts();
      $display("NOTE  frame %0d: read %0d, sent %0d, received %0d, current %0d, output %0d, %0d cycles",
               frame_number, counts[READ_COUNT], tx_sent, rx_log.size(), current.size(), counts[OUTPUT_COUNT],
               frame_cycles);
    endtask

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------
    localparam int BIST_ACCESSES = 10 * 256;

    // With a fault planted, every macro reads bit 0 as 1. March C- first reads
    // it in up(r0,w1) at address 0, right after the 256 writes of up(w0), so
    // the fail bits must be low until then and all set before that element
    // ends. A nonzero abort_at stops the session after that many cycles.
    task run_bist_session(bit buffer, bit faulty, bit clear, int abort_at = 0);
      logic [7:0]  tested;
      logic [15:0] held;
      int          elapsed;
      bit          busy_seen;

      held         = bist_fail_hold;
      bist_session = 1'b1;
      mbist_buffer = buffer;
      tick();
      mbist_start = 1'b1;
      tick();
      mbist_start = 1'b0;
      elapsed     = 0;
      busy_seen   = 1'b1;
      while (busy_seen) begin
        tick();
        elapsed++;
        tested = buffer ? mbist_fail[15:8] : mbist_fail[7:0];
        if ((buffer ? mbist_fail[7:0] : mbist_fail[15:8]) != (buffer ? held[7:0] : held[15:8])) begin
          report("fail bits of the buffer not under test", $sformatf("%04h held", held),
                 $sformatf("%04h", mbist_fail));
        end
        if (elapsed == 1 && !mbist_busy) begin
          report("mbist_busy after mbist_start", "1", "0");
        end
        if (mbist_busy && mbist_done) begin
          report("mbist_done during a session", "0", "1");
        end
        if (!faulty && tested != '0) begin
          report($sformatf("fail bits of buffer %0d without a fault, cycle %0d of the session", buffer, elapsed),
                 "00", $sformatf("%02h", tested));
        end
        if (faulty && elapsed <= 256 && tested != '0) begin
          report($sformatf("fail bits of buffer %0d before the first read, cycle %0d", buffer, elapsed), "00",
                 $sformatf("%02h", tested));
        end
        if (faulty && elapsed >= 512 && tested != 8'hff) begin
          report($sformatf("fail bits of buffer %0d after up(r0,w1) has read every macro, cycle %0d", buffer,
                 elapsed), "ff", $sformatf("%02h", tested));
        end
        if (abort_at > 0 && elapsed == abort_at) begin
          mbist_abort = 1'b1;
          tick();
          mbist_abort = 1'b0;
          if (mbist_busy || mbist_done) begin
            report("mbist_busy and mbist_done after mbist_abort", "0 and 0",
                   $sformatf("%0d and %0d", mbist_busy, mbist_done));
          end
          break;
        end
        busy_seen = mbist_busy;
        if (elapsed > BIST_ACCESSES + 100) begin
          report("BIST session length", $sformatf("about %0d cycles", BIST_ACCESSES), "longer");
          finish_run();
        end
      end

      if (abort_at == 0) begin
        if (elapsed < BIST_ACCESSES || elapsed > BIST_ACCESSES + 8) begin
          report("BIST session length", $sformatf("%0d accesses and a few cycles", BIST_ACCESSES),
                 $sformatf("%0d cycles", elapsed));
        end
        if (!mbist_done) begin
          report("mbist_done at the end of the session", "1", "0");
        end
      end
      bist_done_hold = mbist_done;
      bist_fail_hold = mbist_fail;
      bist_session   = 1'b0;
      tick();

      if (clear) begin
        mbist_clear = 1'b1;
        tick();
        mbist_clear = 1'b0;
        stored      = {};
        stat_known  = 1'b0;
        tick();
        stat_expected[MAP_COUNT] = 0;
        stat_known = 1'b1;
      end
      wait_cycles(4);
    endtask

    // ------------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------------
    // Bounds of range k, from the boundaries in ascending order
    function void range_bounds(config_t settings, output longint low, output longint high);
      longint sorted [$];
      int     slice;
      for (int index = 0; index < int'(settings.boundary_count); index++) begin
        sorted.push_back(longint'(settings.boundary[index]));
      end
      sorted.sort();
      slice = int'(settings.slice_number);
      low   = (slice == 0) ? 0 : sorted[slice - 1];
      high  = (slice >= sorted.size()) ? (longint'(1) << 30) : sorted[slice];
    endfunction

    // Up to count distinct keys inside range k, ascending
    function entry_queue_t lane_entries(config_t settings, int count);
      entry_queue_t entries;
      longint       low;
      longint       high;
      logic [29:0]  key;
      int           tries;
      range_bounds(settings, low, high);
      tries = 0;
      while (entries.size() < count && high > low && tries < 50 * count + 100) begin
        key = 30'(low + longint'({next_random(), next_random()} % 64'(high - low)));
        tries++;
        if (in_range(settings, key)) begin
          entries.push_back(random_entry(key));
        end
      end
      entries.sort() with (item[63:34]);
      entries = entries.unique() with (item[63:34]);
      return entries;
    endfunction

    // Lane entries with order and range errors mixed in
    function entry_queue_t lane_with_errors(entry_queue_t entries, int percent);
      entry_queue_t lane;
      foreach (entries[index]) begin
        if (index > 0 && chance(percent)) begin
          case (random_below(3))
            0:       lane.push_back(random_entry(key_of(lane[$])));
            1:       lane.push_back(random_entry(key_of(entries[index - 1]) - 30'd1));
            default: lane.push_back(random_entry(30'(next_random())));
          endcase
        end
        lane.push_back(entries[index]);
      end
      return lane;
    endfunction

    // Keys of the run that the slice will build from its stored map and inject
    function entry_queue_t run_keys(config_t settings, entry_queue_t inject);
      entry_queue_t sends;
      entry_queue_t keys;
      int           drops;
      expect_sends(settings, stored, sends, drops);
      foreach (sends[index]) begin
        if (in_range(settings, key_of(sends[index]))) begin
          keys.push_back(sends[index]);
        end
      end
      foreach (inject[index]) begin
        keys.push_back(inject[index]);
      end
      return keys;
    endfunction

    // A lane of fresh keys and keys that meet the run
    function entry_queue_t lane_meeting_run(config_t settings, entry_queue_t inject, int fresh, int meeting);
      entry_queue_t lane;
      entry_queue_t run;
      run  = run_keys(settings, inject);
      lane = lane_entries(settings, fresh);
      for (int index = 0; index < meeting && run.size() > 0; index++) begin
        lane.push_back(random_entry(key_of(run[random_below(run.size())])));
      end
      lane.sort() with (item[63:34]);
      lane = lane.unique() with (item[63:34]);
      return lane;
    endfunction

    function void set_stalls(int map_percent, int lane_percent, int rx_percent, int credit_delay, int latency);
      map_stall_percent = map_percent;
      lane_gap_percent  = lane_percent;
      rx_gap_percent    = rx_percent;
      credit_delay_max  = credit_delay;
      loop_latency      = latency;
    endfunction

    `include "tau_slice_tb_runs.svh"

  endclass

  slice_bench bench = new;

  // ==========================================================================
  // Input drive
  // ==========================================================================
  always @(negedge clk) begin
    #(period_ns / 4.0);
    rst_n        = bench.rst_n;
    cur_valid    = bench.cur_valid;
    cur_last     = bench.cur_last;
    cur_data     = bench.cur_data;
    map_ready    = bench.map_ready;
    xb_tx_credit = bench.xb_tx_credit;
    xb_rx_valid  = bench.xb_rx_valid;
    xb_rx_data   = bench.xb_rx_data;
    ctl_start    = bench.ctl_start;
    ctl_release  = bench.ctl_release;
    ctl_stat_sel = bench.ctl_stat_sel;
    cfg_valid    = bench.cfg_valid;
    cfg_addr     = bench.cfg_addr;
    cfg_data     = bench.cfg_data;
    mbist_start  = bench.mbist_start;
    mbist_buffer = bench.mbist_buffer;
    mbist_abort  = bench.mbist_abort;
    mbist_clear  = bench.mbist_clear;
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin : main
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(longint'(seed) * 7919 + longint'(run_name.len()));
    $display("NOTE  run %s, seed %0d, period %0.3f ns", run_name, seed, period_ns);

    case (run_name)
      "reset":      bench.run_reset();
      "frames":     bench.run_frames();
      "stalls":     bench.run_stalls();
      "aging":      bench.run_aging();
      "overflow":   bench.run_overflow();
      "edges":      bench.run_edges();
      "bist":       bench.run_bist();
      "bist_fault": bench.run_bist_fault();
      default:      bench.report("+test", "a known run", run_name);
    endcase
    bench.wait_cycles(8);
    bench.finish_run();
  end

endmodule
