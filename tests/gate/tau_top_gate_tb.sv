// ----------------------------------------------------------------------------
// tau_top_gate_tb.sv  Reset and memory BIST runs of the top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tau_top_gate_tb #(
  parameter int CHAINS = 2 * tau_pkg::SLICES_MAX + tau_pkg::TOP_CHAINS
);

  localparam int  SLICES         = tau_pkg::SLICES_MAX;
  localparam real CORE_PERIOD_NS = 0.714;
  localparam real TEST_PERIOD_NS = 10.0;
  localparam real DRIVE_DELAY    = 0.05;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int BUS_RESET_CYCLES  = 8;
  localparam int TEST_RESET_CYCLES = 2;

  // TAP codes and registers
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CMD    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h17A0_1001;
  localparam int          STATUS_BITS     = 131;

  // Register map
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_AGE_LIMIT = 12'h010;
  localparam logic [31:0] ID_VALUE       = 32'h7A01_0000 | SLICES;

  // Faulty macro of the bist_fault run
  localparam int FAULT_SLICE = 5;
  localparam int FAULT_MACRO = 11;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  // Included from the project's root, where the benches are built
  `include "tb/tau_top_inputs.svh"
  `include "tb/tau_top_outputs.svh"

  logic [SLICES-1:0] map_ready = '1;

  tau_top dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // clk_bus rises on every second rising edge of clk_core; test_clk is
  // asynchronous to both.
  initial begin : core_and_bus_clocks
    forever begin
      #(CORE_PERIOD_NS / 2);
      clk_core = 1'b1;
      clk_bus  = 1'b1;
      #(CORE_PERIOD_NS / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD_NS / 2);
      clk_core = 1'b1;
      clk_bus  = 1'b0;
      #(CORE_PERIOD_NS / 2);
      clk_core = 1'b0;
    end
  end

  initial begin : test_clock
    #(3.217);
    forever begin
      test_clk = 1'b1;
      #(TEST_PERIOD_NS / 2);
      test_clk = 1'b0;
      #(TEST_PERIOD_NS / 2);
    end
  end

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------
  int error_count = 0;
  int unknown_count [string];

  function automatic void report(input string what, input string expected, input string seen);
    error_count++;
    if (error_count <= 40) begin
      $display("GATE ERROR  %0.3f ns  %s: expected %s, seen %s", $realtime, what, expected, seen);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Control outputs known after reset
  // --------------------------------------------------------------------------
  // Each group is checked on every falling edge of clk_core from the first
  // one after the release of the resets it depends on, so with no cycle of
  // grace. map_last is judged only with map_valid, because the interface
  // leaves it undefined otherwise.
  bit core_released = 1'b0;
  bit bus_released = 1'b0;
  bit test_released = 1'b0;
  int outputs_checked = 0;

  function automatic void check_known(input string port, input logic [SLICES-1:0] value, input int width = 1);
    string bits;
    if ($isunknown(value)) begin
      if (!unknown_count.exists(port)) begin
        unknown_count[port] = 0;
        bits = "";
        for (int i = width - 1; i >= 0; i--) begin
          bits = {bits, $sformatf("%b", value[i])};
        end
        report(port, "0 or 1", bits);
      end
      unknown_count[port]++;
    end
  endfunction

  always @(negedge clk_core) begin : control_outputs
    if (core_released && bus_released && test_released) begin
      outputs_checked++;
    end

    // Core domain
    if (core_released) begin
      check_known("cur_ready", cur_ready, SLICES);
      check_known("map_valid", map_valid, SLICES);
      check_known("map_last", map_last & map_valid, SLICES);
      check_known("irq", irq);
    end

    // Bus slave: the readies also wait for the core reset
    if (bus_released) begin
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_bresp", s_axi_bresp, 2);
      check_known("s_axi_rvalid", s_axi_rvalid);
      check_known("s_axi_rresp", s_axi_rresp, 2);
    end
    if (bus_released && core_released) begin
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_arready", s_axi_arready);
    end

    // Test access port
    if (test_released) begin
      check_known("test_tdo", test_tdo);
    end
  end

  // Every reset low from time zero and released after its minimum length
  task automatic apply_resets();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
        @(negedge clk_core);
        core_released = 1'b1;
      end
      begin
        repeat (BUS_RESET_CYCLES) @(posedge clk_bus);
        #(DRIVE_DELAY);
        rst_bus_n = 1'b1;
        @(negedge clk_core);
        bus_released = 1'b1;
      end
      begin
        repeat (TEST_RESET_CYCLES) @(posedge test_clk);
        #(DRIVE_DELAY);
        test_trst_n = 1'b1;
        @(negedge clk_core);
        test_released = 1'b1;
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  localparam int AXI_TIMEOUT_CYCLES = 200;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    bit address_done;
    bit data_done;
    @(posedge clk_bus);
    #(DRIVE_DELAY);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b1;
    address_done  = 1'b0;
    data_done     = 1'b0;
    cycles        = 0;
    while (!(address_done && data_done) && cycles < AXI_TIMEOUT_CYCLES) begin
      @(posedge clk_bus);
      cycles++;
      address_done |= s_axi_awready === 1'b1;
      data_done    |= s_axi_wready === 1'b1;
      #(DRIVE_DELAY);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
    end
    while (s_axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT_CYCLES) begin
      @(posedge clk_bus);
      cycles++;
    end
    if (cycles >= AXI_TIMEOUT_CYCLES) begin
      report($sformatf("AXI write to %03h", address), "a response", "none");
    end else if (s_axi_bresp !== 2'b00) begin
      report($sformatf("s_axi_bresp of a write to %03h", address), "00", $sformatf("%b", s_axi_bresp));
    end
    #(DRIVE_DELAY);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    @(posedge clk_bus);
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = 1'b1;
    cycles        = 0;
    data          = 'x;
    do begin
      @(posedge clk_bus);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < AXI_TIMEOUT_CYCLES);
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT_CYCLES) begin
      @(posedge clk_bus);
      cycles++;
    end
    if (cycles >= AXI_TIMEOUT_CYCLES) begin
      report($sformatf("AXI read of %03h", address), "a response", "none");
    end else begin
      data = s_axi_rdata;
      if (s_axi_rresp !== 2'b00) begin
        report($sformatf("s_axi_rresp of a read of %03h", address), "00", $sformatf("%b", s_axi_rresp));
      end
    end
    #(DRIVE_DELAY);
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      report(name, $sformatf("%08h", expected), $sformatf("%08h", data));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test access port
  // --------------------------------------------------------------------------
  // TMS and TDI change on the falling edge of test_clk. TDO is launched on
  // the rising edge and taken on the falling edge, as the SoC's TAP retimes
  // it, so the bit taken is the one shifted out at the next rising edge.
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge test_clk);
    tdo = test_tdo;
    test_tms = tms;
    test_tdi = tdi;
    @(posedge test_clk);
  endtask

  task automatic tap_reset_to_idle();
    logic tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    logic       tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured[1:0] !== 2'b01) begin
      report("test_tdo in Shift-IR", "xx01", $sformatf("%b", captured));
    end
  endtask

  task automatic tap_data(input int length, input logic [STATUS_BITS-1:0] data_in,
                          output logic [STATUS_BITS-1:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic check_idcode();
    logic [STATUS_BITS-1:0] captured;
    tap_instruction(IR_IDCODE);
    tap_data(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      report("IDCODE", $sformatf("%08h", IDCODE_VALUE), $sformatf("%08h", captured[31:0]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic run_reset();
    repeat (64) @(posedge clk_core);
    check_idcode();
    axi_check(ADDR_ID, ID_VALUE, "ID");
    axi_check(ADDR_AGE_LIMIT, 32'd15, "AGE_LIMIT after reset");
    axi_write(ADDR_AGE_LIMIT, 32'd9);
    axi_check(ADDR_AGE_LIMIT, 32'd9, "AGE_LIMIT written");
    axi_check(ADDR_STATUS, 32'd0, "STATUS after reset");
    repeat (64) @(posedge clk_core);
  endtask

  // A session as test equipment runs it, MBIST_CMD then MBIST_STATUS polled
  // through the TAP until done. Two sessions take about 5,200 core cycles.
  task automatic run_bist(input bit fault);
    logic [STATUS_BITS-1:0] status;
    logic [127:0]           expected_fails;
    int                     polls;
    check_idcode();
    tap_instruction(IR_MBIST_CMD);
    tap_data(1, 1, status);
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      repeat (1000) @(posedge clk_core);
      tap_data(STATUS_BITS, '0, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 20);
    $display("NOTE  %0.3f ns  MBIST_STATUS after %0d polls: done %b pass %b refused %b fail map %032h",
             $realtime, polls, status[0], status[1], status[2], status[130:3]);

    expected_fails = '0;
    if (fault) begin
      expected_fails[16 * FAULT_SLICE + FAULT_MACRO] = 1'b1;
    end
    if (status[0] !== 1'b1) report("MBIST_STATUS.done", "1", $sformatf("%b", status[0]));
    if (status[1] !== !fault) report("MBIST_STATUS.pass", $sformatf("%b", !fault), $sformatf("%b", status[1]));
    if (status[2] !== 1'b0) report("MBIST_STATUS.refused", "0", $sformatf("%b", status[2]));
    if (status[130:3] !== expected_fails) begin
      report("MBIST_STATUS fail map", $sformatf("%032h", expected_fails), $sformatf("%032h", status[130:3]));
    end

    // Held stable once done
    tap_data(STATUS_BITS, '0, status);
    if (status[1:0] !== {!fault, 1'b1} || status[130:3] !== expected_fails) begin
      report("MBIST_STATUS read again", $sformatf("pass %b, same map", !fault), $sformatf("pass %b map %032h",
             status[1], status[130:3]));
    end
  endtask

  // Bit 0 of every word of one macro reads as 1, through the model's own
  // fault input. The netlist's escaped names spell out FAULT_SLICE and
  // FAULT_MACRO, so they must be changed together.
  task automatic plant_fault();
`ifdef GATE_NETLIST
    force dut.\g_slice[5].u_slice .\u_run_buffers.g_bank[11].u_bank.u_ram .stuck_bit = 1'b1;
`else
    force dut.g_slice[FAULT_SLICE].u_slice.u_run_buffers.g_bank[FAULT_MACRO].u_bank.u_ram.stuck_bit = 1'b1;
`endif
    $display("NOTE  fault planted in slice %0d macro %0d", FAULT_SLICE, FAULT_MACRO);
  endtask

  initial begin : main
    string run_name;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "reset";
    end
    if ($test$plusargs("fault") || run_name == "bist_fault") begin
      plant_fault();
    end
    apply_resets();
    tap_reset_to_idle();
    case (run_name)
      "reset":      run_reset();
      "bist":       run_bist(1'b0);
      "bist_fault": run_bist(1'b1);
      default:      report("+test", "reset, bist or bist_fault", run_name);
    endcase

    if (outputs_checked == 0) begin
      report("control outputs", "checked", "never");
    end
    foreach (unknown_count[port]) begin
      $display("GATE ERROR  %s unknown on %0d of %0d core cycles", port, unknown_count[port], outputs_checked);
    end
    if (error_count != 0) begin
      $error("GATE FAIL  %s: %0d errors", run_name, error_count);
    end else begin
      $display("GATE PASS  %s: control outputs known on %0d core cycles", run_name, outputs_checked);
    end
    $finish;
  end

endmodule
