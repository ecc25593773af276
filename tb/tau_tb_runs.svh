// ----------------------------------------------------------------------------
// tau_tb_runs.svh  The runs of the testbench
// ----------------------------------------------------------------------------

  bit used_keys [logic [29:0]];

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Draws one at a time, z first (see tau_random::entry_for)
  function automatic logic [29:0] random_voxel_key(int low, int high);
    int z;
    int y;
    z = bench_random.range(low, high);
    y = bench_random.range(low, high);
    return morton(bench_random.range(low, high), y, z);
  endfunction

  // A key not used before, inside the cube and inside the slice's range
  function automatic logic [29:0] fresh_key(tau_config configuration, int slice, int low, int high);
    logic [29:0] key;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      key = random_voxel_key(low, high);
      if (!used_keys.exists(key) && configuration.dest_of(key) == slice) begin
        used_keys[key] = 1'b1;
        return key;
      end
    end
    report("bench", $sformatf("a free key for slice %0d", slice), "none found");
    return key;
  endfunction

  function automatic void sort_lanes();
    for (int k = 0; k < SLICES; k++) begin
      reference.lane[k].sort();
    end
  endfunction

  // Boundaries at the quantiles of the keys that the slices will receive
  function automatic void balance_boundaries(tau_config configuration, entry_queue_t entries);
    entry_queue_t sorted;
    sorted = entries;
    sorted.sort();
    for (int b = 0; b < SLICES - 1; b++) begin
      configuration.boundary[b] = key_of(sorted[(b + 1) * sorted.size() / SLICES]);
    end
  endfunction

  // Lanes that observe most of the moved map again, plus a few new voxels
  function automatic void observe_lanes(tau_config configuration, int percent, int fresh, int low, int high);
    entry_queue_t received [SLICES];
    int           drops [SLICES];
    bit           seen [logic [29:0]];
    reference.distribute(configuration, received, drops);
    reference.clear_lanes();
    used_keys.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < reference.stored[s].size(); n++) begin
        used_keys[key_of(reference.stored[s][n])] = 1'b1;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < received[s].size(); n++) begin
        used_keys[key_of(received[s][n])] = 1'b1;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      seen.delete();
      for (int n = 0; n < received[s].size(); n++) begin
        if (!seen.exists(key_of(received[s][n])) && bench_random.chance(percent)) begin
          reference.lane[s].push_back(bench_random.entry_for(key_of(received[s][n])));
        end
        seen[key_of(received[s][n])] = 1'b1;
      end
      repeat (fresh) begin
        reference.lane[s].push_back(bench_random.entry_for(fresh_key(configuration, s, low, high)));
      end
    end
    sort_lanes();
  endfunction

  // New voxels on every lane, inside the present ranges
  function automatic void fresh_lanes(tau_config configuration, int count, int low, int high);
    reference.clear_lanes();
    for (int s = 0; s < SLICES; s++) begin
      repeat (count) begin
        reference.lane[s].push_back(bench_random.entry_for(fresh_key(configuration, s, low, high)));
      end
    end
    sort_lanes();
  endfunction

  function automatic void mark_stored_keys();
    used_keys.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < reference.stored[s].size(); n++) begin
        used_keys[key_of(reference.stored[s][n])] = 1'b1;
      end
    end
  endfunction

  function automatic string count_text(int index);
    string text;
    text = "";
    for (int s = 0; s < SLICES; s++) begin
      text = {text, $sformatf(" %0d", reference.counts[s][index])};
    end
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // 1  workload: balanced frames with small motion
  // --------------------------------------------------------------------------
  localparam int WORKLOAD_ENTRIES = 1000;
  localparam int WORKLOAD_FRAMES  = 2;

  task automatic run_workload();
    tau_config    next;
    entry_queue_t entries;
    entry_queue_t received [SLICES];
    int           drops [SLICES];
    logic [29:0]  key;
    real          angle;
    real          shift [3];

    next = new();
    source_gap_percent = 0;
    sink_ready_percent = 100;

    // First frame: the map comes from the current lanes alone
    used_keys.delete();
    entries.delete();
    while (entries.size() < SLICES * WORKLOAD_ENTRIES) begin
      key = random_voxel_key(256, 767);
      if (!used_keys.exists(key)) begin
        used_keys[key] = 1'b1;
        entries.push_back(bench_random.entry_for(key));
      end
    end
    balance_boundaries(next, entries);
    write_config(next, 1'b0);
    reference.clear_lanes();
    foreach (entries[n]) begin
      reference.lane[next.dest_of(key_of(entries[n]))].push_back(entries[n]);
    end
    sort_lanes();
    run_frame_or_stop("workload 0");

    // Steady frames: small rotation and translation, boundaries at the new quantiles
    for (int f = 1; f <= WORKLOAD_FRAMES; f++) begin
      next.copy_from(config_mirror);
      angle = 1.0 + 0.001 * bench_random.range(0, 1000);
      for (int axis = 2; axis >= 0; axis--) begin
        shift[axis] = 0.01 * bench_random.range(-800, 800);
      end
      next.set_motion((f % 2 == 1) ? angle : -angle, shift[0], shift[1], shift[2]);
      reference.distribute(next, received, drops);
      entries.delete();
      for (int s = 0; s < SLICES; s++) begin
        for (int n = 0; n < received[s].size(); n++) begin
          entries.push_back(received[s][n]);
        end
      end
      balance_boundaries(next, entries);
      observe_lanes(next, 90, WORKLOAD_ENTRIES / 100, 256, 767);
      write_config(next, 1'b0);
      stat_all = (f == 2);
      run_frame_or_stop($sformatf("workload %0d", f));
      $display("NOTE  read per slice%s; received per slice%s", count_text(READ_COUNT), count_text(RECEIVED));
      check_bound($sformatf("workload %0d", f), f == 2);
    end
  endtask

  // --------------------------------------------------------------------------
  // 2  edges: empty ranges, maps and lanes, and a bad last entry
  // --------------------------------------------------------------------------
  task automatic run_edges();
    tau_config   next;
    logic [29:0] key;

    next = new();
    source_gap_percent = 30;
    sink_ready_percent = 70;
    axi_response_delay = 3;
    used_keys.delete();

    // First frame after reset: every stored map empty
    reference.clear_lanes();
    for (int n = 0; n < 20; n++) begin
      reference.lane[1].push_back(bench_random.entry_for(fresh_key(config_mirror, 1, 0, 1023)));
    end
    for (int n = 0; n < 10; n++) begin
      reference.lane[2].push_back(bench_random.entry_for(fresh_key(config_mirror, 2, 0, 1023)));
      reference.lane[3].push_back(bench_random.entry_for(fresh_key(config_mirror, 3, 0, 1023)));
      reference.lane[7].push_back(bench_random.entry_for(fresh_key(config_mirror, 7, 0, 1023)));
    end
    reference.lane[4].push_back(bench_random.entry_for(fresh_key(config_mirror, 4, 0, 1023)));
    sort_lanes();

    // Lane 2 ends on an entry below the one before it
    key = key_of(reference.lane[2][8]);
    reference.lane[2].push_back(bench_random.entry_for(key - 30'd1));

    // Lane 3 repeats a key and carries a key of range 4
    reference.lane[3].insert(5, bench_random.entry_for(key_of(reference.lane[3][4])));
    reference.lane[3].insert(8, bench_random.entry_for(fresh_key(config_mirror, 4, 0, 1023)));

    // Lane 6 carries only a key of range 0
    reference.lane[6].push_back(bench_random.entry_for(fresh_key(config_mirror, 0, 0, 1023)));
    run_frame_or_stop("edges empty map");

    // Range 5 is empty, since boundaries 4 and 5 are equal; its lane still carries one entry
    next.copy_from(config_mirror);
    next.boundary[4] = next.boundary[5];
    write_config(next, 1'b0);
    mark_stored_keys();
    reference.clear_lanes();
    for (int s = 0; s < SLICES; s++) begin
      if (s != 5 && s != 0) begin
        repeat (6) reference.lane[s].push_back(bench_random.entry_for(fresh_key(config_mirror, s, 0, 1023)));
      end
    end
    for (int n = 0; n < reference.stored[1].size(); n++) begin
      if (n % 2 == 0) begin
        reference.lane[1].push_back(bench_random.entry_for(key_of(reference.stored[1][n])));
      end
    end
    reference.lane[5].push_back(bench_random.entry_for(30'(5) << 27));
    sort_lanes();
    run_frame_or_stop("edges empty range");

    // Every current lane empty: the priors age
    reference.clear_lanes();
    run_frame_or_stop("edges empty lanes");

    // Boundaries in descending order give the same ranges as sorted ones
    next.copy_from(config_mirror);
    for (int b = 0; b < SLICES - 1; b++) begin
      next.boundary[b] = 30'(SLICES - 1 - b) << 27;
    end
    write_config(next, 1'b0);
    mark_stored_keys();
    fresh_lanes(config_mirror, 5, 0, 1023);
    run_frame_or_stop("edges descending boundaries");

    // Limit 1 drops every prior: the lanes carry end beats alone
    next.copy_from(config_mirror);
    next.age_limit = 5'd1;
    write_config(next, 1'b0);
    reference.clear_lanes();
    run_frame_or_stop("edges all aged");

    // Nothing stored and nothing current
    run_frame_or_stop("edges nothing");
  endtask

  // --------------------------------------------------------------------------
  // 10  identity: every key stays in place
  // --------------------------------------------------------------------------
  task automatic run_identity();
    int           corner [6] = '{0, 1, 511, 512, 1022, 1023};
    logic [29:0]  key;
    entry_queue_t previous_map [SLICES];

    source_gap_percent = 20;
    sink_ready_percent = 80;
    used_keys.delete();
    reference.clear_lanes();

    // Corners, edges and faces of the volume, then random voxels
    foreach (corner[a]) begin
      foreach (corner[b]) begin
        foreach (corner[c]) begin
          key = morton(corner[a], corner[b], corner[c]);
          used_keys[key] = 1'b1;
          reference.lane[config_mirror.dest_of(key)].push_back(bench_random.entry_for(key));
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      repeat (60) reference.lane[s].push_back(bench_random.entry_for(fresh_key(config_mirror, s, 0, 1023)));
    end
    sort_lanes();
    run_frame_or_stop("identity insert");

    // Identity with nothing current: same keys, one frame older
    for (int s = 0; s < SLICES; s++) begin
      previous_map[s] = reference.stored[s];
    end
    reference.clear_lanes();
    run_frame_or_stop("identity moved");
    for (int s = 0; s < SLICES; s++) begin
      if (sink_count[s] != previous_map[s].size()) begin
        report($sformatf("map lane %0d, identity", s), $sformatf("%0d keys kept", previous_map[s].size()),
               $sformatf("%0d", sink_count[s]));
      end
      for (int n = 0; n < minimum(sink_count[s], previous_map[s].size()); n++) begin
        if (key_of(sink_data[s][n]) != key_of(previous_map[s][n])) begin
          report($sformatf("map_data[%0d] beat %0d, identity", s, n), $sformatf("key %08h", key_of(previous_map[s][n])),
                 $sformatf("key %08h", key_of(sink_data[s][n])));
          break;
        end
      end
    end

    // Identity with every key current again: age 0 everywhere
    reference.clear_lanes();
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < reference.stored[s].size(); n++) begin
        reference.lane[s].push_back(bench_random.entry_for(key_of(reference.stored[s][n])));
      end
    end
    run_frame_or_stop("identity matched");
  endtask

  // --------------------------------------------------------------------------
  // 6  aging: limits 0, 1, 15, 16 and 31 with entries at every age
  // --------------------------------------------------------------------------
  task automatic run_aging();
    tau_config next;
    int        limits [5] = '{16, 31, 15, 1, 0};

    next = new();
    source_gap_percent = 10;
    sink_ready_percent = 90;
    used_keys.delete();

    // Limit 16: a new batch every frame builds ages 0 to 15
    stat_slices = 1;
    next.age_limit = 5'd16;
    write_config(next, 1'b0);
    for (int f = 0; f < 16; f++) begin
      mark_stored_keys();
      fresh_lanes(config_mirror, 2, 0, 1023);

      // Now and then a stored entry is seen again, which sets its age to 0
      if (f % 4 == 3) begin
        for (int s = 0; s < SLICES; s++) begin
          if (reference.stored[s].size() > 0) begin
            reference.lane[s].push_back(bench_random.entry_for(key_of(reference.stored[s][0])));
          end
        end
        sort_lanes();
      end
      run_frame_or_stop($sformatf("aging build %0d", f));
    end

    // Each limit in turn on a map that holds every age
    stat_slices = 4;
    foreach (limits[n]) begin
      next.copy_from(config_mirror);
      next.age_limit = 5'(limits[n]);
      write_config(next, 1'b0);
      mark_stored_keys();
      fresh_lanes(config_mirror, 1, 0, 1023);
      run_frame_or_stop($sformatf("aging limit %0d", limits[n]));
      $display("NOTE  aged drops per slice with limit %0d:%s", limits[n], count_text(AGED_DROPS));
    end
  endtask

  // --------------------------------------------------------------------------
  // 7  combine: two to four stored voxels moved onto one
  // --------------------------------------------------------------------------
  task automatic run_combine();
    tau_config   next;
    int          cell_x [$];
    int          cell_y [$];
    int          cell_z [$];
    int          cells;
    logic [29:0] key;
    int          intensity;
    int          hits;
    int          age;
    int          flags;

    next = new();
    source_gap_percent = 20;
    sink_ready_percent = 80;
    used_keys.delete();
    cells = 120;
    for (int c = 0; c < cells; c++) begin
      cell_x.push_back(2 * bench_random.range(0, 511));
      cell_y.push_back(2 * bench_random.range(0, 511));
      cell_z.push_back(bench_random.range(0, 1023));
    end

    // Four frames put the four voxels of each cell in, one age apart
    for (int step = 0; step < 4; step++) begin
      reference.clear_lanes();
      for (int c = 0; c < cells; c++) begin
        key = morton(cell_x[c] + step % 2, cell_y[c] + step / 2, cell_z[c]);
        if (!used_keys.exists(key) && (step == 0 || bench_random.chance(70))) begin
          used_keys[key] = 1'b1;
          flags     = bench_random.range(0, 63);
          age       = bench_random.range(0, 15);
          hits      = bench_random.range(60, 255);
          intensity = bench_random.range(0, 255);
          reference.lane[config_mirror.dest_of(key)].push_back(
              make_entry(key, bench_random.range(0, 255), intensity, hits, age, flags));
        end
      end
      sort_lanes();
      run_frame_or_stop($sformatf("combine insert %0d", step));
    end

    // Halve x and y: each cell becomes one voxel. The limit of 3 drops a cell
    // only if none of its voxels is younger than 2.
    next.copy_from(config_mirror);
    next.rotation[0] = 16'h2000;
    next.rotation[4] = 16'h2000;
    next.age_limit   = 5'd3;
    write_config(next, 1'b0);
    observe_lanes(config_mirror, 40, 5, 0, 1023);
    run_frame_or_stop("combine halved");

    // Identity again, with nothing current
    next.copy_from(config_mirror);
    next.set_identity();
    next.age_limit = 5'd15;
    write_config(next, 1'b0);
    reference.clear_lanes();
    run_frame_or_stop("combine after");
  endtask

  // --------------------------------------------------------------------------
  // 8  configuration: writes and starts in every phase, read-back, WSTRB, SLVERR
  // --------------------------------------------------------------------------
  task automatic check_reset_registers();
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    reg_check(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after reset");
    check_config("after reset");
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < COUNTS; c++) begin
        reg_check(stat_address(s, c), 32'h0, $sformatf("STAT slice %0d %s after reset", s, count_names[c]));
      end
    end
  endtask

  // A small rotation about a random axis, with the low byte of every
  // coefficient replaced by the given one
  function automatic void random_config(tau_config configuration, logic [7:0] low_bytes [9]);
    real angle;
    real axis [3];
    real shift [3];
    angle = 0.001 * bench_random.range(-2000, 2000);
    for (int n = 2; n >= 0; n--) begin
      shift[n] = 0.01 * bench_random.range(-800, 800);
    end
    for (int n = 2; n >= 0; n--) begin
      axis[n] = 0.001 * bench_random.range(-1000, 1000);
    end
    configuration.set_tilted_motion(angle, axis[0], axis[1], axis[2], shift[0], shift[1], shift[2]);
    for (int i = 0; i < 9; i++) begin
      configuration.rotation[i][7:0] = low_bytes[i];
    end
    for (int b = 0; b < SLICES - 1; b++) begin
      configuration.boundary[b] = (30'(b + 1) << 27) + 30'(bench_random.range(-(1 << 22), 1 << 22));
    end
    configuration.age_limit = 5'(bench_random.range(2, 31));
  endfunction

  // Strobed writes to one register, checked against the mirror's bytes
  task automatic check_strobes(input logic [11:0] address, input logic [31:0] mask, inout logic [31:0] value,
                               input string name);
    logic [31:0] data;
    logic [3:0]  strobe;
    for (int n = 0; n < 4; n++) begin
      data   = bench_random.next();
      strobe = 4'(bench_random.range(1, 14));
      reg_write_strobe(address, data, strobe);
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          value[8*b +: 8] = data[8*b +: 8];
        end
      end
      value = value & mask;
      reg_check(address, value, $sformatf("%s after WSTRB %b", name, strobe));
    end
  endtask

  task automatic check_unmapped();
    logic [11:0] addresses [8] = '{12'h018, 12'h01C, 12'h03C, 12'h070, 12'h0FC, 12'h128, 12'h300, 12'hFFC};
    logic [31:0] data;
    logic [1:0]  response;
    int          status;
    foreach (addresses[n]) begin
      axi_write(addresses[n], bench_random.next(), 4'hF, response, status);
      if (status == AXI_DONE && response != RESP_SLVERR) begin
        report($sformatf("s_axi_bresp, write to unmapped %03h", addresses[n]), "SLVERR", $sformatf("%0d", response));
      end
      axi_read(addresses[n], data, response, status);
      if (status == AXI_DONE && (response != RESP_SLVERR || data != 32'h0)) begin
        report($sformatf("s_axi_rresp and rdata, read of unmapped %03h", addresses[n]), "SLVERR and 0",
               $sformatf("%0d and %08h", response, data));
      end
    end
    check_config("after unmapped writes");
  endtask

  task automatic run_config();
    tau_config   next;
    tau_config   saved;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  second_response;
    int          status;
    int          second_status;
    string       phases [3] = '{"distribute", "sort", "merge"};
    int          largest;
    logic [7:0]  low_bytes [9];

    next  = new();
    saved = new();
    source_gap_percent = 10;
    sink_ready_percent = 90;
    axi_response_delay = 2;

    // Reset values and identification
    check_reset_registers();

    // A map to work on
    used_keys.delete();
    fresh_lanes(config_mirror, 150, 64, 959);
    run_frame_or_stop("configuration fill");

    foreach (phases[p]) begin
      mark_stored_keys();
      fresh_lanes(config_mirror, 20, 64, 959);
      for (int s = 0; s < SLICES; s++) begin
        for (int n = 0; n < reference.stored[s].size(); n++) begin
          if (n % 3 == 0) begin
            reference.lane[s].push_back(bench_random.entry_for(key_of(reference.stored[s][n])));
          end
        end
      end
      sort_lanes();
      prepare_frame();
      start_frame();
      largest = reference.largest_sorted();

      // Reach the phase
      if (phases[p] == "sort") begin
        core_cycles(largest + 150);
      end else if (phases[p] == "merge") begin
        for (int cycle = 0; cycle < 20 * largest + 2000 && sink_first_time == 0.0; cycle++) begin
          @(posedge clk_core);
        end
      end

      // Every configuration register, then a start that must be refused. The
      // first two configurations carry complementary low coefficient bytes, so
      // every low bit of every coefficient is applied at 0 and at 1.
      for (int i = 0; i < 9; i++) begin
        low_bytes[i] = (p == 1) ? ~low_bytes[i] : 8'(bench_random.next());
      end
      next.copy_from(config_mirror);
      random_config(next, low_bytes);
      write_config(next, 1'b1);
      reg_write(ADDR_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_START);
      check_config($sformatf("written during %s", phases[p]));
      reg_read(ADDR_FLAGS, value);
      if (value[FLAG_START_REFUSED] !== 1'b1) begin
        report($sformatf("FLAGS.start_refused, start during %s", phases[p]), "1", $sformatf("%08h", value));
      end
      finish_frame($sformatf("config %s", phases[p]), 32'h1 << FLAG_START_REFUSED);
    end

    // The last configuration in use
    mark_stored_keys();
    fresh_lanes(config_mirror, 10, 64, 959);
    run_frame_or_stop("configuration applied");

    // A write and a read of one address in the same cycle: the write goes first
    value = 32'(bench_random.range(0, 65535));
    fork
      axi_write(ADDR_ROTATION + 12'h008, value, 4'hF, response, status);
      axi_read(ADDR_ROTATION + 12'h008, data, second_response, second_status);
    join
    config_mirror.rotation[2] = value[15:0];
    if (data !== value || response != RESP_OKAY || second_response != RESP_OKAY) begin
      report("s_axi_rdata, ROT_02 read in the cycle of its write", $sformatf("%08h", value),
             $sformatf("%08h (responses %0d, %0d)", data, response, second_response));
    end

    // Byte strobes on every kind of register
    value = 32'(config_mirror.boundary[2]);
    check_strobes(ADDR_BOUNDARY + 12'h008, 32'h3FFF_FFFF, value, "BOUNDARY 2");
    config_mirror.boundary[2] = value[29:0];
    value = 32'(config_mirror.rotation[5]);
    check_strobes(ADDR_ROTATION + 12'h014, 32'h0000_FFFF, value, "ROT_12");
    config_mirror.rotation[5] = value[15:0];
    value = 32'(config_mirror.translation[1]);
    check_strobes(ADDR_TRANSLATION + 12'h004, 32'h000F_FFFF, value, "TRANS_1");
    config_mirror.translation[1] = value[19:0];
    value = 32'(config_mirror.age_limit);
    check_strobes(ADDR_AGE_LIMIT, 32'h0000_001F, value, "AGE_LIMIT");
    config_mirror.age_limit = value[4:0];

    // A start bit without its byte strobe starts nothing
    reg_write_strobe(ADDR_CONTROL, CONTROL_START, 4'b1110);
    core_cycles(40);
    reg_check(ADDR_STATUS, 32'h0, "STATUS after a start write without byte 0");
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after a start write without byte 0");
    reg_write_strobe(ADDR_CONTROL, 32'h0, 4'b0010);
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL with irq_enable cleared by byte 1");
    reg_write_strobe(ADDR_CONTROL, CONTROL_IRQ_ENABLE, 4'b0010);
    reg_check(ADDR_CONTROL, CONTROL_IRQ_ENABLE, "CONTROL with irq_enable set by byte 1");

    // Unmapped addresses
    check_unmapped();
    reg_check(ADDR_ID, ID_VALUE, "ID after unmapped accesses");

    // A frame with the strobed configuration
    mark_stored_keys();
    fresh_lanes(config_mirror, 10, 64, 959);
    run_frame_or_stop("configuration strobed");
  endtask

  // --------------------------------------------------------------------------
  // 9  unbalanced: ranges of very different sizes
  // --------------------------------------------------------------------------
  task automatic run_unbalanced();
    tau_config next;
    int        sizes [8] = '{900, 650, 500, 380, 280, 200, 140, 90};
    int        x;
    int        y;
    int        z;
    logic [29:0] key;

    next = new();
    source_gap_percent = 0;
    sink_ready_percent = 100;
    used_keys.delete();
    reference.clear_lanes();

    // Range s is the octant with x, y, z high bits s[0], s[1], s[2]
    for (int s = 0; s < SLICES; s++) begin
      while (reference.lane[s].size() < sizes[s]) begin
        x = 512 * (s % 2) + bench_random.range(64, 447);
        y = 512 * ((s / 2) % 2) + bench_random.range(64, 447);
        z = 512 * (s / 4) + bench_random.range(64, 447);
        key = morton(x, y, z);
        if (!used_keys.exists(key)) begin
          used_keys[key] = 1'b1;
          reference.lane[s].push_back(bench_random.entry_for(key));
        end
      end
    end
    sort_lanes();
    run_frame_or_stop("unbalanced fill");
    check_bound("unbalanced fill", 1'b0);

    next.copy_from(config_mirror);
    next.set_motion(1.2, 3.5, -2.25, 1.0);
    write_config(next, 1'b0);
    observe_lanes(config_mirror, 80, 20, 64, 959);
    run_frame_or_stop("unbalanced moved");
    check_bound("unbalanced moved", 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // 11  overflow: receive overflow and merge overflow
  // --------------------------------------------------------------------------
  task automatic run_overflow();
    tau_config next;

    next = new();
    source_gap_percent = 0;
    sink_ready_percent = 100;
    used_keys.delete();

    // 300 entries a slice, 2400 in all
    fresh_lanes(config_mirror, 300, 0, 1022);
    run_frame_or_stop("overflow fill");

    // Every key to slice 3: 352 entries more than its run buffer holds
    next.copy_from(config_mirror);
    for (int b = 0; b < SLICES - 1; b++) begin
      next.boundary[b] = (b < 3) ? 30'h0 : 30'h3FFF_FFFF;
    end
    write_config(next, 1'b0);
    reference.clear_lanes();
    stat_all = 1'b1;
    run_frame_or_stop("overflow receive");
    stat_all = 1'b0;
    $display("NOTE  received per slice%s; receive drops per slice%s", count_text(RECEIVED),
             count_text(RECEIVE_DROPS));

    // The overflowing slice's map is unspecified until BIST clears it
    clear_maps_by_bist();

    // 100 stored and 1960 new current entries in slice 3: the highest 12 keys go
    used_keys.delete();
    reference.clear_lanes();
    repeat (100) reference.lane[3].push_back(bench_random.entry_for(fresh_key(config_mirror, 3, 0, 1022)));
    sort_lanes();
    run_frame_or_stop("overflow small map");
    mark_stored_keys();
    reference.clear_lanes();
    repeat (1960) reference.lane[3].push_back(bench_random.entry_for(fresh_key(config_mirror, 3, 0, 1022)));
    sort_lanes();
    stat_all = 1'b1;
    run_frame_or_stop("overflow merge");
    stat_all = 1'b0;

    // The stored map holds what the map lane carried. Moving x up by 1000
    // keeps a sample (x up to 23) and keeps the sort short.
    next.copy_from(config_mirror);
    next.translation[0] = 20'(1000 * 256);
    write_config(next, 1'b0);
    reference.clear_lanes();
    run_frame_or_stop("overflow after");
  endtask

  // --------------------------------------------------------------------------
  // 3, 4  memory BIST through the test access port
  // --------------------------------------------------------------------------
  int bist_cycles = 0;

  // March C- on 256 words: 10 accesses a word. up(r1,w0) starts after the
  // 768 accesses of up(w0) and up(r0,w1), and up(r0) after 2,304.
  localparam int SESSION_CYCLES = 2560;
  localparam int UP_R1_W0_CYCLE = 768;
  localparam int UP_R0_CYCLE    = 2304;

  task automatic check_bypass();
    logic [MBIST_STATUS_W-1:0] captured;
    logic [7:0]                pattern;
    pattern = 8'b1011_0010;
    tap_instruction(IR_BYPASS);
    tap_shift_dr(8, MBIST_STATUS_W'(pattern), captured);
    if (captured[7:0] !== {pattern[6:0], 1'b0}) begin
      report("test_tdo, BYPASS", $sformatf("%b", {pattern[6:0], 1'b0}), $sformatf("%b", captured[7:0]));
    end
    tap_instruction(4'b0101);
    tap_shift_dr(8, MBIST_STATUS_W'(pattern), captured);
    if (captured[7:0] !== {pattern[6:0], 1'b0}) begin
      report("test_tdo, unused instruction 0101", $sformatf("BYPASS %b", {pattern[6:0], 1'b0}),
             $sformatf("%b", captured[7:0]));
    end
  endtask

  // Scans that rest in Pause-IR or Pause-DR, and an empty scan
  task automatic check_tap_pauses();
    logic [MBIST_STATUS_W-1:0] captured;
    logic [3:0]                instruction_captured;
    logic [7:0]                pattern;
    int                        pauses [2] = '{13, 32};

    // IDCODE paused in mid-shift, and paused before Update-DR
    tap_instruction(IR_IDCODE);
    foreach (pauses[n]) begin
      tap_shift_dr_paused(32, pauses[n], '0, captured);
      if (captured[31:0] !== IDCODE_VALUE) begin
        report($sformatf("test_tdo, IDCODE paused after %0d bits", pauses[n]), $sformatf("%08h", IDCODE_VALUE),
               $sformatf("%08h", captured[31:0]));
      end
    end

    // BYPASS loaded by an IR scan paused before its first bit
    tap_shift_ir_paused(IR_BYPASS, 0, instruction_captured);
    if ($isunknown(instruction_captured) || instruction_captured[1:0] != 2'b01) begin
      report("test_tdo, Capture-IR of a paused scan", "xx01", $sformatf("%b", instruction_captured));
    end
    pattern = 8'b0110_1101;
    tap_shift_dr(8, MBIST_STATUS_W'(pattern), captured);
    if (captured[7:0] !== {pattern[6:0], 1'b0}) begin
      report("test_tdo, BYPASS after a paused IR scan", $sformatf("%b", {pattern[6:0], 1'b0}),
             $sformatf("%b", captured[7:0]));
    end

    // IDCODE loaded by an IR scan paused before Update-IR
    tap_shift_ir_paused(IR_IDCODE, 4, instruction_captured);
    tap_check_idcode("after an IR scan paused before Update-IR");

    // An empty MBIST_CMD scan updates the captured 0, which requests nothing
    tap_instruction(IR_MBIST_CMD);
    tap_shift_dr(0, '0, captured);
    core_cycles(40);
    reg_check(ADDR_STATUS, 32'h0, "STATUS after an empty MBIST_CMD scan");
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after an empty MBIST_CMD scan");
  endtask

  // Fail bits of every macro, as a planted fault sets them
  function automatic logic [127:0] every_macro();
    logic [127:0] map;
    map = '0;
    for (int s = 0; s < SLICES; s++) begin
      map[16*s +: 16] = 16'hFFFF;
    end
    return map;
  endfunction

  task automatic check_bist_result(input logic [MBIST_STATUS_W-1:0] status, input bit fault, input string when);
    logic [127:0] fails;
    fails = status[130:3];
    if (status[0] !== 1'b1) begin
      report($sformatf("MBIST_STATUS.done %s", when), "1", $sformatf("%b", status[0]));
    end
    if (status[1] !== !fault) begin
      report($sformatf("MBIST_STATUS.pass %s", when), $sformatf("%b", !fault), $sformatf("%b", status[1]));
    end
    if (status[2] !== 1'b0) begin
      report($sformatf("MBIST_STATUS.refused %s", when), "0", $sformatf("%b", status[2]));
    end
    if (fails !== (fault ? every_macro() : 128'h0)) begin
      report($sformatf("MBIST_STATUS fail map %s", when), fault ? "every macro failing" : "no macro failing",
             $sformatf("%032h", fails));
    end
  endtask

  realtime bist_request_time = 0.0;

  // STATUS polled until mbist_done, for at most 20,000 cycles
  task automatic wait_bist_done(output logic [31:0] value);
    int polls;
    polls = 0;
    do begin
      core_cycles(100);
      reg_read(ADDR_STATUS, value);
      polls++;
    end while (value[STATUS_MBIST_DONE] !== 1'b1 && polls < 200);
  endtask

  // A session as test equipment runs it: MBIST_CMD and MBIST_STATUS through
  // the TAP. STATUS is polled in between because a TAP poll takes 1.4 us.
  // With request_at set, Update-DR of the request is held back until then.
  task automatic bist_through_tap(input bit fault, input realtime request_at = 0.0);
    logic [MBIST_STATUS_W-1:0] status;
    logic [31:0]               value;
    realtime                   began;
    tap_instruction(IR_MBIST_CMD);
    while ($realtime < request_at - 4.5 * test_period_ns) begin
      core_cycles(1);
    end
    tap_shift_dr(1, 1, status);
    bist_request_time = tap_update_time;
    began = $realtime;
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_MBIST_BUSY] !== 1'b1) begin
      report("STATUS.mbist_busy after MBIST_CMD", "1", $sformatf("%08h", value));
    end
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(MBIST_STATUS_W, '0, status);
    if (status[0] !== 1'b0) begin
      report("MBIST_STATUS.done during a session", "0", $sformatf("%b", status[0]));
    end
    wait_bist_done(value);
    bist_cycles = int'(($realtime - began) / core_period_ns);
    note($sformatf("BIST done after about %0d cycles", bist_cycles));
    if (value[STATUS_MBIST_BUSY] !== 1'b0 || value[STATUS_MBIST_DONE] !== 1'b1) begin
      report("STATUS.mbist_busy and mbist_done after BIST", "0 and 1", $sformatf("%08h", value));
    end
    tap_shift_dr(MBIST_STATUS_W, '0, status);
    check_bist_result(status, fault, "after a session");

    // Held stable once done
    if (fault) begin
      tap_shift_dr(MBIST_STATUS_W, '0, status);
      check_bist_result(status, fault, "read again");
    end
  endtask

  task automatic run_bist_fault();
    logic [MBIST_STATUS_W-1:0] status;
    bit                        finished;
    if (!$test$plusargs("sram_fault")) begin
      report("+sram_fault", "the run's plusargs to plant a fault in every macro", "missing");
    end
    tap_check_idcode("after reset");

    // A stored map that the finished run must clear. The merge writes it
    // without reading a macro, so the planted fault does not touch it.
    source_gap_percent = 10;
    sink_ready_percent = 90;
    used_keys.delete();
    fresh_lanes(config_mirror, 20, 0, 1023);
    run_frame_or_stop("bist_fault fill");

    bist_through_tap(1'b1);
    reference.clear_stored();
    for (int s = 0; s < SLICES; s++) begin
      reg_check(stat_address(s, MAP_COUNT), 32'h0, $sformatf("STAT slice %0d map_count after BIST", s));
    end

    // A core reset clears done, pass and the fail bits that were held
    status_across_core_reset(10.0, 1'b1, finished);
    tap_shift_dr(MBIST_STATUS_W, '0, status);
    if (status[1:0] !== 2'b00 || status[130:3] !== 128'h0) begin
      report("MBIST_STATUS after a core reset", "done 0, pass 0 and no fail bit",
             $sformatf("done %b pass %b fail map %032h", status[0], status[1], status[130:3]));
    end
  endtask

  // Core state after a core reset: reset configuration, empty maps, no flags
  task automatic forget_core_state();
    config_mirror.set_reset();
    reference.clear_maps();
  endtask

  // A BIST run requested through the TAP and left to finish
  task automatic bist_to_done(input string when);
    logic [31:0] value;
    tap_mbist_command();
    wait_bist_done(value);
    if (value[STATUS_MBIST_DONE] !== 1'b1) begin
      report($sformatf("STATUS.mbist_done %s", when), "1", $sformatf("%08h", value));
    end
    reference.clear_stored();
  endtask

  function automatic string status_text(logic [MBIST_STATUS_W-1:0] status);
    return $sformatf("done %b pass %b refused %b fail map %032h", status[0], status[1], status[2], status[130:3]);
  endfunction

  // MBIST_STATUS captured while a core reset goes through, with the falling
  // edge of rst_core_n placed lead_ns before the rising edge of test_clk that
  // leaves Capture-DR. done reaches the TAP through a synchronizer, so the
  // capture may hold the finished result or the cleared one, but never a mix.
  task automatic status_across_core_reset(input real lead_ns, input bit fault, output bit finished);
    logic [MBIST_STATUS_W-1:0] status;
    logic [127:0]              fails;
    logic [127:0]              held_fails;
    realtime                   capture_time;
    realtime                   fall_time;
    string                     point;
    bit                        consistent;
    point = $sformatf("rst_core_n %0.1f ns before the capture", lead_ns);

    // The scan enters Select-DR and Capture-DR on the next two rising edges
    // and captures on the third
    tap_instruction(IR_MBIST_STATUS);
    capture_time = test_rise_time + 3.0 * test_period_ns;
    fall_time    = 0.0;
    fork
      begin
        #(capture_time - lead_ns - $realtime);
        fall_time = $realtime;
        pulse_core_reset();
      end
      tap_shift_dr(MBIST_STATUS_W, '0, status);
    join
    forget_core_state();
    if (tap_capture_time - fall_time < lead_ns - 0.002 || tap_capture_time - fall_time > lead_ns + 0.002) begin
      report($sformatf("reset placement, %s", point), $sformatf("%0.3f ns", lead_ns),
             $sformatf("%0.3f ns", tap_capture_time - fall_time));
    end

    // Finished or cleared
    fails      = status[130:3];
    held_fails = fault ? every_macro() : 128'h0;
    finished   = status[0] === 1'b1;
    if (finished) begin
      consistent = status[1] === !fault && fails === held_fails;
    end else begin
      consistent = status[1] === 1'b0 && fails === 128'h0;
    end
    if (!consistent || status[2] !== 1'b0) begin
      report($sformatf("MBIST_STATUS, %s", point),
             $sformatf("done 1, pass %b and fail map %032h, or done 0, pass 0 and no fail bit, with refused 0",
                       !fault, held_fails), status_text(status));
    end
    note($sformatf("%s: %s", point, status_text(status)));

    // Cleared once the reset has gone through
    tap_shift_dr(3, '0, status);
    if (status[2:0] !== 3'b000) begin
      report($sformatf("MBIST_STATUS after the core reset, %s", point), "done 0, pass 0, refused 0",
             $sformatf("%b", status[2:0]));
    end
  endtask

  task automatic expect_bist_idle(input string when);
    logic [MBIST_STATUS_W-1:0] status;
    logic [31:0]               value;
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_MBIST_BUSY] !== 1'b0 || value[STATUS_MBIST_DONE] !== 1'b0) begin
      report($sformatf("STATUS.mbist_busy and mbist_done %s", when), "0 and 0", $sformatf("%08h", value));
    end
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(MBIST_STATUS_W, '0, status);
    if (status[0] !== 1'b0) begin
      report($sformatf("MBIST_STATUS.done %s", when), "0", $sformatf("%b", status[0]));
    end
  endtask

  task automatic run_bist();
    logic [MBIST_STATUS_W-1:0] status;
    logic [31:0]               value;
    realtime                   session_request;
    bit                        finished;

    source_gap_percent = 10;
    sink_ready_percent = 90;
    used_keys.delete();

    // Identification and bypass
    tap_check_idcode("after reset");
    check_bypass();
    check_tap_pauses();

    // A stored map that BIST must wipe
    fresh_lanes(config_mirror, 40, 0, 1023);
    run_frame_or_stop("bist fill");

    // test_trst_n ends a session as up(r1,w0) begins, when every word holds
    // ones. The engines must stop at once, so a run requested while the ended
    // session would still be in its last element, up(r0), must pass.
    tap_mbist_command();
    session_request = tap_update_time;
    while ($realtime < session_request + UP_R1_W0_CYCLE * core_period_ns) begin
      core_cycles(1);
    end
    pulse_test_reset();
    tap_step_reset_exit();
    core_cycles(12);
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_MBIST_BUSY] !== 1'b0 || value[STATUS_MBIST_DONE] !== 1'b0) begin
      report("STATUS.mbist_busy and mbist_done after test_trst_n in up(r1,w0)", "0 and 0", $sformatf("%08h", value));
    end

    // A whole BIST run, polled through the TAP; a start meanwhile is refused
    fork
      begin
        bist_through_tap(1'b0, session_request + (UP_R0_CYCLE + 128) * core_period_ns);
        note($sformatf("BIST requested %0d cycles after the ended session's request",
                       int'((bist_request_time - session_request) / core_period_ns)));
      end
      begin
        while ($realtime < session_request + (UP_R0_CYCLE + 128) * core_period_ns) begin
          core_cycles(1);
        end
        core_cycles(400);
        reg_write(ADDR_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_START);
        reg_read(ADDR_STATUS, value);
        if (value[STATUS_FRAME_BUSY] !== 1'b0) begin
          report("STATUS.frame_busy after a start during BIST", "0", $sformatf("%08h", value));
        end
        reg_read(ADDR_FLAGS, value);
        if (value[FLAG_START_REFUSED] !== 1'b1) begin
          report("FLAGS.start_refused after a start during BIST", "1", $sformatf("%08h", value));
        end
      end
    join
    reg_write(ADDR_FLAGS, FLAGS_ALL);
    reference.clear_stored();
    for (int s = 0; s < SLICES; s++) begin
      reg_check(stat_address(s, MAP_COUNT), 32'h0, $sformatf("STAT slice %0d map_count after BIST", s));
    end

    // The next frame sees an empty stored map
    mark_stored_keys();
    fresh_lanes(config_mirror, 40, 0, 1023);
    run_frame_or_stop("bist after session");

    // MBIST_STATUS captured across a core reset, first with the result of
    // the run above, then with that of a new run
    status_across_core_reset(6.0, 1'b0, finished);
    bist_to_done("before a capture across a core reset");
    status_across_core_reset(15.0, 1'b0, finished);

    // MBIST_CMD during a frame is refused and flagged; the frame goes on
    tap_instruction(IR_MBIST_CMD);
    mark_stored_keys();
    fresh_lanes(config_mirror, 20, 0, 1023);
    prepare_frame();
    start_frame();
    tap_shift_dr(1, 1, status);
    core_cycles(20);
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_MBIST_BUSY] !== 1'b0) begin
      report("STATUS.mbist_busy after MBIST_CMD during a frame", "0", $sformatf("%08h", value));
    end
    finish_frame("bist refused", 32'h1 << FLAG_MBIST_REFUSED);
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(MBIST_STATUS_W, '0, status);
    if (status[2] !== 1'b1) begin
      report("MBIST_STATUS.refused after MBIST_CMD during a frame", "1", $sformatf("%b", status[2]));
    end

    // A core reset in each session clears done; a new MBIST_CMD is needed,
    // and starts a session again
    for (int session = 0; session < 2; session++) begin
      tap_mbist_command();
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_MBIST_BUSY] !== 1'b1) begin
        report($sformatf("STATUS.mbist_busy after MBIST_CMD, before session %0d", session), "1", $sformatf("%08h", value));
      end
      core_cycles(SESSION_CYCLES * session + 200);
      #(0.23);
      pulse_core_reset();
      forget_core_state();
      core_cycles(8);
      if (session == 0) begin
        expect_bist_idle("after a core reset in session 0");
      end
      core_cycles(300);
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_MBIST_BUSY] !== 1'b0 || value[STATUS_MBIST_DONE] !== 1'b0) begin
        report($sformatf("STATUS a while after a core reset in session %0d", session), "mbist_busy 0, mbist_done 0",
               $sformatf("%08h", value));
      end
    end

    // test_trst_n in a session ends it and frees the macros
    mark_stored_keys();
    fresh_lanes(config_mirror, 30, 0, 1023);
    run_frame_or_stop("bist refill");
    tap_mbist_command();
    core_cycles(SESSION_CYCLES / 3);
    #(0.37);
    pulse_test_reset();
    tap_step_reset_exit();
    core_cycles(12);
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_MBIST_BUSY] !== 1'b0) begin
      report("STATUS.mbist_busy after test_trst_n in a session", "0", $sformatf("%08h", value));
    end
    tap_check_idcode("after test_trst_n");
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(3, '0, status);
    if (status[0] !== 1'b0) begin
      report("MBIST_STATUS.done after a session ended by test_trst_n", "0", $sformatf("%b", status[0]));
    end
    reference.clear_stored();
    mark_stored_keys();
    fresh_lanes(config_mirror, 30, 0, 1023);
    run_frame_or_stop("bist after test reset");
  endtask

  // Test-Logic-Reset to Run-Test/Idle
  task automatic tap_step_reset_exit();
    bit tdo;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // --------------------------------------------------------------------------
  // 5  resets
  // --------------------------------------------------------------------------
  realtime reset_assert_time = 0.0;
  realtime reset_release_time = 0.0;

  task automatic timed_reset(input int kind);
    reset_assert_time = $realtime;
    case (kind)
      0: pulse_core_reset();
      1: pulse_bus_reset();
      2: pulse_test_reset();
      default: begin
        fork
          pulse_core_reset();
          pulse_bus_reset();
          pulse_test_reset();
        join
      end
    endcase
    reset_release_time = $realtime;
  endtask

  // Mid-frame reset of one kind (0 core, 1 bus, 2 test, 3 all)
  task automatic reset_in_frame(input int kind, input string name);
    logic [31:0] value;
    logic [29:0] key;
    bit          core_lost;

    core_lost = (kind == 0 || kind == 3);
    mark_stored_keys();
    fresh_lanes(config_mirror, 40, 0, 1023);
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < reference.stored[s].size(); n++) begin
        if (n % 2 == 0) begin
          reference.lane[s].push_back(bench_random.entry_for(key_of(reference.stored[s][n])));
        end
      end
    end
    sort_lanes();
    prepare_frame();
    start_frame();

    // Into the merge, with beats on the lanes
    for (int cycle = 0; cycle < 20000 && sink_first_time == 0.0; cycle++) begin
      @(posedge clk_core);
    end
    core_cycles(10);
    #(0.2);
    fork
      timed_reset(kind);
      begin
        if (core_lost) begin
          abandon_lanes();
        end
      end
      begin
        if (kind != 0 && kind != 3) begin
          // Register traffic in the reset
          for (int n = 0; n < 6; n++) begin
            reg_read(ADDR_STATUS, value);
          end
        end
      end
    join

    if (core_lost) begin
      // Both ends of every lane dropped the frame; the core restarts empty
      forget_core_state();
      reg_check(ADDR_ID, ID_VALUE, $sformatf("ID read after %s", name));
      reg_check(ADDR_FLAGS, 32'h0, $sformatf("FLAGS after %s", name));
      reg_check(ADDR_STATUS, 32'h0, $sformatf("STATUS after %s", name));
      check_config($sformatf("after %s", name));
      reg_check(stat_address(0, MAP_COUNT), 32'h0, $sformatf("STAT slice 0 map_count after %s", name));
      if (kind == 3) begin
        tap_step_reset_exit();
        tap_check_idcode($sformatf("after %s", name));
      end
      used_keys.delete();
      fresh_lanes(config_mirror, 30, 0, 1023);
      run_frame_or_stop($sformatf("after %s", name));
    end else begin
      // An access in the first cycle after the reset ends; the frame goes on
      if (kind == 1) begin
        reg_check(ADDR_ID, ID_VALUE, $sformatf("ID read after %s", name));
        check_config($sformatf("kept through %s", name));
      end else begin
        tap_step_reset_exit();
        tap_check_idcode($sformatf("after %s", name));
      end
      finish_frame($sformatf("with %s", name), '0);
    end
  endtask

  // Lanes offered in the first core cycle after a core reset ends
  task automatic lanes_right_after_core_reset();
    used_keys.delete();
    forget_core_state();
    fresh_lanes(config_mirror, 8, 0, 1023);
    reference.run_frame(config_mirror);
    @(posedge clk_core);
    #(0.2);
    fork
      pulse_core_reset();
      abandon_lanes();
    join
    load_lanes();
    start_frame();
    finish_frame("lanes at reset release", '0);
  endtask

  // One AXI transfer with a reset asserted in a given core cycle of it
  task automatic sweep_transfer(input int kind, input bit write, input int offset);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0]  response;
    int          status;
    realtime     accepted;
    realtime     answered;
    string       name;

    name      = $sformatf("%s reset in core cycle %0d of a %s", kind == 0 ? "core" : "bus", offset,
                          write ? "write" : "read");
    old_value = 32'(config_mirror.rotation[0]);
    value     = 32'(bench_random.range(0, 65535));
    @(posedge clk_bus);
    fork
      begin
        if (write) begin
          axi_write(ADDR_ROTATION, value, 4'hF, response, status);
          accepted = write_accept_time;
        end else begin
          axi_read(ADDR_ROTATION, data, response, status);
          accepted = read_accept_time;
        end
        answered = $realtime;
      end
      begin
        #(core_period_ns * offset + 0.2);
        timed_reset(kind);

        // An access of the other kind in the first cycle after the reset
        if (write) begin
          reg_check(ADDR_ID, ID_VALUE, $sformatf("ID read right after a %s", name));
        end else begin
          reg_write(ADDR_TRANSLATION + 12'h008, 32'h0000_0ABC);
        end
      end
    join

    // Outcome of the transfer
    if (kind == 0) begin
      if (status != AXI_DONE) begin
        report($sformatf("AXI %s with a %s", write ? "write" : "read", name), "a response",
               $sformatf("status %0d", status));
      end else if (accepted < reset_assert_time && answered > reset_assert_time + bus_period_ns) begin
        // Not yet offered when the reset came: SLVERR
        if (response != RESP_SLVERR || (!write && data != 32'h0)) begin
          report($sformatf("%s response, %s", write ? "s_axi_bresp" : "s_axi_rresp and rdata", name),
                 "SLVERR, read data 0", $sformatf("%0d, %08h (accepted %0.3f ns, reset %0.3f ns, answered %0.3f ns)",
                 response, data, accepted, reset_assert_time, answered));
        end
      end else if (response != RESP_OKAY) begin
        report($sformatf("%s, %s", write ? "s_axi_bresp" : "s_axi_rresp", name), "OKAY", $sformatf("%0d", response));
      end else if (!write && accepted > reset_release_time && data != 32'h4000) begin
        report($sformatf("s_axi_rdata, %s", name), "reset value 00004000", $sformatf("%08h", data));
      end else if (!write && answered < reset_assert_time && data != old_value) begin
        report($sformatf("s_axi_rdata, %s", name), $sformatf("%08h", old_value), $sformatf("%08h", data));
      end
      forget_core_state();
      if (write && status == AXI_DONE && response == RESP_OKAY && accepted > reset_release_time) begin
        config_mirror.rotation[0] = value[15:0];
      end
    end else begin
      if (status == AXI_DONE && response != RESP_OKAY) begin
        report($sformatf("%s, %s", write ? "s_axi_bresp" : "s_axi_rresp", name), "OKAY", $sformatf("%0d", response));
      end
    end
    if (!write) begin
      config_mirror.translation[2] = 20'h00ABC;
    end

    // Read back: a bus reset keeps the configuration; a lost write may or may not have landed
    reg_read(ADDR_ROTATION, data);
    if (kind == 1 && write && status != AXI_DONE) begin
      if (data != old_value && data != value) begin
        report($sformatf("ROT_00 after a %s", name), $sformatf("%08h or %08h", old_value, value),
               $sformatf("%08h", data));
      end
      config_mirror.rotation[0] = data[15:0];
    end else begin
      if (kind == 1 && write) begin
        config_mirror.rotation[0] = value[15:0];
      end
      if (data != 32'(config_mirror.rotation[0])) begin
        report($sformatf("ROT_00 after a %s", name), $sformatf("%08h", config_mirror.rotation[0]),
               $sformatf("%08h", data));
      end
    end
    reg_check(ADDR_TRANSLATION + 12'h008, 32'(config_mirror.translation[2]), $sformatf("TRANS_2 after a %s", name));
    core_cycles(4);
  endtask

  task automatic run_resets();
    source_gap_percent = 10;
    sink_ready_percent = 85;
    used_keys.delete();

    // Traffic to reset in
    fresh_lanes(config_mirror, 100, 0, 1023);
    run_frame_or_stop("resets fill");

    // Each reset alone in mid-frame, then all together
    reset_in_frame(2, "test_trst_n alone");
    reset_in_frame(1, "rst_bus_n alone");
    reset_in_frame(0, "rst_core_n alone");
    fresh_lanes(config_mirror, 60, 0, 1023);
    run_frame_or_stop("resets refill");
    reset_in_frame(3, "every reset together");
    lanes_right_after_core_reset();

    // Reset in every core cycle of an AXI write and of an AXI read
    for (int kind = 0; kind < 2; kind++) begin
      for (int write = 1; write >= 0; write--) begin
        for (int offset = 0; offset < 16; offset++) begin
          sweep_transfer(kind, write[0], offset);
        end
      end
    end

    // A clean frame at the end
    mark_stored_keys();
    fresh_lanes(config_mirror, 20, 0, 1023);
    run_frame_or_stop("resets last");
  endtask

  // --------------------------------------------------------------------------
  // 12  arbiter and the barrier cases
  // --------------------------------------------------------------------------
  // A BIST session ended at once by test_trst_n clears every stored map
  task automatic clear_maps_by_bist();
    tap_mbist_command();
    core_cycles(60);
    pulse_test_reset();
    tap_step_reset_exit();
    core_cycles(12);
    reference.clear_stored();
    reg_write(ADDR_FLAGS, FLAGS_ALL);
  endtask

  // Ascending boundaries whose three 10-bit parts are all inside 1 to 1022,
  // so a key one step away in the middle or low part differs in that part only
  function automatic void neighbour_boundaries(tau_config configuration);
    int upper;
    int middle;
    int lower;
    for (int b = 0; b < SLICES - 1; b++) begin
      upper  = 128 * b + bench_random.range(1, 126);
      middle = bench_random.range(1, 1022);
      lower  = bench_random.range(1, 1022);
      configuration.boundary[b] = {10'(upper), 10'(middle), 10'(lower)};
    end
  endfunction

  task automatic run_arbiter();
    logic [MBIST_STATUS_W-1:0] captured;
    logic [31:0]               value;
    logic [31:0]               flags;
    realtime                   reference_time;
    realtime                   write_time;
    realtime                   edge_time;
    bit                        frame_won;
    bit                        bist_won;
    bit                        lanes_loaded;
    bit                        seen_frame;
    bit                        seen_bist;
    tau_config                 next;
    entry_queue_t              ordered;
    int                        pairs;
    int                        rank;
    int                        x;
    int                        y;
    int                        z;
    bit                        pair_used [int];
    tau_config                 tested;
    logic [29:0]               beside [$];

    next = new();
    tested = new();
    source_gap_percent = 0;
    sink_ready_percent = 100;
    used_keys.delete();
    tap_instruction(IR_MBIST_CMD);
    lanes_loaded = 1'b0;
    seen_frame   = 1'b0;
    seen_bist    = 1'b0;

    // Start write and MBIST_CMD swept against each other one core cycle at a time
    for (int offset = 8; offset < 20; offset++) begin
      if (!lanes_loaded) begin
        mark_stored_keys();
        fresh_lanes(config_mirror, 3, 0, 1023);
        prepare_frame();
        lanes_loaded = 1'b1;
      end else begin
        reference.run_frame(config_mirror);
      end
      @(posedge clk_bus);
      reference_time = $realtime;
      write_time     = reference_time + 71 * bus_period_ns;
      edge_time      = write_time - 55.0 + (offset - 10) * core_period_ns + 0.13;
      test_align_time    = edge_time;
      test_align_pending = 1'b1;
      fork
        begin
          bus_cycles(70);
          start_frame();
        end
        begin
          wait (test_align_pending == 1'b0);
          tap_shift_dr(1, 1, captured);
        end
      join
      core_cycles(40);
      reg_read(ADDR_STATUS, value);
      reg_read(ADDR_FLAGS, flags);
      frame_won = value[STATUS_FRAME_BUSY] || flags[FLAG_FRAME_DONE];
      bist_won  = value[STATUS_MBIST_BUSY];
      note($sformatf("arbiter offset %0d: frame %0b, BIST %0b, FLAGS %08h, start accepted %0.3f ns, Update-DR %0.3f ns",
                     offset, frame_won, bist_won, flags, frame_start_time, tap_update_time));
      if (frame_won == bist_won) begin
        report($sformatf("STATUS and FLAGS, arbiter offset %0d", offset), "exactly one of frame and BIST running",
               $sformatf("STATUS %08h FLAGS %08h", value, flags));
      end
      if (frame_won) begin
        if (flags[FLAG_MBIST_REFUSED] !== 1'b1) begin
          report($sformatf("FLAGS.mbist_refused, arbiter offset %0d", offset), "1", $sformatf("%08h", flags));
        end
        finish_frame($sformatf("arbiter %0d", offset), 32'h1 << FLAG_MBIST_REFUSED);
        if (seen_bist && !seen_frame) begin
          tap_instruction(IR_MBIST_STATUS);
          tap_shift_dr(MBIST_STATUS_W, '0, captured);
          if (captured[2] !== 1'b1) begin
            report($sformatf("MBIST_STATUS.refused, arbiter offset %0d", offset), "1", $sformatf("%b", captured[2]));
          end
          tap_instruction(IR_MBIST_CMD);
        end
        seen_frame   = 1'b1;
        lanes_loaded = 1'b0;
      end else if (bist_won) begin
        if (flags[FLAG_START_REFUSED] !== 1'b1) begin
          report($sformatf("FLAGS.start_refused, arbiter offset %0d", offset), "1", $sformatf("%08h", flags));
        end
        if (seen_frame) begin
          report($sformatf("arbiter offset %0d", offset), "the frame to win once it has won at an earlier offset",
                 "BIST won");
        end
        pulse_test_reset();
        tap_step_reset_exit();
        core_cycles(12);
        reg_read(ADDR_STATUS, value);
        if (value[STATUS_MBIST_BUSY] !== 1'b0) begin
          report("STATUS.mbist_busy after test_trst_n", "0", $sformatf("%08h", value));
        end
        reg_write(ADDR_FLAGS, FLAGS_ALL);
        reference.clear_stored();
        tap_instruction(IR_MBIST_CMD);
        seen_bist = 1'b1;
      end else begin
        finish_run();
      end
    end
    if (!seen_frame || !seen_bist) begin
      report("arbiter sweep", "both outcomes over the sweep", $sformatf("frame %0b, BIST %0b", seen_frame, seen_bist));
    end

    // Beats already taken by the lanes belong to the next frame started
    if (lanes_loaded) begin
      reference.run_frame(config_mirror);
      start_frame();
      finish_frame("arbiter lanes left over", '0);
    end

    // Barrier: one entry in slice 0 and nothing elsewhere, sent to slice 7
    clear_maps_by_bist();
    reference.clear_lanes();
    reference.lane[0].push_back(bench_random.entry_for(fresh_key(config_mirror, 0, 0, 1023)));
    run_frame_or_stop("barrier one entry");
    next.copy_from(config_mirror);
    for (int b = 0; b < SLICES - 1; b++) begin
      next.boundary[b] = 30'h0;
    end
    write_config(next, 1'b0);
    reference.clear_lanes();
    run_frame_or_stop("barrier one entry moved");

    // Barrier: a full map of slice 0 whose last reads but the final one leave
    // the volume. y and z are multiples of 8 and x is below 16, so x never
    // decides the order; x = 3 leaves the volume and x = 12 stays.
    clear_maps_by_bist();
    next.copy_from(config_mirror);
    next.set_reset();
    write_config(next, 1'b0);
    ordered.delete();
    pair_used.delete();
    pairs = 0;
    while (pairs < RUN_DEPTH) begin
      y = 8 * bench_random.range(0, 63);
      z = 8 * bench_random.range(0, 63);
      if (!pair_used.exists(64 * y + z)) begin
        pair_used[64 * y + z] = 1'b1;
        ordered.push_back(make_entry(morton(12, y, z), 1, 2, 3, 0, 4));
        pairs++;
      end
    end
    ordered.sort();

    // Most entries leave too, which keeps the sort short
    for (rank = 0; rank < RUN_DEPTH - 1; rank++) begin
      if (rank % 97 != 5 || rank % 256 == 255) begin
        voxel_of(key_of(ordered[rank]), x, y, z);
        ordered[rank] = with_key(ordered[rank], morton(3, y, z));
      end
    end
    reference.clear_lanes();
    reference.lane[0] = ordered;
    run_frame_or_stop("barrier full map");
    next.copy_from(config_mirror);
    next.translation[0] = 20'hFF800;
    write_config(next, 1'b0);
    reference.clear_lanes();
    run_frame_or_stop("barrier last reads dropped");
    $display("NOTE  volume drops per slice%s", count_text(VOLUME_DROPS));

    // Crossing pattern: the upper half of every slice moves to the next slice
    clear_maps_by_bist();
    next.copy_from(config_mirror);
    next.set_reset();
    write_config(next, 1'b0);
    used_keys.delete();
    fresh_lanes(config_mirror, 80, 0, 1023);
    run_frame_or_stop("crossing fill");
    next.copy_from(config_mirror);
    for (int b = 0; b < SLICES - 1; b++) begin
      next.boundary[b] = key_of(reference.stored[b][reference.stored[b].size() / 2]);
    end
    write_config(next, 1'b0);
    mark_stored_keys();
    fresh_lanes(config_mirror, 10, 0, 1023);
    run_frame_or_stop("crossing");
    $display("NOTE  received per slice%s", count_text(RECEIVED));

    // Keys beside every boundary, sent from every slice in turn. A gather
    // frame puts them all in one slice's range and observes them there, and
    // the split frame sends them out under the tested boundaries.
    clear_maps_by_bist();
    next.copy_from(config_mirror);
    next.set_reset();
    tested.copy_from(next);
    neighbour_boundaries(tested);
    beside.delete();
    for (int b = 0; b < SLICES - 1; b++) begin
      beside.push_back(tested.boundary[b]);
      beside.push_back(tested.boundary[b] + 30'(1 << 10));
      beside.push_back(tested.boundary[b] - 30'(1 << 10));
      beside.push_back(tested.boundary[b] + 30'd1);
      beside.push_back(tested.boundary[b] - 30'd1);
    end
    beside.sort();
    for (int source = 0; source < SLICES; source++) begin
      for (int b = 0; b < SLICES - 1; b++) begin
        next.boundary[b] = (b < source) ? 30'h0 : 30'h3FFF_FFFF;
      end
      write_config(next, 1'b0);
      reference.clear_lanes();
      foreach (beside[n]) begin
        reference.lane[source].push_back(bench_random.entry_for(beside[n]));
      end
      run_frame_or_stop($sformatf("boundary parts gather %0d", source));
      next.boundary = tested.boundary;
      write_config(next, 1'b0);
      reference.clear_lanes();
      run_frame_or_stop($sformatf("boundary parts from %0d", source));
    end
    $display("NOTE  boundary part keys per slice%s", count_text(OUTPUT_COUNT));
  endtask

  // --------------------------------------------------------------------------
  // 13  status_reset: MBIST_STATUS captured across a core reset
  // --------------------------------------------------------------------------
  // A core reset clears done, so every point needs a BIST run of its own
  localparam int  STATUS_RESET_POINTS  = 26;
  localparam real STATUS_RESET_STEP_NS = 1.0;

  task automatic run_status_reset();
    bit finished;
    int finished_points;
    finished_points = 0;
    tap_check_idcode("after reset");
    reg_check(ADDR_ID, ID_VALUE, "ID, which gives the slice count");
    for (int point = 0; point < STATUS_RESET_POINTS; point++) begin
      bist_to_done($sformatf("before point %0d", point));
      status_across_core_reset(point * STATUS_RESET_STEP_NS, 1'b0, finished);
      finished_points += int'(finished);
    end
    note($sformatf("%0d slices: %0d of %0d captures held the finished result, the others the cleared one", SLICES,
                   finished_points, STATUS_RESET_POINTS));
  endtask
