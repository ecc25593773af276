// ----------------------------------------------------------------------------
// tau_top_tb.sv  Self-checking testbench of the top level
// ----------------------------------------------------------------------------
module tau_top_tb;

  import tau_bench_pkg::*;

  localparam int CHAINS       = 2 * SLICES + tau_pkg::TOP_CHAINS;
  localparam int SOURCE_DEPTH = 4608;
  localparam int SINK_DEPTH   = 4608;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  `include "tau_top_inputs.svh"
  `include "tau_top_outputs.svh"

  logic [SLICES-1:0] map_ready = '0;

  // A smaller slice count is built only on request; the default build keeps
  // the design's own parameter value.
`ifdef BENCH_SLICES
  tau_top #(.SLICES(SLICES)) dut (.*);
`else
  tau_top dut (.*);
`endif

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  string        run_name = "";
  int           seed = 1;
  int           error_count = 0;
  bit           checks_armed = 1'b0;
  bit           outputs_known = 1'b0;
  bit           run_started = 1'b0;
  real          core_period_ns = 0.714;
  real          bus_period_ns = 1.428;
  real          test_period_ns = 10.0;

  tau_random    bench_random;
  tau_random    source_random;
  tau_random    sink_random;
  tau_config    config_mirror;
  tau_reference reference;

  bit reported_ports [string];

  // Every miss is counted; past the first 60, only a port not reported before is printed
  function automatic void report(string port, string expected, string seen);
    error_count++;
    if (error_count <= 60 || (!reported_ports.exists(port) && reported_ports.num() < 200)) begin
      reported_ports[port] = 1'b1;
      $display("BENCH ERROR  %0.3f ns  run %s  %s: expected %s, seen %s", $realtime, run_name, port, expected, seen);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE  %0.3f ns  %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // clk_bus is generated with clk_core so that its rising edges stay on every
  // second rising edge of clk_core.
  initial begin : core_and_bus_clocks
    real half;
    real period;
    period = 0.714;
    void'($value$plusargs("period_ns=%f", period));
    core_period_ns = period;
    bus_period_ns  = 2.0 * period;
    half           = period / 2.0;
    forever begin
      #(half);
      clk_core = 1'b1;
      clk_bus  = 1'b1;
      #(half);
      clk_core = 1'b0;
      #(half);
      clk_core = 1'b1;
      clk_bus  = 1'b0;
      #(half);
      clk_core = 1'b0;
    end
  end

  // test_clk is asynchronous. A run may move its phase once by asking for the
  // next rising edge at a given time, which only ever lengthens a low phase.
  realtime test_align_time = 0.0;
  bit      test_align_pending = 1'b0;
  realtime test_rise_time = 0.0;

  initial begin : test_clock
    #(3.217);
    forever begin
      test_rise_time = $realtime;
      test_clk = 1'b1;
      #(test_period_ns / 2.0);
      test_clk = 1'b0;
      if (test_align_pending && test_align_time > $realtime + test_period_ns / 2.0) begin
        #(test_align_time - $realtime);
        test_align_pending = 1'b0;
      end else begin
        #(test_period_ns / 2.0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane sources
  // --------------------------------------------------------------------------
  entry_t source_data [SLICES][SOURCE_DEPTH];
  bit     source_end [SLICES][SOURCE_DEPTH];
  int     source_count [SLICES];
  int     source_next [SLICES];
  int     source_gap_percent = 0;
  bit     source_flush = 1'b0;

  initial begin
    for (int k = 0; k < SLICES; k++) begin
      source_count[k] = 0;
      source_next[k]  = 0;
    end
  end

  always @(posedge clk_core) begin : lane_sources
    for (int k = 0; k < SLICES; k++) begin
      if (cur_valid[k] && cur_ready[k] && !source_flush) begin
        source_next[k] = source_next[k] + 1;
      end
      if (source_flush) begin
        source_next[k]  = 0;
        source_count[k] = 0;
        cur_valid[k]   <= 1'b0;
        cur_last[k]    <= 1'b0;
      end else if (cur_valid[k] && !cur_ready[k]) begin
        cur_valid[k] <= 1'b1;
      end else if (source_next[k] < source_count[k] && !source_random.chance(source_gap_percent)) begin
        cur_valid[k]          <= 1'b1;
        cur_last[k]           <= source_end[k][source_next[k]];
        cur_data[64*k +: 64]  <= source_end[k][source_next[k]] ? {source_random.next(), source_random.next()}
                                                                 : source_data[k][source_next[k]];
      end else begin
        cur_valid[k] <= 1'b0;
        cur_last[k]  <= 1'b0;
      end
    end
    source_flush = 1'b0;
  end

  function automatic bit sources_idle();
    for (int k = 0; k < SLICES; k++) begin
      if (source_next[k] < source_count[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Map sinks
  // --------------------------------------------------------------------------
  entry_t  sink_data [SLICES][SINK_DEPTH];
  realtime sink_time [SLICES][SINK_DEPTH];
  int      sink_count [SLICES];
  bit      sink_open [SLICES];
  bit      sink_ended [SLICES];
  realtime sink_first_time;
  int      sink_ready_percent = 100;

  initial begin
    for (int k = 0; k < SLICES; k++) begin
      sink_count[k] = 0;
      sink_open[k]  = 1'b0;
      sink_ended[k] = 1'b0;
    end
    sink_first_time = 0.0;
  end

  always @(posedge clk_core) begin : map_sinks
    for (int k = 0; k < SLICES; k++) begin
      if (checks_armed && map_valid[k] && map_ready[k]) begin
        if (!sink_open[k]) begin
          report($sformatf("map lane %0d", k), "no beat outside a frame",
                 $sformatf("beat last=%0b data=%016h", map_last[k], map_data[64*k +: 64]));
        end else if (map_last[k]) begin
          if (map_data[64*k +: 64] != '0) begin
            report($sformatf("map_data[%0d] on the end beat", k), "0", $sformatf("%016h", map_data[64*k +: 64]));
          end
          sink_ended[k]    = 1'b1;
          sink_open[k]     = 1'b0;
        end else begin
          if (sink_first_time == 0.0) begin
            sink_first_time = $realtime;
          end
          if (sink_count[k] < SINK_DEPTH) begin
            sink_data[k][sink_count[k]] = map_data[64*k +: 64];
            sink_time[k][sink_count[k]] = $realtime;
          end
          sink_count[k] = sink_count[k] + 1;
        end
      end
      map_ready[k] <= sink_random.chance(sink_ready_percent);
    end
  end

  function automatic bit sinks_ended();
    for (int k = 0; k < SLICES; k++) begin
      if (!sink_ended[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Port checks in reset
  // --------------------------------------------------------------------------
  always @(posedge clk_core) begin : core_reset_ports
    if (checks_armed) begin
      if (!rst_core_n && cur_ready != '0) begin
        report("cur_ready", "0 while rst_core_n is low", $sformatf("%b", cur_ready));
      end
      if (!rst_core_n && map_valid != '0) begin
        report("map_valid", "0 while rst_core_n is low", $sformatf("%b", map_valid));
      end
      if (outputs_known && ($isunknown(cur_ready) || $isunknown(map_valid) || $isunknown(irq))) begin
        report("cur_ready, map_valid, irq", "known values",
               $sformatf("%b %b %b", cur_ready, map_valid, irq));
      end
    end
  end

  // The lane ports are gated by the asynchronously asserted reset, so they fall
  // at once and not only at the next edge.
  always @(negedge rst_core_n) begin : core_reset_assertion
    if (checks_armed) begin
      #(0.02);
      if (cur_ready != '0 || map_valid != '0) begin
        report("cur_ready, map_valid", "0 just after rst_core_n falls",
               $sformatf("%b, %b", cur_ready, map_valid));
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite protocol checks
  // --------------------------------------------------------------------------
  int          axi_writes_accepted = 0;
  int          axi_address_accepted = 0;
  int          axi_data_accepted = 0;
  int          axi_writes_answered = 0;
  int          axi_reads_accepted = 0;
  int          axi_reads_answered = 0;
  logic        previous_bvalid = 1'b0;
  logic        previous_bready = 1'b0;
  logic [1:0]  previous_bresp = '0;
  logic        previous_rvalid = 1'b0;
  logic        previous_rready = 1'b0;
  logic [1:0]  previous_rresp = '0;
  logic [31:0] previous_rdata = '0;
  logic        previous_bus_up = 1'b0;

  always @(posedge clk_bus) begin : axi_checks
    if (checks_armed) begin
      if ((!rst_bus_n || !rst_core_n) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        report("s_axi_awready, s_axi_wready, s_axi_arready", "0 while rst_bus_n or rst_core_n is low",
               $sformatf("%b %b %b", s_axi_awready, s_axi_wready, s_axi_arready));
      end
      if (!rst_bus_n && (s_axi_bvalid || s_axi_rvalid)) begin
        report("s_axi_bvalid, s_axi_rvalid", "0 while rst_bus_n is low",
               $sformatf("%b %b", s_axi_bvalid, s_axi_rvalid));
      end
      if (outputs_known && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        report("AXI ready and valid outputs", "known values",
               $sformatf("%b", {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
      end
      if (previous_bus_up && rst_bus_n) begin
        if (previous_bvalid && !previous_bready && (!s_axi_bvalid || s_axi_bresp != previous_bresp)) begin
          report("s_axi_bvalid", $sformatf("held with bresp %0d until accepted", previous_bresp),
                 $sformatf("bvalid %b bresp %0d", s_axi_bvalid, s_axi_bresp));
        end
        if (previous_rvalid && !previous_rready &&
            (!s_axi_rvalid || s_axi_rresp != previous_rresp || s_axi_rdata != previous_rdata)) begin
          report("s_axi_rvalid", $sformatf("held with rresp %0d rdata %08h until accepted", previous_rresp,
                 previous_rdata), $sformatf("rvalid %b rresp %0d rdata %08h", s_axi_rvalid, s_axi_rresp,
                 s_axi_rdata));
        end
      end

      // Responses only to accepted transactions
      if (rst_bus_n) begin
        if (s_axi_awvalid && s_axi_awready) begin
          axi_address_accepted++;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          axi_data_accepted++;
        end
        axi_writes_accepted = minimum(axi_address_accepted, axi_data_accepted);
        if (s_axi_arvalid && s_axi_arready) begin
          axi_reads_accepted++;
        end
        if (s_axi_bvalid && axi_writes_answered >= axi_writes_accepted) begin
          report("s_axi_bvalid", "only after an accepted write", "a response with no write outstanding");
        end
        if (s_axi_rvalid && axi_reads_answered >= axi_reads_accepted) begin
          report("s_axi_rvalid", "only after an accepted read", "a response with no read outstanding");
        end
        if (s_axi_bvalid && s_axi_bready) begin
          axi_writes_answered++;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          axi_reads_answered++;
        end

        // One transaction at a time: no address while a response is outstanding
        if (((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)) &&
            (axi_writes_accepted - axi_writes_answered) + (axi_reads_accepted - axi_reads_answered) > 1) begin
          report("s_axi_awready, s_axi_arready", "no address accepted while a response is outstanding",
                 "a second transaction accepted");
        end
      end else begin
        axi_address_accepted = 0;
        axi_data_accepted    = 0;
        axi_writes_accepted  = 0;
        axi_writes_answered  = 0;
        axi_reads_accepted   = 0;
        axi_reads_answered   = 0;
      end
    end
    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_bresp  = s_axi_bresp;
    previous_rvalid = s_axi_rvalid;
    previous_rready = s_axi_rready;
    previous_rresp  = s_axi_rresp;
    previous_rdata  = s_axi_rdata;
    previous_bus_up = rst_bus_n;
  end

  // --------------------------------------------------------------------------
  // Drivers, frame steps and runs
  // --------------------------------------------------------------------------
  `include "tau_tb_drivers.svh"
  `include "tau_tb_frames.svh"
  `include "tau_tb_runs.svh"

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  initial begin : main
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    bench_random  = new(longint'(seed));
    source_random = new(longint'(seed) + 101);
    sink_random   = new(longint'(seed) + 202);
    config_mirror = new();
    reference     = new();
    $display("NOTE  run %s, seed %0d, clk_core period %0.3f ns", run_name, seed, core_period_ns);

    apply_initial_reset();
    run_started = 1'b1;
  end

  // Each run in a process of its own keeps the simulator's build small
  initial begin : known_runs
    wait (run_started);
    case (run_name)
      "workload", "edges", "bist", "bist_fault", "resets", "aging", "combine", "config", "unbalanced",
      "identity", "overflow", "arbiter", "status_reset": ;
      default: begin
        report("+test", "a known run name", run_name);
        finish_run();
      end
    endcase
  end

  initial begin : workload_run
    wait (run_started);
    if (run_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin : edges_run
    wait (run_started);
    if (run_name == "edges") begin
      run_edges();
      finish_run();
    end
  end

  initial begin : bist_run
    wait (run_started);
    if (run_name == "bist") begin
      run_bist();
      finish_run();
    end
  end

  initial begin : bist_fault_run
    wait (run_started);
    if (run_name == "bist_fault") begin
      run_bist_fault();
      finish_run();
    end
  end

  initial begin : resets_run
    wait (run_started);
    if (run_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin : aging_run
    wait (run_started);
    if (run_name == "aging") begin
      run_aging();
      finish_run();
    end
  end

  initial begin : combine_run
    wait (run_started);
    if (run_name == "combine") begin
      run_combine();
      finish_run();
    end
  end

  initial begin : config_run
    wait (run_started);
    if (run_name == "config") begin
      run_config();
      finish_run();
    end
  end

  initial begin : unbalanced_run
    wait (run_started);
    if (run_name == "unbalanced") begin
      run_unbalanced();
      finish_run();
    end
  end

  initial begin : identity_run
    wait (run_started);
    if (run_name == "identity") begin
      run_identity();
      finish_run();
    end
  end

  initial begin : overflow_run
    wait (run_started);
    if (run_name == "overflow") begin
      run_overflow();
      finish_run();
    end
  end

  initial begin : arbiter_run
    wait (run_started);
    if (run_name == "arbiter") begin
      run_arbiter();
      finish_run();
    end
  end

  initial begin : status_reset_run
    wait (run_started);
    if (run_name == "status_reset") begin
      run_status_reset();
      finish_run();
    end
  end


  // Every run ends well within this; a hang ends the run as a failure.
  initial begin : watchdog
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    report("watchdog", $sformatf("the run to end within %0.1f us", limit_us), "still running");
    $display("NOTE  run %s stopped by the watchdog with %0d errors", run_name, error_count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
