// ----------------------------------------------------------------------------
// tau_top_smoke_tb.sv  Smoke testbench of the top level
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tau_top_smoke_tb;

  import tau_pkg::*;

  localparam int SLICES     = 8;
  localparam int CHAINS     = 2 * SLICES + TOP_CHAINS;
  localparam int ENTRIES    = 5;
  localparam int CORE_HALF  = 357;
  localparam int TEST_HALF  = 5000;

  // --------------------------------------------------------------------------
  // Registers and instructions
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_FLAGS        = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_CYCLES = 12'h014;
  localparam logic [11:0] ADDR_BOUNDARY     = 12'h020;
  localparam logic [11:0] ADDR_UNMAPPED     = 12'h018;
  localparam logic [11:0] ADDR_STAT         = 12'h100;

  localparam logic [3:0]  IR_IDCODE         = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CMD      = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS   = 4'b1001;

  localparam logic [1:0]  RESP_OKAY         = 2'b00;
  localparam logic [1:0]  RESP_SLVERR       = 2'b10;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  // Included from the project's root, where the benches are built
  `include "tb/tau_top_inputs.svh"
  `include "tb/tau_top_outputs.svh"

  logic [SLICES-1:0] map_ready;

  tau_top dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // The bus clock toggles in the same time step as every second core edge.
  initial begin
    forever begin
      #CORE_HALF clk_core = 1'b1;
      clk_bus = !clk_bus;
      #CORE_HALF clk_core = 1'b0;
    end
  end

  initial begin
    #1300;
    forever begin
      #TEST_HALF test_clk = !test_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp);
    @(posedge clk_bus);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    do begin
      @(negedge clk_bus);
    end while (!(s_axi_awready && s_axi_wready));
    @(posedge clk_bus);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    do begin
      @(negedge clk_bus);
    end while (!s_axi_bvalid);
    resp = s_axi_bresp;
    @(posedge clk_bus);
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data,
                          output logic [1:0] resp);
    @(posedge clk_bus);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    do begin
      @(negedge clk_bus);
    end while (!s_axi_arready);
    @(posedge clk_bus);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    do begin
      @(negedge clk_bus);
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(posedge clk_bus);
    #1;
    s_axi_rready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Test access port
  // --------------------------------------------------------------------------
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge test_clk);
    test_tms = tms;
    test_tdi = tdi;
    @(posedge test_clk);
    tdo = test_tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    test_trst_n = 1'b0;
    repeat (3) @(posedge test_clk);
    test_trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_data(input int length, input logic [130:0] data_in,
                          output logic [130:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], data_out[index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  function automatic logic [63:0] current_entry(input int lane, input int index);
    logic [29:0] key;
    key = (30'(lane) << 27) + 30'(1000 * index + 7);
    return {key, 8'(10 + index), 8'(20 + lane), 8'd1, 4'd0, 6'(index)};
  endfunction

  int          map_entries [SLICES];
  int          map_errors  [SLICES];
  bit          map_ended   [SLICES];

  task automatic drive_lane(input int lane);
    for (int index = 0; index <= ENTRIES; index++) begin
      @(posedge clk_core);
      #1;
      cur_valid[lane]             = 1'b1;
      cur_last[lane]              = index == ENTRIES;
      cur_data[64*lane +: 64]     = index == ENTRIES ? 64'd0 : current_entry(lane, index);
      do begin
        @(negedge clk_core);
      end while (!cur_ready[lane]);
    end
    @(posedge clk_core);
    #1;
    cur_valid[lane] = 1'b0;
    cur_last[lane]  = 1'b0;
  endtask

  // The map sink takes every beat and compares it with the current entries,
  // which the merge passes on unchanged while the stored map is empty.
  always @(posedge clk_core) begin
    for (int lane = 0; lane < SLICES; lane++) begin
      if (rst_core_n && map_valid[lane] && map_ready[lane]) begin
        if (map_last[lane]) begin
          map_ended[lane] <= 1'b1;
        end else begin
          if (map_entries[lane] >= ENTRIES
              || map_data[64*lane +: 64] != current_entry(lane, map_entries[lane])) begin
            map_errors[lane] <= map_errors[lane] + 1;
          end
          map_entries[lane] <= map_entries[lane] + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    #100us;
    $display("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0]  data;
    logic [1:0]   resp;
    logic [130:0] status;
    int           polls;

    rst_core_n    = 1'b0;
    rst_bus_n     = 1'b0;
    cur_valid     = '0;
    cur_last      = '0;
    cur_data      = '0;
    map_ready     = '1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    test_trst_n   = 1'b0;
    test_tms      = 1'b1;
    test_tdi      = 1'b0;
    test_mode     = 1'b0;
    test_se       = 1'b0;
    test_si       = '0;
    for (int lane = 0; lane < SLICES; lane++) begin
      map_entries[lane] = 0;
      map_errors[lane]  = 0;
      map_ended[lane]   = 1'b0;
    end

    // Reset
    repeat (20) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    rst_bus_n  = 1'b1;
    check(cur_ready == '0 && map_valid == '0, "lanes closed while the core leaves reset");

    // Identification and registers
    axi_read(ADDR_ID, data, resp);
    check(data == (32'h7A01_0000 | 32'(SLICES)) && resp == RESP_OKAY, "ID reads 7A01 and the slice count");

    axi_write(ADDR_BOUNDARY + 12'd12, 32'h1234_5678, 4'hF, resp);
    check(resp == RESP_OKAY, "boundary 3 write is OKAY");
    axi_read(ADDR_BOUNDARY + 12'd12, data, resp);
    check(data == 32'h1234_5678 && resp == RESP_OKAY, "boundary 3 reads back");
    axi_write(ADDR_BOUNDARY + 12'd12, 32'h2000_0000, 4'hF, resp);

    axi_read(ADDR_UNMAPPED, data, resp);
    check(data == 32'd0 && resp == RESP_SLVERR, "unmapped read is SLVERR with data 0");

    // Frame with an empty stored map and the identity transform
    fork
      begin
        axi_write(ADDR_CONTROL, 32'h0000_0101, 4'h3, resp);
        check(resp == RESP_OKAY, "start write is OKAY");
      end
      for (int lane = 0; lane < SLICES; lane++) begin
        fork
          automatic int lane_index = lane;
          drive_lane(lane_index);
        join_none
      end
    join
    wait fork;

    polls = 0;
    do begin
      axi_read(ADDR_FLAGS, data, resp);
      polls++;
    end while (!data[0] && polls < 2000);
    check(data[0] == 1'b1, "frame_done is set");
    check(data[5:1] == 5'd0, "no other flag is set after the frame");
    repeat (4) @(posedge clk_bus);
    check(irq == 1'b1, "irq follows frame_done");

    for (int lane = 0; lane < SLICES; lane++) begin
      check(map_ended[lane] && map_entries[lane] == ENTRIES && map_errors[lane] == 0,
            $sformatf("map lane %0d carries its current entries and an end beat", lane));
    end

    axi_read(ADDR_FRAME_CYCLES, data, resp);
    $display("FRAME_CYCLES %0d", data);
    check(data > 32'd0 && data < 32'd1000, "FRAME_CYCLES is plausible");
    axi_read(ADDR_STAT + 12'h40 * 12'd2 + 12'd4 * 12'd9, data, resp);
    check(data == ENTRIES && resp == RESP_OKAY, "slice 2 output count");
    axi_read(ADDR_STAT + 12'd4 * 12'd0, data, resp);
    check(data == ENTRIES, "slice 0 stored count");

    axi_write(ADDR_FLAGS, 32'h0000_003F, 4'h1, resp);
    axi_read(ADDR_FLAGS, data, resp);
    check(data == 32'd0, "FLAGS clear on write of ones");
    repeat (4) @(posedge clk_bus);
    check(irq == 1'b0, "irq falls with frame_done");

    // Test access port identification
    tap_reset();
    tap_data(32, '0, status);
    check(status[31:0] == 32'h17A0_1001, "IDCODE after test reset");

    // BIST, with a start during it
    tap_instruction(IR_MBIST_CMD);
    tap_data(1, 131'd1, status);
    axi_read(ADDR_STATUS, data, resp);
    check(data[1] == 1'b1, "STATUS.mbist_busy during BIST");
    axi_write(ADDR_CONTROL, 32'h0000_0001, 4'h1, resp);
    axi_read(ADDR_FLAGS, data, resp);
    check(data[1] == 1'b1 && data[0] == 1'b0, "start during BIST is refused");

    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_data(131, '0, status);
      polls++;
    end while (!status[0] && polls < 200);
    check(status[0] == 1'b1, "BIST done");
    check(status[1] == 1'b1, "BIST pass");
    check(status[2] == 1'b0, "BIST not refused");
    check(status[130:3] == '0, "BIST fail map clear");
    axi_read(ADDR_STATUS, data, resp);
    check(data[2:0] == 3'b100, "STATUS after BIST");
    axi_read(ADDR_STAT + 12'd4 * 12'd0, data, resp);
    check(data == 32'd0, "stored count cleared by BIST");

    // Core reset alone at several points after a write has been accepted
    for (int delay = 1; delay <= 8; delay++) begin
      bit offered;
      fork
        axi_write(ADDR_BOUNDARY + 12'd8, 32'h0ABC_DEF0, 4'hF, resp);
        begin
          do begin
            @(negedge clk_bus);
          end while (!(s_axi_awvalid && s_axi_awready));
          @(posedge clk_bus);
          #(delay * CORE_HALF - 200);
          offered = s_axi_bvalid;
          rst_core_n = 1'b0;
          repeat (16) @(posedge clk_core);
          #1;
          check(s_axi_awready == 1'b0 && s_axi_arready == 1'b0, "no AXI ready during a core reset");
          rst_core_n = 1'b1;
        end
      join
      check(offered || resp == RESP_SLVERR,
            $sformatf("write pending at a core reset %0d ps after acceptance ends with SLVERR",
                      delay * CORE_HALF - 200));
    end
    axi_read(ADDR_ID, data, resp);
    check(resp == RESP_OKAY && data[31:16] == 16'h7A01, "read right after the core reset");
    axi_read(ADDR_BOUNDARY + 12'd8, data, resp);
    check(data == 32'h1800_0000, "core reset restores boundary 2");

    // Bus reset alone in the middle of a read
    axi_write(ADDR_BOUNDARY + 12'd16, 32'h0555_0000, 4'hF, resp);
    fork
      axi_read(ADDR_ID, data, resp);
    join_none
    do begin
      @(negedge clk_bus);
    end while (!(s_axi_arvalid && s_axi_arready));
    @(posedge clk_bus);
    #100;
    rst_bus_n = 1'b0;
    #1;
    check(s_axi_rvalid == 1'b0 && s_axi_arready == 1'b0, "bus reset closes the port at once");
    disable fork;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    repeat (8) @(posedge clk_bus);
    #1;
    rst_bus_n = 1'b1;
    axi_read(ADDR_BOUNDARY + 12'd16, data, resp);
    check(resp == RESP_OKAY && data == 32'h0555_0000, "bus reset keeps the configuration");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
