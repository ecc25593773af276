// ----------------------------------------------------------------------------
// tau_hub_tb.sv  Testbench of the crossbar hub and lane pipelines
// ----------------------------------------------------------------------------
module tau_hub_tb;

  import tau_pkg::*;

  parameter int SLICES = 8;

  localparam int BOUNDS      = SLICES - 1;
  localparam int MAX_LATENCY = 8;

  // --------------------------------------------------------------------------
  // Clock, reset and results
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // core_reset_active is the raw core reset, asserted asynchronously. It
  // changes only inside the first half of a cycle, away from both clock
  // edges, so the flops see it settled and the falling-edge checks never
  // race it. Every pulse lasts at least CORE_RESET_CYCLES.
  localparam int CORE_RESET_CYCLES = 16;

  logic core_reset_active = 1'b1;
  int   reset_phase = 5;

  // Core reset as the lanes and the slices see it. Each lane direction
  // releases its port four edges after core_reset_active falls (two
  // synchronizer and two pipeline flops). A slice has two more pipeline
  // flops, so it leaves reset two cycles after its lanes.
  logic [3:0] lane_reset_pipe  = '0;
  logic [5:0] slice_reset_pipe = '0;
  logic       lane_rst_n;
  logic       slice_rst_n;

  always @(posedge clk or posedge core_reset_active) begin
    if (core_reset_active) begin
      lane_reset_pipe  <= '0;
      slice_reset_pipe <= '0;
    end else begin
      lane_reset_pipe  <= {lane_reset_pipe[2:0], 1'b1};
      slice_reset_pipe <= {slice_reset_pipe[4:0], 1'b1};
    end
  end

  assign lane_rst_n  = lane_reset_pipe[3];
  assign slice_rst_n = slice_reset_pipe[5];

  int   cycle = 0;
  int   passed = 0;
  int   failed = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  // Included from the project's root, where the benches are built
  `include "tb/hub/tau_xbar_signals.svh"
  `include "tb/hub/tau_lane_pipe_signals.svh"

  tau_xbar #(.SLICES(SLICES)) dut (
    .test_se (1'b0),
    .*
  );

  tau_lane_pipe #(.SLICES(SLICES)) lanes (
    .test_se          (1'b0),
    .rst_core_async_n (!core_reset_active),
    .*
  );

  // --------------------------------------------------------------------------
  // Reference destination
  // --------------------------------------------------------------------------
  function automatic int dest_of(input logic [63:0] entry);
    int count;
    count = 0;
    for (int bound = 0; bound < BOUNDS; bound++) begin
      if (boundary[30*bound +: 30] <= entry[63:34]) begin
        count++;
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus and expected deliveries
  // --------------------------------------------------------------------------
  // Only the test sequence writes these arrays and counts. The link models
  // and the scoreboard read them through their own indices. Fixed arrays are
  // used because the simulator loses queue updates made by another process.
  localparam int CAPACITY = 2048;

  logic [63:0] send_store     [SLICES][CAPACITY];
  int          send_count     [SLICES];
  logic [63:0] expected_store [SLICES][SLICES][CAPACITY];
  int          expected_count [SLICES][SLICES];

  int send_percent    = 100;
  int receive_percent = 100;

  // Records, written by the link models
  int send_index     [SLICES];
  int expected_index [SLICES][SLICES];
  int last_send      [SLICES];
  int last_receive   [SLICES];
  int first_send_cycle;
  int last_receive_cycle;
  int link_errors;
  int delivery_errors;
  int empty_errors;
  int in_flight;
  int delivered;
  int lane_errors;
  int lane_count [SLICES];
  int lane_beats   = 0;
  int lane_percent = 100;

  function automatic logic [63:0] lane_beat(input int lane, input int index);
    return {8'(lane), 24'h5A5A5A, 32'(index * 32'h9E37_79B9)};
  endfunction

  function automatic logic lane_last(input int index);
    return index[0] ^ index[3];
  endfunction

  // --------------------------------------------------------------------------
  // Slice link models
  // --------------------------------------------------------------------------
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice

    // Send register and credit counter
    logic        send_valid;
    logic [63:0] send_data;
    int          credits;

    assign in_valid[slice]         = send_valid;
    assign in_data[64*slice +: 64] = send_data;

    always @(posedge clk) begin
      logic issue;
      if (!rst_n) begin
        credits = XB_INGRESS_DEPTH;
        send_index[slice] = 0;
        send_valid <= 1'b0;
      end else begin
        issue = credits > 0 && send_index[slice] < send_count[slice]
                && $urandom_range(99) < send_percent;
        if (in_credit[slice]) begin
          credits++;
        end
        if (credits > XB_INGRESS_DEPTH) begin
          $display("ERROR cycle %0d: slice %0d holds more credits than the ingress depth", cycle, slice);
          link_errors++;
        end
        send_valid <= issue;
        if (issue) begin
          credits--;
          send_data <= send_store[slice][send_index[slice]];
          send_index[slice]++;
          last_send[slice] = cycle;
          if (first_send_cycle < 0) begin
            first_send_cycle = cycle;
          end
        end
      end
    end

    // Receive register, buffer occupancy and credit return
    logic        receive_valid;
    logic [63:0] receive_data;
    logic        receive_credit;
    int          fill;

    assign out_credit[slice] = receive_credit;

    always @(posedge clk) begin
      logic drain;
      if (!rst_n) begin
        receive_valid  <= 1'b0;
        receive_credit <= 1'b0;
        fill = 0;
      end else begin
        receive_valid <= out_valid[slice];
        receive_data  <= out_data[64*slice +: 64];

        // An entry frees its slot one cycle after it reaches the receive
        // register at the earliest, so the drain looks at the older fill.
        drain = fill > 0 && $urandom_range(99) < receive_percent;
        if (drain) begin
          fill--;
        end
        receive_credit <= drain;
        if (out_valid[slice]) begin
          fill++;
          last_receive[slice] = cycle;
          last_receive_cycle = cycle;
        end
        if (fill > XB_RX_DEPTH) begin
          $display("ERROR cycle %0d: receive buffer of slice %0d overrun", cycle, slice);
          link_errors++;
        end
      end
    end

    // Delivery check against the expected order from each source
    always @(posedge clk) begin
      logic [63:0] entry;
      int          source;
      if (!rst_n) begin
        for (int from = 0; from < SLICES; from++) begin
          expected_index[from][slice] = 0;
        end
      end else if (receive_valid) begin
        entry  = receive_data;
        source = int'(entry[2:0]);
        if (source >= SLICES || expected_index[source][slice] >= expected_count[source][slice]) begin
          $display("ERROR cycle %0d: slice %0d received %h, not expected from any source", cycle, slice, entry);
          delivery_errors++;
        end else if (expected_store[source][slice][expected_index[source][slice]] != entry) begin
          $display("ERROR cycle %0d: slice %0d received %h from %0d, expected %h", cycle, slice, entry,
                   source, expected_store[source][slice][expected_index[source][slice]]);
          delivery_errors++;
        end else begin
          expected_index[source][slice]++;
          delivered++;
        end
      end
    end


    // ------------------------------------------------------------------------
    // Lane models: numbered beats both ways, random valid and ready
    // ------------------------------------------------------------------------
    int   cur_sent;
    int   cur_taken;
    int   map_sent;
    int   map_taken;
    int   cur_index;
    int   map_index;
    logic cur_source_valid;
    logic map_source_valid;
    logic cur_sink_ready;
    logic map_sink_ready;

    assign cur_valid[slice]                = cur_source_valid;
    assign cur_last[slice]                 = lane_last(cur_index);
    assign cur_data[64*slice +: 64]        = lane_beat(slice, cur_index);
    assign slice_map_valid[slice]          = map_source_valid;
    assign slice_map_last[slice]           = lane_last(map_index);
    assign slice_map_data[64*slice +: 64]  = ~lane_beat(slice, map_index);
    assign slice_cur_ready[slice]          = cur_sink_ready;
    assign map_ready[slice]                = map_sink_ready;

    // Sources hold a beat until it is taken. The beat on the wires follows
    // a nonblocking copy of the count, so it changes after the edge.
    // The port's source restarts at beat 0 in every core reset and offers
    // it throughout, so only the port handshake keeps it out of the lane.
    always @(posedge clk) begin
      if (core_reset_active) begin
        cur_sent = 0;
        cur_index <= 0;
        cur_source_valid <= lane_beats > 0;
      end else begin
        if (cur_valid[slice] && cur_ready[slice]) begin
          cur_sent++;
        end
        cur_index <= cur_sent;
        if (!cur_source_valid || (cur_valid[slice] && cur_ready[slice])) begin
          cur_source_valid <= cur_sent < lane_beats && $urandom_range(99) < lane_percent;
        end
      end
    end

    // The slice's source holds valid low until the slice leaves reset
    always @(posedge clk) begin
      if (!slice_rst_n) begin
        map_sent = 0;
        map_index <= 0;
        map_source_valid <= 1'b0;
      end else begin
        if (slice_map_valid[slice] && slice_map_ready[slice]) begin
          map_sent++;
        end
        map_index <= map_sent;
        if (!map_source_valid || (slice_map_valid[slice] && slice_map_ready[slice])) begin
          map_source_valid <= map_sent < lane_beats && $urandom_range(99) < lane_percent;
        end
      end
    end

    // Sinks check order and count from beat 0 after every reset. The
    // slice's sink takes nothing until the slice leaves reset; the port's
    // sink discards its partial frame in every core reset.
    always @(posedge clk) begin
      if (!slice_rst_n) begin
        cur_taken = 0;
      end else begin
        if (slice_cur_valid[slice] && slice_cur_ready[slice]) begin
          if (slice_cur_data[64*slice +: 64] != lane_beat(slice, cur_taken)
              || slice_cur_last[slice] != lane_last(cur_taken)) begin
            $display("ERROR cycle %0d: current lane %0d beat %0d wrong", cycle, slice, cur_taken);
            lane_errors++;
          end
          cur_taken++;
        end
        if (cur_taken > cur_sent) begin
          $display("ERROR cycle %0d: lane %0d delivered a beat that was not sent", cycle, slice);
          lane_errors++;
        end
      end
      lane_count[slice] = cur_taken + map_taken;
    end

    always @(posedge clk) begin
      if (core_reset_active) begin
        map_taken = 0;
      end else begin
        if (map_valid[slice] && map_ready[slice]) begin
          if (map_data[64*slice +: 64] != ~lane_beat(slice, map_taken)
              || map_last[slice] != lane_last(map_taken)) begin
            $display("ERROR cycle %0d: map lane %0d beat %0d wrong", cycle, slice, map_taken);
            lane_errors++;
          end
          map_taken++;
        end
        if (map_taken > map_sent) begin
          $display("ERROR cycle %0d: lane %0d delivered a beat that was not sent", cycle, slice);
          lane_errors++;
        end
      end
      lane_count[slice] = cur_taken + map_taken;
    end

    // Readies change mid-cycle, so a combinational path from the slice's
    // ready to the port ready, or from map_ready to slice_map_ready, shows
    // as a change of the registered side.
    always @(negedge clk) begin
      logic port_ready_before;
      logic slice_ready_before;
      logic reset_before;
      port_ready_before  = cur_ready[slice];
      slice_ready_before = slice_map_ready[slice];
      reset_before       = core_reset_active;
      cur_sink_ready = slice_rst_n && $urandom_range(99) < lane_percent;
      map_sink_ready = $urandom_range(99) < lane_percent;
      #0.2;
      if (core_reset_active == reset_before
          && (cur_ready[slice] != port_ready_before || slice_map_ready[slice] != slice_ready_before)) begin
        $display("ERROR cycle %0d: lane %0d ready follows the far ready within a cycle", cycle, slice);
        lane_errors++;
      end
    end

  end

  // The hub holds every entry from the edge that takes in_valid until the
  // edge that moves it from out_valid into the receive register.
  always @(posedge clk) begin
    if (!rst_n) begin
      in_flight = 0;
    end else begin
      if (empty && in_flight != 0) begin
        $display("ERROR cycle %0d: empty is high with %0d entries in the hub", cycle, in_flight);
        empty_errors++;
      end
      in_flight += $countones(in_valid) - $countones(out_valid);
    end
  end

  // The lane ports are sampled at the falling edge, where the gates have
  // settled: no handshake from the rise of core_reset_active until four
  // edges after its fall, then, in the first cycle, every port ready and
  // nothing left in the lanes from before the reset.
  logic lane_rst_before = 1'b0;

  always @(negedge clk) begin
    if (!lane_rst_n && (cur_ready != '0 || map_valid != '0)) begin
      $display("ERROR cycle %0d: lane handshake offered during reset", cycle);
      lane_errors++;
    end
    if (lane_rst_n && !lane_rst_before
        && (cur_ready != '1 || slice_cur_valid != '0 || map_valid != '0)) begin
      $display("ERROR cycle %0d: lanes not empty and ready in the first cycle after reset", cycle);
      lane_errors++;
    end
    lane_rst_before = lane_rst_n;
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // core_reset_active rises at a random phase, in tenths of a nanosecond,
  // of the first half of the next cycle
  task automatic assert_core_reset();
    reset_phase = $urandom_range(8, 2);
    @(posedge clk);
    repeat (reset_phase) #0.1;
    core_reset_active = 1'b1;
  endtask

  // Falls at the same phase after the given number of rising edges, so the
  // pulse is never shorter than that many cycles
  task automatic release_core_reset(input int cycles);
    repeat (cycles) @(posedge clk);
    repeat (reset_phase) #0.1;
    core_reset_active = 1'b0;
  endtask

  // Counts are cleared only while the models are held in reset. Returns
  // after the slice models have left reset.
  task automatic reset_hub();
    rst_n <= 1'b0;
    assert_core_reset();
    repeat (3) @(posedge clk);
    for (int source = 0; source < SLICES; source++) begin
      send_count[source] = 0;
      for (int dest = 0; dest < SLICES; dest++) begin
        expected_count[source][dest] = 0;
      end
    end
    first_send_cycle = -1;
    last_receive_cycle = -1;
    release_core_reset(CORE_RESET_CYCLES - 3);
    rst_n <= 1'b1;
    wait (slice_rst_n);
    @(posedge clk);
  endtask

  task automatic set_ascending_boundaries();
    boundary = '0;
    for (int bound = 0; bound < BOUNDS; bound++) begin
      boundary[30*bound +: 30] = 30'((bound + 1) << 27);
    end
  endtask

  function automatic logic [29:0] random_boundary_value();
    case ($urandom_range(5))
      0:       return 30'h0;
      1:       return 30'h3FFF_FFFF;
      default: return 30'($urandom);
    endcase
  endfunction

  task automatic set_random_boundaries(input bit ascending);
    logic [29:0] values [BOUNDS];
    boundary = '0;
    for (int bound = 0; bound < BOUNDS; bound++) begin
      values[bound] = random_boundary_value();
      if (bound > 0 && $urandom_range(4) == 0) begin
        values[bound] = values[bound-1];
      end
    end
    if (ascending) begin
      values.sort();
    end
    for (int bound = 0; bound < BOUNDS; bound++) begin
      boundary[30*bound +: 30] = values[bound];
    end
  endtask

  // Keys cluster on the boundaries to exercise the unsigned compare edges
  function automatic logic [29:0] random_key();
    int          pick;
    logic [29:0] base;
    pick = $urandom_range(BOUNDS - 1);
    base = boundary[30*pick +: 30];
    case ($urandom_range(4))
      0:       return base;
      1:       return base - 30'd1;
      2:       return base + 30'd1;
      default: return 30'($urandom);
    endcase
  endfunction

  // The low bits carry the source number for the scoreboard
  function automatic logic [63:0] make_entry(input int source, input logic [29:0] key);
    logic [63:0] entry;
    entry        = {$urandom, $urandom};
    entry[63:34] = key;
    entry[2:0]   = 3'(source);
    return entry;
  endfunction

  task automatic send_entry(input int source, input logic [63:0] entry);
    int dest;
    dest = dest_of(entry);
    send_store[source][send_count[source]] = entry;
    send_count[source]++;
    expected_store[source][dest][expected_count[source][dest]] = entry;
    expected_count[source][dest]++;
  endtask

  function automatic bit hub_idle();
    int pending;
    pending = 0;
    for (int source = 0; source < SLICES; source++) begin
      pending += send_count[source] - send_index[source];
      for (int dest = 0; dest < SLICES; dest++) begin
        pending += expected_count[source][dest] - expected_index[source][dest];
      end
    end
    return pending == 0 && in_flight == 0 && in_valid == '0 && empty;
  endfunction

  task automatic drain(input int limit, output bit finished);
    int waited;
    waited = 0;
    while (!hub_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    finished = hub_idle();
  endtask

  task automatic wait_lanes(input int limit, output bit finished);
    int waited;
    waited = 0;
    finished = 1'b0;
    while (!finished && waited < limit) begin
      @(posedge clk);
      waited++;
      finished = 1'b1;
      for (int lane = 0; lane < SLICES; lane++) begin
        if (lane_count[lane] < 2 * lane_beats) begin
          finished = 1'b0;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    int worst_latency;
    int best_latency;
    int errors_before;
    bit finished;

    set_ascending_boundaries();
    reset_hub();
    check(empty == 1'b1, "empty after reset");

    // Latency without contention, every source to every destination
    worst_latency = 0;
    best_latency  = 1000;
    for (int source = 0; source < SLICES; source++) begin
      for (int dest = 0; dest < SLICES; dest++) begin
        int latency;
        reset_hub();
        send_entry(source, make_entry(source, 30'(dest << 27)));
        drain(100, finished);
        if (!finished) begin
          $display("ERROR latency entry from %0d to %0d was not delivered", source, dest);
          latency = 1000;
        end else begin
          // Registers passed, from the send register to the receive register
          latency = last_receive[dest] - last_send[source] + 1;
        end
        worst_latency = (latency > worst_latency) ? latency : worst_latency;
        best_latency  = (latency < best_latency) ? latency : best_latency;
      end
    end
    $display("FIGURE xbar_latency_cycles %0d", worst_latency);
    check(worst_latency <= MAX_LATENCY,
          $sformatf("latency %0d to %0d cycles, limit %0d", best_latency, worst_latency, MAX_LATENCY));

    // Random traffic with random boundaries and link stalls
    errors_before = delivery_errors + empty_errors + link_errors;
    delivered     = 0;
    for (int round = 0; round < 24; round++) begin
      int count;
      reset_hub();
      set_random_boundaries(round % 3 == 0);
      send_percent    = (round % 4 == 1) ? 100 : 30 + $urandom_range(70);
      receive_percent = (round % 4 == 2) ? 100 : 20 + $urandom_range(80);
      for (int source = 0; source < SLICES; source++) begin
        count = $urandom_range(400);
        for (int index = 0; index < count; index++) begin
          send_entry(source, make_entry(source, random_key()));
        end
      end
      drain(40000, finished);
      if (!finished) begin
        $display("ERROR round %0d did not drain", round);
        delivery_errors++;
      end
    end
    check(delivery_errors + empty_errors + link_errors == errors_before && delivered > 1000,
          $sformatf("random traffic of %0d entries delivered once, to dest(key), in order per source",
                    delivered));
    send_percent    = 100;
    receive_percent = 100;

    // Two slices trading a quarter of their entries in strided read order:
    // the upper quarter of slice 0 and the lower quarter of slice 1 cross.
    begin
      int entries;
      int cycles;
      int bound_cycles;
      entries = 1024;
      reset_hub();
      set_ascending_boundaries();
      for (int index = 0; index < entries; index++) begin
        int position;
        position = index % 8;
        send_entry(0, make_entry(0, 30'(((position >= 6) ? 1 : 0) << 27) + 30'(index)));
        send_entry(1, make_entry(1, 30'(((position <= 1) ? 0 : 1) << 27) + 30'(index)));
      end
      drain(20000, finished);
      cycles = last_receive_cycle - first_send_cycle + 1;
      bound_cycles = entries + entries / 32 + MAX_LATENCY;
      $display("FIGURE xbar_exchange_cycles %0d", cycles);
      $display("FIGURE xbar_exchange_entries_per_destination %0d", entries);
      check(finished && cycles <= bound_cycles,
            $sformatf("exchange of %0d entries per destination in %0d cycles, bound %0d",
                      entries, cycles, bound_cycles));
    end

    // Lane pipelines at full rate
    begin
      int start;
      int cycles;
      reset_hub();
      lane_percent = 100;
      start = cycle;
      lane_beats = 256;
      wait_lanes(2000, finished);
      cycles = cycle - start;
      check(finished && lane_errors == 0 && cycles <= lane_beats + 12,
            $sformatf("lanes carry %0d beats each in %0d cycles", lane_beats, cycles));
    end

    // Lane pipelines with random stalls
    begin
      reset_hub();
      lane_percent = 60;
      lane_beats = 3000;
      wait_lanes(20000, finished);
      check(finished && lane_errors == 0, "lanes keep order under random stalls, ready is registered");
    end

    // Core reset in mid-traffic: core_reset_active rises at a random phase
    // and holds for the minimum length, or a few cycles more. Each port
    // takes beat 0 in the first cycle after its lane's reset, and the slice
    // models join two cycles later.
    begin
      int errors_before_reset;
      errors_before_reset = lane_errors;
      for (int trial = 0; trial < 12; trial++) begin
        lane_percent = 60;
        lane_beats = 400;
        repeat ($urandom_range(200, 20)) @(posedge clk);
        assert_core_reset();
        if (trial % 2 == 1) begin
          release_core_reset(CORE_RESET_CYCLES);
        end else begin
          release_core_reset(CORE_RESET_CYCLES + $urandom_range(8));
        end
      end
      wait_lanes(20000, finished);
      check(finished && lane_errors == errors_before_reset,
            "lanes gated in reset, empty after it, and take a beat in its first cycle");
      lane_beats = 0;
      lane_percent = 100;
    end

    check(delivery_errors == 0, "no delivery errors");
    check(link_errors == 0, "no credit or receive buffer overrun");
    check(empty_errors == 0, "empty never high with an entry in the hub");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "hub testbench failed");
    end
    $finish;
  end

  // Global time-out
  initial begin
    #4000000;
    $display("ERROR time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "hub testbench timed out");
  end

endmodule
