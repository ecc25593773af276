// ----------------------------------------------------------------------------
// tau_tb_drivers.svh  Bus, TAP and reset drivers of the testbench
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Cycle waits
  // --------------------------------------------------------------------------
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic bus_cycles(int count);
    repeat (count) @(posedge clk_bus);
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  // Inputs change a little after the rising edge of clk_bus, and handshakes are
  // judged from the values seen at the edge. Driving in the edge's own time
  // step would race the flops of the design.
  localparam int  AXI_DONE    = 0;
  localparam int  AXI_LOST    = 1;
  localparam int  AXI_TIMEOUT = 2;
  localparam real DRIVE_DELAY = 0.05;

  int      axi_timeout_cycles = 2000;
  int      axi_response_delay = 0;
  realtime write_accept_time = 0.0;
  realtime read_accept_time = 0.0;

  task automatic axi_write_transfer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output int status);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int cycles;
    address_done = 1'b0;
    data_done    = 1'b0;
    cycles       = 0;
    response     = 2'b11;
    status       = AXI_DONE;

    // Address and data
    @(posedge clk_bus);
    #(DRIVE_DELAY);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_awprot  = 3'b000;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    while (!(address_done && data_done)) begin
      @(posedge clk_bus);
      cycles++;
      if (!rst_bus_n) begin
        #(DRIVE_DELAY);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        status = AXI_LOST;
        return;
      end
      address_now = s_axi_awvalid && s_axi_awready;
      data_now    = s_axi_wvalid && s_axi_wready;
      if (address_now != data_now) begin
        report($sformatf("s_axi_awready and s_axi_wready, write %03h", address),
               "address and data accepted in one cycle", address_now ? "address alone" : "data alone");
      end
      if (address_now) begin
        address_done      = 1'b1;
        write_accept_time = $realtime;
      end
      if (data_now) begin
        data_done = 1'b1;
      end
      #(DRIVE_DELAY);
      if (address_now) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        s_axi_wvalid = 1'b0;
      end
      if (cycles > axi_timeout_cycles) begin
        report($sformatf("AXI write %03h", address), "awready and wready", "no handshake");
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        status = AXI_TIMEOUT;
        return;
      end
    end

    // Response, held back for a while when asked to
    if (axi_response_delay > 0) begin
      repeat (bench_random.below(axi_response_delay + 1)) @(posedge clk_bus);
      #(DRIVE_DELAY);
    end
    s_axi_bready = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_bus);
      cycles++;
      if (!rst_bus_n) begin
        #(DRIVE_DELAY);
        s_axi_bready = 1'b0;
        status = AXI_LOST;
        return;
      end
      if (cycles > axi_timeout_cycles) begin
        report($sformatf("AXI write %03h", address), "bvalid", "no response");
        #(DRIVE_DELAY);
        s_axi_bready = 1'b0;
        status = AXI_TIMEOUT;
        return;
      end
    end while (!(s_axi_bvalid && s_axi_bready));
    response = s_axi_bresp;
    #(DRIVE_DELAY);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_transfer(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int status);
    int cycles;
    cycles   = 0;
    response = 2'b11;
    data     = '0;
    status   = AXI_DONE;

    // Address
    @(posedge clk_bus);
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_arprot  = 3'b000;
    do begin
      @(posedge clk_bus);
      cycles++;
      if (!rst_bus_n) begin
        #(DRIVE_DELAY);
        s_axi_arvalid = 1'b0;
        status = AXI_LOST;
        return;
      end
      if (cycles > axi_timeout_cycles) begin
        report($sformatf("AXI read %03h", address), "arready", "no handshake");
        #(DRIVE_DELAY);
        s_axi_arvalid = 1'b0;
        status = AXI_TIMEOUT;
        return;
      end
    end while (!(s_axi_arvalid && s_axi_arready));
    read_accept_time = $realtime;
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b0;

    // Data
    if (axi_response_delay > 0) begin
      repeat (bench_random.below(axi_response_delay + 1)) @(posedge clk_bus);
      #(DRIVE_DELAY);
    end
    s_axi_rready = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_bus);
      cycles++;
      if (!rst_bus_n) begin
        #(DRIVE_DELAY);
        s_axi_rready = 1'b0;
        status = AXI_LOST;
        return;
      end
      if (cycles > axi_timeout_cycles) begin
        report($sformatf("AXI read %03h", address), "rvalid", "no response");
        #(DRIVE_DELAY);
        s_axi_rready = 1'b0;
        status = AXI_TIMEOUT;
        return;
      end
    end while (!(s_axi_rvalid && s_axi_rready));
    response = s_axi_rresp;
    data     = s_axi_rdata;
    #(DRIVE_DELAY);
    s_axi_rready = 1'b0;
  endtask

  // Each channel has one process that runs its transfers, so that the
  // transfer code is built once however many places ask for it.
  bit          write_lock = 1'b0;
  bit          write_pending = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  logic [1:0]  write_response = '0;
  int          write_status = 0;
  bit          read_lock = 1'b0;
  bit          read_pending = 1'b0;
  logic [11:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_response = '0;
  int          read_status = 0;

  initial begin : axi_write_channel
    forever begin
      wait (write_pending);
      axi_write_transfer(write_address, write_data, write_strobe, write_response, write_status);
      write_pending = 1'b0;
    end
  end

  initial begin : axi_read_channel
    forever begin
      wait (read_pending);
      axi_read_transfer(read_address, read_data, read_response, read_status);
      read_pending = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output int status);
    while (write_lock) begin
      wait (!write_lock);
    end
    write_lock    = 1'b1;
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_pending = 1'b1;
    wait (!write_pending);
    response   = write_response;
    status     = write_status;
    write_lock = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int status);
    while (read_lock) begin
      wait (!read_lock);
    end
    read_lock    = 1'b1;
    read_address = address;
    read_pending = 1'b1;
    wait (!read_pending);
    data      = read_data;
    response  = read_response;
    status    = read_status;
    read_lock = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    int         status;
    axi_write(address, data, strobe, response, status);
    if (status == AXI_DONE && response != RESP_OKAY) begin
      report($sformatf("s_axi_bresp, write %03h", address), "OKAY", $sformatf("%0d", response));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_write_strobe(address, data, 4'hF);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    int         status;
    axi_read(address, data, response, status);
    if (status == AXI_DONE && response != RESP_OKAY) begin
      report($sformatf("s_axi_rresp, read %03h", address), "OKAY", $sformatf("%0d", response));
    end
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      report($sformatf("s_axi_rdata, %s (%03h)", name, address), $sformatf("%08h", expected),
             $sformatf("%08h", data));
    end
  endtask

  function automatic logic [11:0] stat_address(int slice, int count);
    return ADDR_STAT + 12'(64 * slice + 4 * count);
  endfunction

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  // Writes every register whose value differs from the mirror, or all of them
  task automatic write_config(tau_config target, bit every);
    for (int b = 0; b < SLICES - 1; b++) begin
      if (every || target.boundary[b] != config_mirror.boundary[b]) begin
        reg_write(ADDR_BOUNDARY + 12'(4 * b), 32'(target.boundary[b]));
      end
    end
    for (int i = 0; i < 9; i++) begin
      if (every || target.rotation[i] != config_mirror.rotation[i]) begin
        reg_write(ADDR_ROTATION + 12'(4 * i), 32'(target.rotation[i]));
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (every || target.translation[i] != config_mirror.translation[i]) begin
        reg_write(ADDR_TRANSLATION + 12'(4 * i), 32'(target.translation[i]));
      end
    end
    if (every || target.age_limit != config_mirror.age_limit) begin
      reg_write(ADDR_AGE_LIMIT, 32'(target.age_limit));
    end
    config_mirror.copy_from(target);
  endtask

  task automatic check_config(input string when);
    for (int b = 0; b < SLICES - 1; b++) begin
      reg_check(ADDR_BOUNDARY + 12'(4 * b), 32'(config_mirror.boundary[b]), $sformatf("BOUNDARY %0d %s", b, when));
    end
    for (int i = 0; i < 9; i++) begin
      reg_check(ADDR_ROTATION + 12'(4 * i), 32'(config_mirror.rotation[i]),
                $sformatf("ROT_%0d%0d %s", i / 3, i % 3, when));
    end
    for (int i = 0; i < 3; i++) begin
      reg_check(ADDR_TRANSLATION + 12'(4 * i), 32'(config_mirror.translation[i]),
                $sformatf("TRANS_%0d %s", i, when));
    end
    reg_check(ADDR_AGE_LIMIT, 32'(config_mirror.age_limit), $sformatf("AGE_LIMIT %s", when));
  endtask

  // --------------------------------------------------------------------------
  // Test access port
  // --------------------------------------------------------------------------
  // TMS and TDI change on the falling edge of test_clk. TDO is launched on
  // the rising edge and taken on the falling edge, as the SoC's TAP retimes
  // it, so the bit taken is the one shifted out at the next rising edge.
  realtime tap_update_time = 0.0;
  realtime tap_capture_time = 0.0;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge test_clk);
    tdo = test_tdo;
    test_tms = tms;
    test_tdi = tdi;
    @(posedge test_clk);
  endtask

  task automatic tap_idle(int count);
    bit tdo;
    repeat (count) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_logic_reset();
    bit tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Exit1 through Pause to Exit2, then on to Shift or Update
  task automatic tap_pause(input bit to_update);
    bit tdo;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(to_update, 1'b0, tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle. With pause_after in 0 .. 4 the
  // scan rests in Pause-IR once that many bits have been shifted.
  task automatic tap_scan_ir(input logic [3:0] code, input int pause_after, output logic [3:0] captured);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(pause_after == 0, 1'b0, tdo);
    if (pause_after == 0) begin
      tap_pause(1'b0);
    end
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3 || i == pause_after - 1, code[i], tdo);
      captured[i] = tdo;
      if (i == pause_after - 1) begin
        tap_pause(i == 3);
      end
    end
    if (pause_after != 4) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if ($isunknown(captured) || captured[1:0] != 2'b01) begin
      report("test_tdo, Capture-IR", "xx01", $sformatf("%b", captured));
    end
  endtask

  // A scan of length 0 goes from Capture-DR straight to Exit1-DR. With
  // pause_after in 0 .. length the scan rests in Pause-DR once that many bits
  // have been shifted.
  task automatic tap_scan_dr(input int length, input int pause_after, input logic [MBIST_STATUS_W-1:0] data_in,
                             output logic [MBIST_STATUS_W-1:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(length == 0 || pause_after == 0, 1'b0, tdo);
    tap_capture_time = $realtime;
    if (pause_after == 0) begin
      tap_pause(length == 0);
    end
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_after - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == pause_after - 1) begin
        tap_pause(i == length - 1);
      end
    end
    if (pause_after != length) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_update_time = $realtime;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  bit                        tap_lock = 1'b0;
  bit                        tap_pending = 1'b0;
  bit                        tap_instruction_scan = 1'b0;
  int                        tap_length = 0;
  int                        tap_pause_after = -1;
  logic [MBIST_STATUS_W-1:0] tap_data_in = '0;
  logic [MBIST_STATUS_W-1:0] tap_data_out = '0;

  initial begin : tap_master
    logic [3:0] captured;
    forever begin
      wait (tap_pending);
      if (tap_instruction_scan) begin
        tap_scan_ir(tap_data_in[3:0], tap_pause_after, captured);
        tap_data_out = MBIST_STATUS_W'(captured);
      end else begin
        tap_scan_dr(tap_length, tap_pause_after, tap_data_in, tap_data_out);
      end
      tap_pending = 1'b0;
    end
  end

  task automatic tap_request(input bit instruction, input int length, input int pause_after,
                             input logic [MBIST_STATUS_W-1:0] data_in, output logic [MBIST_STATUS_W-1:0] data_out);
    while (tap_lock) begin
      wait (!tap_lock);
    end
    tap_lock             = 1'b1;
    tap_instruction_scan = instruction;
    tap_length           = length;
    tap_pause_after      = pause_after;
    tap_data_in          = data_in;
    tap_pending          = 1'b1;
    wait (!tap_pending);
    data_out = tap_data_out;
    tap_lock = 1'b0;
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [MBIST_STATUS_W-1:0] data_out;
    tap_request(1'b1, 4, -1, MBIST_STATUS_W'(code), data_out);
    captured = data_out[3:0];
  endtask

  task automatic tap_shift_dr(input int length, input logic [MBIST_STATUS_W-1:0] data_in,
                              output logic [MBIST_STATUS_W-1:0] data_out);
    tap_request(1'b0, length, -1, data_in, data_out);
  endtask

  // Scans that rest in Pause-IR or Pause-DR
  task automatic tap_shift_ir_paused(input logic [3:0] code, input int pause_after, output logic [3:0] captured);
    logic [MBIST_STATUS_W-1:0] data_out;
    tap_request(1'b1, 4, pause_after, MBIST_STATUS_W'(code), data_out);
    captured = data_out[3:0];
  endtask

  task automatic tap_shift_dr_paused(input int length, input int pause_after, input logic [MBIST_STATUS_W-1:0] data_in,
                                     output logic [MBIST_STATUS_W-1:0] data_out);
    tap_request(1'b0, length, pause_after, data_in, data_out);
  endtask

  task automatic tap_check_idcode(input string when);
    logic [MBIST_STATUS_W-1:0] captured;
    tap_shift_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      report($sformatf("test_tdo, IDCODE %s", when), $sformatf("%08h", IDCODE_VALUE),
             $sformatf("%08h", captured[31:0]));
    end
  endtask

  task automatic tap_mbist_command();
    logic [MBIST_STATUS_W-1:0] captured;
    tap_instruction(IR_MBIST_CMD);
    tap_shift_dr(1, 1, captured);
  endtask

  task automatic tap_mbist_status(output logic [MBIST_STATUS_W-1:0] status);
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(MBIST_STATUS_W, '0, status);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  localparam int CORE_RESET_CYCLES = 16;
  localparam int BUS_RESET_CYCLES  = 8;
  localparam int TEST_RESET_CYCLES = 2;

  // Every reset low from time zero, each released after its minimum length.
  // Registers reset synchronously, so outputs are judged for unknown values
  // only once the reset has gone through its pipelines.
  task automatic apply_initial_reset();
    rst_core_n  = 1'b0;
    rst_bus_n   = 1'b0;
    test_trst_n = 1'b0;
    test_tms    = 1'b1;
    core_cycles(3);
    checks_armed = 1'b1;
    fork
      begin
        core_cycles(CORE_RESET_CYCLES - 3);
        #(0.2);
        rst_core_n = 1'b1;
      end
      begin
        bus_cycles(BUS_RESET_CYCLES - 1);
        #(0.3);
        rst_bus_n = 1'b1;
      end
      begin
        #(test_period_ns * TEST_RESET_CYCLES);
        test_trst_n = 1'b1;
      end
    join
    core_cycles(8);
    outputs_known = 1'b1;
    tap_logic_reset();
  endtask

  // One reset, asserted now, for exactly its minimum length
  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    #(core_period_ns * CORE_RESET_CYCLES);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_bus_reset();
    rst_bus_n = 1'b0;
    #(bus_period_ns * BUS_RESET_CYCLES);
    rst_bus_n = 1'b1;
  endtask

  task automatic pulse_test_reset();
    test_trst_n = 1'b0;
    #(test_period_ns * TEST_RESET_CYCLES);
    test_trst_n = 1'b1;
  endtask
