// ----------------------------------------------------------------------------
// tau_bench_pkg.sv  Frame reference and stimulus functions of the testbench
// ----------------------------------------------------------------------------
package tau_bench_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
`ifdef BENCH_SLICES
  localparam int SLICES     = `BENCH_SLICES;
`else
  localparam int SLICES     = 8;
`endif
  localparam int RUN_DEPTH  = 2048;
  localparam int COUNTS     = 10;
  localparam int COUNT_MAX  = 65535;
  localparam int KEY_SPACE  = 1 << 30;

  typedef logic [63:0] entry_t;
  typedef entry_t      entry_queue_t[$];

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

  // Register addresses
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_FLAGS        = 12'h00C;
  localparam logic [11:0] ADDR_AGE_LIMIT    = 12'h010;
  localparam logic [11:0] ADDR_FRAME_CYCLES = 12'h014;
  localparam logic [11:0] ADDR_BOUNDARY     = 12'h020;
  localparam logic [11:0] ADDR_ROTATION     = 12'h040;
  localparam logic [11:0] ADDR_TRANSLATION  = 12'h064;
  localparam logic [11:0] ADDR_STAT         = 12'h100;

  // Register bits
  localparam logic [31:0] CONTROL_START      = 32'h0000_0001;
  localparam logic [31:0] CONTROL_IRQ_ENABLE = 32'h0000_0100;
  localparam int STATUS_FRAME_BUSY   = 0;
  localparam int STATUS_MBIST_BUSY   = 1;
  localparam int STATUS_MBIST_DONE   = 2;
  localparam int FLAG_FRAME_DONE       = 0;
  localparam int FLAG_START_REFUSED    = 1;
  localparam int FLAG_RECEIVE_OVERFLOW = 2;
  localparam int FLAG_ORDER_ERROR      = 3;
  localparam int FLAG_MERGE_OVERFLOW   = 4;
  localparam int FLAG_MBIST_REFUSED    = 5;
  localparam logic [31:0] FLAGS_ALL    = 32'h0000_003F;
  localparam logic [31:0] ID_VALUE     = 32'h7A01_0000 | SLICES;

  // Test access port
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_MBIST_CMD    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h17A0_1001;
  localparam int          MBIST_STATUS_W  = 131;

  // AXI4-Lite responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Entry fields
  // --------------------------------------------------------------------------
  function automatic logic [29:0] key_of(entry_t entry);
    return entry[63:34];
  endfunction

  function automatic int height_of(entry_t entry);
    return int'(entry[33:26]);
  endfunction

  function automatic int intensity_of(entry_t entry);
    return int'(entry[25:18]);
  endfunction

  function automatic int hits_of(entry_t entry);
    return int'(entry[17:10]);
  endfunction

  function automatic int age_of(entry_t entry);
    return int'(entry[9:6]);
  endfunction

  function automatic int flags_of(entry_t entry);
    return int'(entry[5:0]);
  endfunction

  function automatic entry_t make_entry(logic [29:0] key, int height, int intensity, int hits, int age,
                                        int flags);
    entry_t entry;
    entry[63:34] = key;
    entry[33:26] = 8'(height);
    entry[25:18] = 8'(intensity);
    entry[17:10] = 8'(hits);
    entry[9:6]   = 4'(age);
    entry[5:0]   = 6'(flags);
    return entry;
  endfunction

  function automatic entry_t with_key(entry_t entry, logic [29:0] key);
    entry[63:34] = key;
    return entry;
  endfunction

  function automatic entry_t with_age(entry_t entry, int age);
    entry[9:6] = 4'(age);
    return entry;
  endfunction

  function automatic string entry_text(entry_t entry);
    return $sformatf("%016h(key %08h h %0d i %0d hits %0d age %0d flags %02h)", entry, key_of(entry),
                     height_of(entry), intensity_of(entry), hits_of(entry), age_of(entry), flags_of(entry));
  endfunction

  // --------------------------------------------------------------------------
  // Morton key
  // --------------------------------------------------------------------------
  function automatic logic [29:0] morton(int x, int y, int z);
    logic [29:0] key;
    key = '0;
    for (int i = 0; i < 10; i++) begin
      key[3*i]   = x[i];
      key[3*i+1] = y[i];
      key[3*i+2] = z[i];
    end
    return key;
  endfunction

  function automatic void voxel_of(logic [29:0] key, output int x, output int y, output int z);
    x = 0;
    y = 0;
    z = 0;
    for (int i = 0; i < 10; i++) begin
      x[i] = key[3*i];
      y[i] = key[3*i+1];
      z[i] = key[3*i+2];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // Own generator, so that a run depends on its seed alone and not on how a
  // simulator seeds $urandom.
  class tau_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned bound);
      if (bound == 0) begin
        return 0;
      end
      return next() % bound;
    endfunction

    function int range(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Simulators differ in the order in which they evaluate arguments, so
    // every draw is a statement of its own. The last field is drawn first,
    // which keeps the stimulus of the recorded runs.
    function entry_t entry_for(logic [29:0] key);
      int field [5];
      for (int n = 4; n >= 0; n--) begin
        field[n] = (n == 3) ? range(0, 15) : (n == 4) ? range(0, 63) : range(0, 255);
      end
      return make_entry(key, field[0], field[1], field[2], field[3], field[4]);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  class tau_config;
    logic [15:0] rotation [9];
    logic [19:0] translation [3];
    logic [4:0]  age_limit;
    logic [29:0] boundary [SLICES-1];

    function new();
      set_reset();
    endfunction

    function void set_reset();
      for (int i = 0; i < 9; i++) begin
        rotation[i] = (i % 4 == 0) ? 16'h4000 : 16'h0000;
      end
      for (int i = 0; i < 3; i++) begin
        translation[i] = '0;
      end
      age_limit = 5'd15;
      for (int b = 0; b < SLICES - 1; b++) begin
        boundary[b] = 30'(b + 1) << 27;
      end
    endfunction

    function void copy_from(tau_config other);
      rotation    = other.rotation;
      translation = other.translation;
      age_limit   = other.age_limit;
      boundary    = other.boundary;
    endfunction

    function void set_identity();
      for (int i = 0; i < 9; i++) begin
        rotation[i] = (i % 4 == 0) ? 16'h4000 : 16'h0000;
      end
      for (int i = 0; i < 3; i++) begin
        translation[i] = '0;
      end
    endfunction

    // Rotation about z by an angle in degrees, and a translation in voxels
    function void set_motion(real degrees, real shift_x, real shift_y, real shift_z);
      real radians;
      int  cosine;
      int  sine;
      radians = degrees * 3.14159265358979 / 180.0;
      cosine  = $rtoi($floor($cos(radians) * 16384.0 + 0.5));
      sine    = $rtoi($floor($sin(radians) * 16384.0 + 0.5));
      rotation[0] = 16'(cosine);
      rotation[1] = 16'(-sine);
      rotation[2] = 16'h0000;
      rotation[3] = 16'(sine);
      rotation[4] = 16'(cosine);
      rotation[5] = 16'h0000;
      rotation[6] = 16'h0000;
      rotation[7] = 16'h0000;
      rotation[8] = 16'h4000;
      translation[0] = 20'($rtoi($floor(shift_x * 256.0 + 0.5)));
      translation[1] = 20'($rtoi($floor(shift_y * 256.0 + 0.5)));
      translation[2] = 20'($rtoi($floor(shift_z * 256.0 + 0.5)));
    endfunction

    // Rotation about any axis (Rodrigues' formula), so that all nine
    // coefficients are in use, and a translation in voxels
    function void set_tilted_motion(real degrees, real axis_x, real axis_y, real axis_z, real shift_x, real shift_y,
                                    real shift_z);
      real radians;
      real length;
      real axis [3];
      real cosine;
      real sine;
      real matrix [9];
      length = $sqrt(axis_x * axis_x + axis_y * axis_y + axis_z * axis_z);
      if (length < 0.01) begin
        axis_x = 1.0;
        axis_y = 1.0;
        axis_z = 1.0;
        length = $sqrt(3.0);
      end
      axis[0] = axis_x / length;
      axis[1] = axis_y / length;
      axis[2] = axis_z / length;
      radians = degrees * 3.14159265358979 / 180.0;
      cosine  = $cos(radians);
      sine    = $sin(radians);
      matrix[0] = cosine + axis[0] * axis[0] * (1.0 - cosine);
      matrix[1] = axis[0] * axis[1] * (1.0 - cosine) - axis[2] * sine;
      matrix[2] = axis[0] * axis[2] * (1.0 - cosine) + axis[1] * sine;
      matrix[3] = axis[1] * axis[0] * (1.0 - cosine) + axis[2] * sine;
      matrix[4] = cosine + axis[1] * axis[1] * (1.0 - cosine);
      matrix[5] = axis[1] * axis[2] * (1.0 - cosine) - axis[0] * sine;
      matrix[6] = axis[2] * axis[0] * (1.0 - cosine) - axis[1] * sine;
      matrix[7] = axis[2] * axis[1] * (1.0 - cosine) + axis[0] * sine;
      matrix[8] = cosine + axis[2] * axis[2] * (1.0 - cosine);
      for (int i = 0; i < 9; i++) begin
        rotation[i] = 16'($rtoi($floor(matrix[i] * 16384.0 + 0.5)));
      end
      translation[0] = 20'($rtoi($floor(shift_x * 256.0 + 0.5)));
      translation[1] = 20'($rtoi($floor(shift_y * 256.0 + 0.5)));
      translation[2] = 20'($rtoi($floor(shift_z * 256.0 + 0.5)));
    endfunction

    function int dest_of(logic [29:0] key);
      int slice;
      slice = 0;
      for (int b = 0; b < SLICES - 1; b++) begin
        if (boundary[b] <= key) begin
          slice++;
        end
      end
      return slice;
    endfunction

    // Exact integer form: acc = sum r_ij (2 x_j + 1) + 128 t_i, new voxel = acc >>> 15
    function bit transform_key(logic [29:0] key, output logic [29:0] moved);
      int      voxel [3];
      int      result [3];
      longint  accumulator;
      longint  coefficient;
      longint  shift;
      bit      kept;
      voxel_of(key, voxel[0], voxel[1], voxel[2]);
      kept = 1'b1;
      for (int i = 0; i < 3; i++) begin
        shift       = $signed(translation[i]);
        accumulator = shift * 128;
        for (int j = 0; j < 3; j++) begin
          coefficient = $signed(rotation[3*i+j]);
          accumulator = accumulator + coefficient * longint'(2 * voxel[j] + 1);
        end
        accumulator = accumulator >>> 15;
        if (accumulator < 0 || accumulator > 1023) begin
          kept = 1'b0;
        end
        result[i] = int'(accumulator & 64'h3FF);
      end
      moved = morton(result[0], result[1], result[2]);
      return kept;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Entry arithmetic
  // --------------------------------------------------------------------------
  function automatic int saturate_hits(int first, int second);
    return (first + second > 255) ? 255 : first + second;
  endfunction

  function automatic int maximum(int first, int second);
    return (first > second) ? first : second;
  endfunction

  function automatic int minimum(int first, int second);
    return (first < second) ? first : second;
  endfunction

  // Two run entries of one key
  function automatic entry_t combine_run(entry_t first, entry_t second);
    return make_entry(key_of(first), maximum(height_of(first), height_of(second)),
                      maximum(intensity_of(first), intensity_of(second)),
                      saturate_hits(hits_of(first), hits_of(second)), minimum(age_of(first), age_of(second)),
                      flags_of(first) | flags_of(second));
  endfunction

  // A run entry matched by a current entry
  function automatic entry_t combine_match(entry_t prior, entry_t current);
    return make_entry(key_of(prior), maximum(height_of(prior), height_of(current)),
                      maximum(intensity_of(prior), intensity_of(current)),
                      saturate_hits(hits_of(prior), hits_of(current)), 0, flags_of(prior) | flags_of(current));
  endfunction

  function automatic int saturate_count(int value);
    return (value > COUNT_MAX) ? COUNT_MAX : value;
  endfunction

  // --------------------------------------------------------------------------
  // Frame reference
  // --------------------------------------------------------------------------
  class tau_reference;
    // Stored map of every slice, in address order
    entry_queue_t stored [SLICES];

    // Current lanes of the next frame, as driven (entries only, no end beat)
    entry_queue_t lane [SLICES];

    // Results of the last frame
    entry_queue_t expected [SLICES];
    entry_queue_t candidates [SLICES];
    bit           content_free [SLICES];
    int           counts [SLICES][COUNTS];
    int           arrivals [SLICES];
    bit           receive_overflow;
    bit           order_error;
    bit           merge_overflow;

    function new();
      clear_maps();
    endfunction

    function void clear_maps();
      for (int s = 0; s < SLICES; s++) begin
        stored[s].delete();
        lane[s].delete();
      end
    endfunction

    function void clear_stored();
      for (int s = 0; s < SLICES; s++) begin
        stored[s].delete();
      end
    endfunction

    function void clear_lanes();
      for (int s = 0; s < SLICES; s++) begin
        lane[s].delete();
      end
    endfunction

    function int stored_total();
      int total;
      total = 0;
      for (int s = 0; s < SLICES; s++) begin
        total += stored[s].size();
      end
      return total;
    endfunction

    // Stored map read order: S = ceil(N/8), address i*S + j for j outer, i inner
    function void read_order(int slice, output entry_queue_t order);
      int size;
      int stride;
      int address;
      order.delete();
      size   = stored[slice].size();
      stride = (size + 7) / 8;
      for (int j = 0; j < stride; j++) begin
        for (int i = 0; i < 8; i++) begin
          address = i * stride + j;
          if (address < size) begin
            order.push_back(stored[slice][address]);
          end
        end
      end
    endfunction

    // Entries that every slice receives, before any receive limit
    function void distribute(tau_config configuration, output entry_queue_t received [SLICES],
                             output int volume_drops [SLICES]);
      entry_queue_t order;
      logic [29:0]  moved;
      int           slice;
      for (int s = 0; s < SLICES; s++) begin
        received[s].delete();
        volume_drops[s] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        read_order(s, order);
        foreach (order[n]) begin
          if (configuration.transform_key(key_of(order[n]), moved)) begin
            slice = configuration.dest_of(moved);
            received[slice].push_back(with_key(order[n], moved));
          end else begin
            volume_drops[s]++;
          end
        end
      end
    endfunction

    // Sort by key and combine equal keys
    function void sort_and_combine(entry_queue_t entries, output entry_queue_t run);
      entry_queue_t sorted;
      sorted = entries;
      sorted.sort();
      run.delete();
      foreach (sorted[n]) begin
        if (run.size() > 0 && key_of(run[run.size()-1]) == key_of(sorted[n])) begin
          run[run.size()-1] = combine_run(run[run.size()-1], sorted[n]);
        end else begin
          run.push_back(sorted[n]);
        end
      end
    endfunction

    // Merge of one slice: returns every output, before the output limit
    function void merge(int slice, tau_config configuration, entry_queue_t run, output entry_queue_t outputs,
                        output int current_count, output int order_drops, output int aged_drops);
      entry_queue_t accepted;
      logic [29:0]  last_key;
      bit           have_last;
      int           limit;
      int           new_age;
      int           i;
      int           j;

      // Current lane checks
      accepted.delete();
      have_last   = 1'b0;
      last_key    = '0;
      order_drops = 0;
      for (int n = 0; n < lane[slice].size(); n++) begin
        if ((have_last && key_of(lane[slice][n]) <= last_key) || configuration.dest_of(key_of(lane[slice][n])) != slice)
        begin
          order_drops++;
        end else begin
          accepted.push_back(lane[slice][n]);
          last_key  = key_of(lane[slice][n]);
          have_last = 1'b1;
        end
      end
      current_count = accepted.size();

      // Compare heads
      limit      = (configuration.age_limit > 16) ? 16 : int'(configuration.age_limit);
      aged_drops = 0;
      outputs.delete();
      i = 0;
      j = 0;
      while (i < run.size() || j < accepted.size()) begin
        if (j >= accepted.size() || (i < run.size() && key_of(run[i]) < key_of(accepted[j]))) begin
          new_age = age_of(run[i]) + 1;
          if (new_age >= limit) begin
            aged_drops++;
          end else begin
            outputs.push_back(with_age(run[i], new_age));
          end
          i++;
        end else if (i >= run.size() || key_of(accepted[j]) < key_of(run[i])) begin
          outputs.push_back(with_age(accepted[j], 0));
          j++;
        end else begin
          outputs.push_back(combine_match(run[i], accepted[j]));
          i++;
          j++;
        end
      end
    endfunction

    // One frame of every slice with the working configuration
    function void run_frame(tau_config configuration);
      entry_queue_t received [SLICES];
      entry_queue_t kept;
      entry_queue_t run;
      entry_queue_t outputs;
      entry_queue_t full_run;
      entry_queue_t full_outputs;
      int           volume_drops [SLICES];
      int           current_count;
      int           order_drops;
      int           aged_drops;
      int           output_count;
      int           full_current;
      int           full_order;
      int           full_aged;

      distribute(configuration, received, volume_drops);
      receive_overflow = 1'b0;
      order_error      = 1'b0;
      merge_overflow   = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        // Receive limit; on overflow which entries are kept is free
        kept.delete();
        for (int n = 0; n < received[s].size(); n++) begin
          if (n < RUN_DEPTH) begin
            kept.push_back(received[s][n]);
          end
        end
        arrivals[s]     = received[s].size();
        content_free[s] = received[s].size() > RUN_DEPTH;
        sort_and_combine(kept, run);
        merge(s, configuration, run, outputs, current_count, order_drops, aged_drops);

        // Output superset for a slice whose kept entries are free
        candidates[s].delete();
        if (content_free[s]) begin
          sort_and_combine(received[s], full_run);
          merge(s, configuration, full_run, full_outputs, full_current, full_order, full_aged);
          candidates[s] = full_outputs;
        end

        // Output limit drops the highest keys
        expected[s].delete();
        foreach (outputs[n]) begin
          if (n < RUN_DEPTH) begin
            expected[s].push_back(outputs[n]);
          end
        end
        output_count = expected[s].size();

        counts[s][MAP_COUNT]     = output_count;
        counts[s][READ_COUNT]    = saturate_count(stored[s].size());
        counts[s][VOLUME_DROPS]  = saturate_count(volume_drops[s]);
        counts[s][RECEIVED]      = kept.size();
        counts[s][RECEIVE_DROPS] = saturate_count(received[s].size() - kept.size());
        counts[s][CURRENT_COUNT] = saturate_count(current_count);
        counts[s][ORDER_DROPS]   = saturate_count(order_drops);
        counts[s][AGED_DROPS]    = saturate_count(aged_drops);
        counts[s][MERGE_DROPS]   = saturate_count(outputs.size() - output_count);
        counts[s][OUTPUT_COUNT]  = output_count;
        if (content_free[s]) begin
          receive_overflow = 1'b1;
        end
        if (order_drops > 0) begin
          order_error = 1'b1;
        end
        if (outputs.size() > RUN_DEPTH) begin
          merge_overflow = 1'b1;
        end
      end
    endfunction

    // The new map becomes the stored map of the next frame
    function void commit();
      for (int s = 0; s < SLICES; s++) begin
        stored[s] = expected[s];
      end
    endfunction

    // Largest read or sorted count, and largest lane count
    function int largest_sorted();
      int largest;
      largest = 0;
      for (int s = 0; s < SLICES; s++) begin
        largest = maximum(largest, counts[s][READ_COUNT]);
        largest = maximum(largest, counts[s][RECEIVED]);
      end
      return largest;
    endfunction

    function int largest_lane();
      int largest;
      largest = 0;
      for (int s = 0; s < SLICES; s++) begin
        largest = maximum(largest, lane[s].size());
      end
      return largest;
    endfunction
  endclass

endpackage
