// ----------------------------------------------------------------------------
// tau_transform_tb.sv  Unit testbench of the key transform
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tau_transform_tb;

  import tau_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------
  localparam realtime PERIOD  = 0.714ns;
  localparam int      ENTRIES = 1500;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [143:0] rotation = '0;
  logic [59:0]  translation = '0;
  logic         in_valid = 1'b0;
  logic [63:0]  in_entry = '0;
  logic         out_valid;
  logic         out_drop;
  logic [63:0]  out_entry;

  always #(PERIOD / 2) clk = ~clk;

  tau_transform dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_se     (1'b0),
    .rotation    (rotation),
    .translation (translation),
    .in_valid    (in_valid),
    .in_entry    (in_entry),
    .out_valid   (out_valid),
    .out_drop    (out_drop),
    .out_entry   (out_entry)
  );

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  function automatic longint floor_divide(input longint numerator, input longint divisor);
    if (numerator >= 0) begin
      return numerator / divisor;
    end
    return -((-numerator + divisor - 1) / divisor);
  endfunction

  function automatic longint coordinate(input logic [29:0] key, input int axis);
    longint value;
    value = 0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      value += longint'(key[3*bit_index + axis]) << bit_index;
    end
    return value;
  endfunction

  function automatic void expected_result(
    input  logic [63:0] entry,
    output logic        drop,
    output logic [63:0] result
  );
    longint      total;
    longint      voxel [3];
    logic [29:0] key;
    drop = 1'b0;
    key  = '0;
    for (int out_axis = 0; out_axis < 3; out_axis++) begin
      total = longint'($signed(translation[20*out_axis +: 20])) * 128;
      for (int in_axis = 0; in_axis < 3; in_axis++) begin
        total += longint'($signed(rotation[16*(3*out_axis+in_axis) +: 16]))
               * (2 * coordinate(entry[63:34], in_axis) + 1);
      end
      voxel[out_axis] = floor_divide(total, 32768);
      if (voxel[out_axis] < 0 || voxel[out_axis] > 1023) begin
        drop = 1'b1;
      end
    end
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      for (int axis = 0; axis < 3; axis++) begin
        key[3*bit_index + axis] = voxel[axis][bit_index];
      end
    end
    result = {key, entry[33:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  typedef struct {
    longint      due;
    logic [63:0] entry;
    logic        drop;
    logic [63:0] result;
    logic        identity;
  } expect_t;

  expect_t     pending[$];
  longint      cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          drops_seen = 0;
  logic        identity_mode = 1'b0;

  task automatic report_miss(input string what, input expect_t item);
    failed++;
    if (failed <= 10) begin
      $display("MISS %s at cycle %0d: in %h expected drop %0b entry %h, got valid %0b drop %0b entry %h",
               what, cycle, item.entry, item.drop, item.result, out_valid, out_drop, out_entry);
    end
  endtask

  always @(posedge clk) begin
    expect_t item;
    cycle <= cycle + 1;

    // Inputs the device samples at this edge
    if (rst_n && in_valid) begin
      item.due      = cycle + TRANSFORM_LATENCY;
      item.entry    = in_entry;
      item.identity = identity_mode;
      expected_result(in_entry, item.drop, item.result);
      pending.push_back(item);
    end

    // Outputs of the previous cycle
    if (rst_n) begin
      if (pending.size() > 0 && pending[0].due == cycle) begin
        item = pending.pop_front();
        if (!out_valid) begin
          report_miss("missing output", item);
        end else if (out_drop !== item.drop) begin
          report_miss("drop", item);
        end else if (out_entry[33:0] !== item.entry[33:0]) begin
          report_miss("fields", item);
        end else if (!item.drop && out_entry[63:34] !== item.result[63:34]) begin
          report_miss("key", item);
        end else if (item.identity && (item.drop || out_entry !== item.entry)) begin
          report_miss("identity", item);
        end else begin
          passed++;
          if (item.drop) begin
            drops_seen++;
          end
        end
      end else if (out_valid) begin
        failed++;
        $display("MISS unexpected output at cycle %0d: entry %h", cycle, out_entry);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  // Inputs change on the falling edge. The simulator lets a flop behind a
  // clock gate see a value written at the same rising edge by a timed process.
  function automatic logic [63:0] random_entry();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [29:0] morton(input int x, input int y, input int z);
    logic [29:0] key;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      key[3*bit_index]     = x[bit_index];
      key[3*bit_index + 1] = y[bit_index];
      key[3*bit_index + 2] = z[bit_index];
    end
    return key;
  endfunction

  function automatic logic [15:0] to_q2_14(input real value);
    return 16'($rtoi(value * 16384.0 + (value >= 0.0 ? 0.5 : -0.5)));
  endfunction

  task automatic set_rotation(input int out_axis, input int in_axis, input logic [15:0] value);
    rotation[16*(3*out_axis+in_axis) +: 16] = value;
  endtask

  task automatic set_identity();
    rotation = '0;
    for (int axis = 0; axis < 3; axis++) begin
      set_rotation(axis, axis, 16'h4000);
    end
    translation = '0;
  endtask

  // Small rotation about a random axis, as between two lidar frames
  task automatic set_motion(input real max_degrees, input int max_shift);
    real angle;
    real axis [3];
    real norm;
    real cosine;
    real sine;
    real matrix [3][3];
    axis[0] = real'($urandom_range(2000)) - 1000.0;
    axis[1] = real'($urandom_range(2000)) - 1000.0;
    axis[2] = real'($urandom_range(2000)) - 1000.0 + 0.5;
    norm = $sqrt(axis[0]*axis[0] + axis[1]*axis[1] + axis[2]*axis[2]);
    for (int i = 0; i < 3; i++) begin
      axis[i] = axis[i] / norm;
    end
    angle  = (real'($urandom_range(2000)) / 1000.0 - 1.0) * max_degrees * 3.14159265358979 / 180.0;
    cosine = $cos(angle);
    sine   = $sin(angle);
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        matrix[i][j] = (1.0 - cosine) * axis[i] * axis[j] + (i == j ? cosine : 0.0);
      end
    end
    matrix[0][1] -= sine * axis[2];
    matrix[1][0] += sine * axis[2];
    matrix[0][2] += sine * axis[1];
    matrix[2][0] -= sine * axis[1];
    matrix[1][2] -= sine * axis[0];
    matrix[2][1] += sine * axis[0];
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        set_rotation(i, j, to_q2_14(matrix[i][j]));
      end
      translation[20*i +: 20] = 20'($signed($urandom_range(2 * max_shift * 256)) - max_shift * 256);
    end
  endtask

  task automatic set_random_full();
    for (int i = 0; i < 9; i++) begin
      rotation[16*i +: 16] = 16'($urandom());
    end
    for (int i = 0; i < 3; i++) begin
      translation[20*i +: 20] = 20'($urandom());
    end
  endtask

  // Small coefficients and offsets keep results around zero, where the
  // floor of a negative sum decides between keep and drop.
  task automatic set_near_zero();
    for (int i = 0; i < 9; i++) begin
      rotation[16*i +: 16] = 16'($signed($urandom_range(256)) - 128);
    end
    for (int i = 0; i < 3; i++) begin
      translation[20*i +: 20] = 20'($signed($urandom_range(2048)) - 1024);
    end
  endtask

  // Wait until every entry in flight has left the pipeline
  task automatic drain();
    in_valid <= 1'b0;
    repeat (TRANSFORM_LATENCY + 3) @(negedge clk);
  endtask

  task automatic run_entries(input int count, input int gap_percent, input int entry_kind);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(negedge clk);
      if ($urandom_range(99) < gap_percent) begin
        in_valid <= 1'b0;
        in_entry <= random_entry();
      end else begin
        in_valid <= 1'b1;
        case (entry_kind)
          1: in_entry <= {morton(0, 0, 0), 34'($urandom())};
          2: in_entry <= {morton(1023, 1023, 1023), 34'($urandom())};
          3: in_entry <= {morton($urandom_range(1023), $urandom_range(1), $urandom_range(1023)), 34'($urandom())};
          default: in_entry <= random_entry();
        endcase
        sent++;
      end
    end
    drain();
  endtask

  task automatic send_one(input logic [29:0] key);
    @(negedge clk);
    in_valid <= 1'b1;
    in_entry <= {key, 34'($urandom())};
    @(negedge clk);
    in_valid <= 1'b0;
    drain();
  endtask

  // Row 0 is set so that the x sum is 2^15 k - 1, 2^15 k or 2^15 k + 1
  task automatic check_floor(input int voxel);
    int x;
    int y;
    set_identity();
    rotation[47:0] = '0;

    set_rotation(0, 0, 16'd1);
    translation[19:0] = 20'(256 * voxel);
    send_one(morton(0, 5, 7));

    translation[19:0] = 20'(256 * voxel - 1);
    send_one(morton(63, 5, 7));

    set_rotation(0, 0, 16'd64);
    set_rotation(0, 1, 16'd64);
    x = $urandom_range(100);
    y = $urandom_range(100);
    translation[19:0] = 20'(256 * voxel - (x + y + 1));
    send_one(morton(x, y, 7));
  endtask

  int boundary_voxels [] = '{-2, -1, 0, 1, 2, 1022, 1023, 1024, 1025};

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    // Identity keeps every key
    set_identity();
    identity_mode = 1'b1;
    run_entries(ENTRIES, 0, 0);
    run_entries(ENTRIES, 40, 0);
    identity_mode = 1'b0;

    // Frame-to-frame motion
    for (int batch = 0; batch < 6; batch++) begin
      set_motion(2.0, 8);
      run_entries(ENTRIES, 20, 0);
    end

    // Any coefficient in the full Q2.14 and Q12.8 ranges
    for (int batch = 0; batch < 4; batch++) begin
      set_random_full();
      run_entries(ENTRIES, 10, 0);
    end

    // Results around zero
    for (int batch = 0; batch < 4; batch++) begin
      set_near_zero();
      run_entries(ENTRIES, 10, 0);
      run_entries(200, 10, 3);
    end

    // Out of volume on one axis at a time, both sides
    for (int axis = 0; axis < 3; axis++) begin
      set_identity();
      translation[20*axis +: 20] = 20'(512 * 256);
      run_entries(ENTRIES / 3, 10, 0);
      set_identity();
      translation[20*axis +: 20] = 20'(-1);
      run_entries(ENTRIES / 3, 10, 0);
    end

    // Extreme sums at the corners of the volume
    set_identity();
    for (int i = 0; i < 9; i++) begin
      rotation[16*i +: 16] = 16'h8000;
    end
    translation = {3{20'h80000}};
    run_entries(50, 0, 2);
    run_entries(50, 0, 1);
    for (int i = 0; i < 9; i++) begin
      rotation[16*i +: 16] = 16'h7FFF;
    end
    translation = {3{20'h7FFFF}};
    run_entries(50, 0, 2);
    run_entries(50, 0, 1);

    // Exact floor: sums one below, on and one above a multiple of 2^15
    foreach (boundary_voxels[index]) begin
      check_floor(boundary_voxels[index]);
    end

    drain();
    if (pending.size() != 0) begin
      failed += pending.size();
      $display("MISS %0d outputs never arrived", pending.size());
    end
    $display("%0d drops checked", drops_seen);
    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 200000);
    $fatal(1, "%0d passed, %0d failed (watchdog)", passed, failed + 1);
  end

endmodule
