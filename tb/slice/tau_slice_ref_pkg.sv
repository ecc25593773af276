// ----------------------------------------------------------------------------
// tau_slice_ref_pkg.sv  Frame reference of the slice testbench
// ----------------------------------------------------------------------------
package tau_slice_ref_pkg;

  // --------------------------------------------------------------------------
  // Sizes and types
  // --------------------------------------------------------------------------
  localparam int RUN_DEPTH    = 2048;
  localparam int COUNTS       = 10;
  localparam int COUNT_MAX    = 65535;
  localparam int TX_CREDITS   = 8;
  localparam int RX_CREDITS   = 8;
  localparam int CONFIG_WORDS = 22;

  typedef logic [63:0] entry_t;
  typedef entry_t      entry_queue_t[$];
  typedef int          count_array_t[COUNTS];

  // Status count indices
  localparam int MAP_COUNT     = 0;
  localparam int READ_COUNT    = 1;
  localparam int VOLUME_DROPS  = 2;
  localparam int RECEIVED      = 3;
  localparam int RECEIVE_DROPS = 4;
  localparam int CURRENT_COUNT = 5;
  localparam int ORDER_DROPS   = 6;
  localparam int AGED_DROPS    = 7;
  localparam int MERGE_DROPS   = 8;
  localparam int OUTPUT_COUNT  = 9;

  typedef struct packed {
    logic [8:0][15:0] rotation;
    logic [2:0][19:0] translation;
    logic [4:0]       age_limit;
    logic [2:0]       slice_number;
    logic [6:0][29:0] boundary;
    logic [2:0]       boundary_count;
  } config_t;

  typedef struct {
    bit overflow;
    bit order;
    bit merge;
  } flags_t;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // Own xorshift generator, so that a run repeats exactly from its seed
  // whatever the simulator does to $urandom.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(longint unsigned seed);
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) begin
      random_state = 64'd1;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    return (bound == 0) ? 0 : next_random() % bound;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(int'(high - low + 1)));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic entry_t random_word();
    return {next_random(), next_random()};
  endfunction

  // --------------------------------------------------------------------------
  // Entry fields
  // --------------------------------------------------------------------------
  function automatic logic [29:0] key_of(entry_t entry);
    return entry[63:34];
  endfunction

  function automatic int age_of(entry_t entry);
    return int'(entry[9:6]);
  endfunction

  function automatic entry_t make_entry(logic [29:0] key, int height, int intensity, int hits, int age,
                                        int flags);
    return {key, 8'(height), 8'(intensity), 8'(hits), 4'(age), 6'(flags)};
  endfunction

  function automatic entry_t random_entry(logic [29:0] key);
    entry_t entry;
    entry        = random_word();
    entry[63:34] = key;
    return entry;
  endfunction

  function automatic entry_t with_age(entry_t entry, int age);
    entry[9:6] = 4'(age);
    return entry;
  endfunction

  function automatic string entry_text(entry_t entry);
    return $sformatf("%016h (key %08h, age %0d)", entry, key_of(entry), age_of(entry));
  endfunction

  // --------------------------------------------------------------------------
  // Morton key
  // --------------------------------------------------------------------------
  function automatic logic [29:0] morton(int x, int y, int z);
    logic [29:0] key;
    for (int index = 0; index < 10; index++) begin
      key[3*index]     = x[index];
      key[3*index + 1] = y[index];
      key[3*index + 2] = z[index];
    end
    return key;
  endfunction

  function automatic int axis_of(logic [29:0] key, int axis);
    int value;
    value = 0;
    for (int index = 0; index < 10; index++) begin
      value |= int'(key[3*index + axis]) << index;
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  // Reset values of the slice's copy, equal to the register file's
  function automatic config_t reset_config();
    config_t settings;
    settings = '0;
    for (int index = 0; index < 9; index++) begin
      settings.rotation[index] = (index % 4 == 0) ? 16'h4000 : 16'h0000;
    end
    settings.age_limit      = 5'd15;
    settings.slice_number   = 3'd0;
    settings.boundary_count = 3'd7;
    for (int index = 0; index < 7; index++) begin
      settings.boundary[index] = 30'((index + 1) << 27);
    end
    return settings;
  endfunction

  function automatic config_t identity_config(int slice_number, int boundary_count);
    config_t settings;
    settings                = reset_config();
    settings.slice_number   = 3'(slice_number);
    settings.boundary_count = 3'(boundary_count);
    return settings;
  endfunction

  // Small motion: rotation within about 2 degrees, translation within 8 voxels
  function automatic void add_motion(inout config_t settings, input int shift);
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        if (row == column) begin
          settings.rotation[3*row + column] = 16'(16384 - random_range(0, 10));
        end else begin
          settings.rotation[3*row + column] = 16'(random_range(-570, 570));
        end
      end
      settings.translation[row] = 20'(random_range(-shift * 256, shift * 256));
    end
  endfunction

  // Word address and value of configuration word number index (0 to 21)
  function automatic void config_word(config_t settings, int index, output logic [4:0] address,
                                      output logic [31:0] data);
    data = next_random();
    if (index < 9) begin
      address    = 5'(index);
      data[15:0] = settings.rotation[index];
    end else if (index < 12) begin
      address    = 5'(index);
      data[19:0] = settings.translation[index - 9];
    end else if (index == 12) begin
      address   = 5'd12;
      data[4:0] = settings.age_limit;
    end else if (index == 13) begin
      address   = 5'd13;
      data[2:0] = settings.slice_number;
    end else if (index < 21) begin
      address    = 5'(16 + index - 14);
      data[29:0] = settings.boundary[index - 14];
    end else begin
      address   = 5'd23;
      data[2:0] = settings.boundary_count;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Destination and transform
  // --------------------------------------------------------------------------
  function automatic int dest_of(config_t settings, logic [29:0] key);
    int destination;
    destination = 0;
    for (int index = 0; index < int'(settings.boundary_count); index++) begin
      if (settings.boundary[index] <= key) begin
        destination++;
      end
    end
    return destination;
  endfunction

  function automatic bit in_range(config_t settings, logic [29:0] key);
    return dest_of(settings, key) == int'(settings.slice_number);
  endfunction

  // Returns 1 when the entry leaves the volume
  function automatic bit transform(config_t settings, entry_t entry, output entry_t moved);
    longint coordinate [3];
    longint accumulator;
    longint result [3];
    bit     outside;
    for (int axis = 0; axis < 3; axis++) begin
      coordinate[axis] = longint'(axis_of(key_of(entry), axis));
    end
    outside = 1'b0;
    for (int row = 0; row < 3; row++) begin
      accumulator = 128 * longint'($signed(settings.translation[row]));
      for (int column = 0; column < 3; column++) begin
        accumulator += longint'($signed(settings.rotation[3*row + column])) * (2 * coordinate[column] + 1);
      end
      result[row] = accumulator >>> 15;
      if (result[row] < 0 || result[row] > 1023) begin
        outside = 1'b1;
      end
    end
    moved = entry;
    if (!outside) begin
      moved[63:34] = morton(int'(result[0]), int'(result[1]), int'(result[2]));
    end
    return outside;
  endfunction

  // --------------------------------------------------------------------------
  // Distribute
  // --------------------------------------------------------------------------
  // Entries that the slice sends, in its strided read order
  function automatic void expect_sends(config_t settings, entry_queue_t stored, output entry_queue_t sends,
                                       output int volume_drops);
    int     count;
    int     stride;
    int     address;
    entry_t moved;
    count        = stored.size();
    stride       = (count + 7) / 8;
    volume_drops = 0;
    sends        = {};
    for (int column = 0; column < stride; column++) begin
      for (int row = 0; row < 8; row++) begin
        address = row * stride + column;
        if (address < count) begin
          if (transform(settings, stored[address], moved)) begin
            volume_drops++;
          end else begin
            sends.push_back(moved);
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------
  function automatic int maximum(int first, int second);
    return (first > second) ? first : second;
  endfunction

  function automatic int saturated_sum(int first, int second);
    return (first + second > 255) ? 255 : first + second;
  endfunction

  function automatic entry_t combine_stored(entry_t first, entry_t second);
    return make_entry(key_of(first), maximum(first[33:26], second[33:26]), maximum(first[25:18], second[25:18]),
                      saturated_sum(first[17:10], second[17:10]),
                      (first[9:6] < second[9:6]) ? first[9:6] : second[9:6], first[5:0] | second[5:0]);
  endfunction

  function automatic entry_t combine_match(entry_t prior, entry_t current);
    return make_entry(key_of(prior), maximum(prior[33:26], current[33:26]), maximum(prior[25:18], current[25:18]),
                      saturated_sum(prior[17:10], current[17:10]), 0, prior[5:0] | current[5:0]);
  endfunction

  // Sorted run with equal keys combined
  function automatic entry_queue_t combined_run(entry_queue_t received);
    entry_queue_t sorted;
    entry_queue_t run;
    sorted = received;
    sorted.sort() with (item[63:34]);
    foreach (sorted[index]) begin
      if (run.size() > 0 && key_of(run[$]) == key_of(sorted[index])) begin
        run[$] = combine_stored(run[$], sorted[index]);
      end else begin
        run.push_back(sorted[index]);
      end
    end
    return run;
  endfunction

  function automatic int saturate_count(int value);
    return (value > COUNT_MAX) ? COUNT_MAX : value;
  endfunction

  // Merge of the received entries (arrival order) with the current lane.
  // Fills outputs (map lane and new stored map), the counts of the merge
  // and the flags.
  function automatic void expect_merge(config_t settings, entry_queue_t received, entry_queue_t current,
                                       inout count_array_t counts, output entry_queue_t outputs,
                                       output flags_t flags);
    entry_queue_t kept;
    entry_queue_t run;
    entry_queue_t accepted;
    entry_queue_t merged;
    logic [29:0]  last_key;
    bit           last_valid;
    int           limit;
    int           run_index;
    int           current_index;
    int           age;

    // Receive, with the first entries kept on overflow
    for (int index = 0; index < received.size() && index < RUN_DEPTH; index++) begin
      kept.push_back(received[index]);
    end
    counts[RECEIVED]      = kept.size();
    counts[RECEIVE_DROPS] = saturate_count(received.size() - kept.size());
    flags.overflow        = received.size() > RUN_DEPTH;

    // Current lane checks
    last_valid = 1'b0;
    last_key   = '0;
    counts[ORDER_DROPS] = 0;
    foreach (current[index]) begin
      if (in_range(settings, key_of(current[index])) && (!last_valid || key_of(current[index]) > last_key)) begin
        accepted.push_back(with_age(current[index], 0));
        last_key   = key_of(current[index]);
        last_valid = 1'b1;
      end else begin
        counts[ORDER_DROPS]++;
      end
    end
    counts[CURRENT_COUNT] = accepted.size();
    flags.order           = counts[ORDER_DROPS] > 0;

    // Compare heads
    run           = combined_run(kept);
    limit         = (settings.age_limit > 16) ? 16 : int'(settings.age_limit);
    run_index     = 0;
    current_index = 0;
    counts[AGED_DROPS] = 0;
    while (run_index < run.size() || current_index < accepted.size()) begin
      if (run_index < run.size() && current_index < accepted.size()
          && key_of(run[run_index]) == key_of(accepted[current_index])) begin
        merged.push_back(combine_match(run[run_index], accepted[current_index]));
        run_index++;
        current_index++;
      end else if (run_index < run.size()
                   && (current_index == accepted.size() || key_of(run[run_index]) < key_of(accepted[current_index])))
      begin
        age = age_of(run[run_index]) + 1;
        if (age >= limit) begin
          counts[AGED_DROPS]++;
        end else begin
          merged.push_back(with_age(run[run_index], age));
        end
        run_index++;
      end else begin
        merged.push_back(accepted[current_index]);
        current_index++;
      end
    end

    // Output limit
    outputs = {};
    for (int index = 0; index < merged.size() && index < RUN_DEPTH; index++) begin
      outputs.push_back(merged[index]);
    end
    counts[OUTPUT_COUNT] = outputs.size();
    counts[MERGE_DROPS]  = merged.size() - outputs.size();
    counts[MAP_COUNT]    = outputs.size();
    flags.merge          = merged.size() > RUN_DEPTH;
  endfunction

endpackage
