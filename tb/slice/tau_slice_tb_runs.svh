// ----------------------------------------------------------------------------
// tau_slice_tb_runs.svh  Runs of the slice testbench
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Entries from other slices
    // ------------------------------------------------------------------------
    // Up to count entries inside range k with random ages, some keys repeated
    // so that the run combines them
    function entry_queue_t other_entries(config_t settings, int count, int repeat_percent);
      entry_queue_t keys;
      entry_queue_t entries;
      entry_t       entry;
      keys = lane_entries(settings, count);
      foreach (keys[index]) begin
        entries.push_back(keys[index]);
        while (chance(repeat_percent) && entries.size() < count) begin
          entry = random_entry(key_of(keys[index]));
          if (chance(30)) begin
            entry[17:10] = 8'(random_range(200, 255));
          end
          entries.push_back(entry);
        end
        if (entries.size() >= count) begin
          break;
        end
      end
      entries.shuffle();
      return entries;
    endfunction

    // ------------------------------------------------------------------------
    // reset: outputs in and after reset, reset values of the configuration
    // ------------------------------------------------------------------------
    task run_reset();
      config_t      settings;
      entry_queue_t lane;
      entry_queue_t inject;
      entry_queue_t none;
      entry_t       entry;

      set_stalls(10, 10, 10, 3, 6);
      reset_slice(16);
      sweep_counts();

      // Frame from the reset values: slice 0, range 0 below 1 << 27
      lane = lane_entries(slice_config, 150);
      lane = lane_with_errors(lane, 8);
      run_frame(lane, none, 1'b1);

      // Identity transform, ages next to the reset age limit of 15
      inject = {};
      for (int age = 11; age < 16; age++) begin
        foreach (lane[index]) begin
          if (index % 5 == age % 5 && in_range(slice_config, key_of(lane[index]))) begin
            entry = random_entry(key_of(lane[index]) ^ 30'h10);
            inject.push_back(with_age(entry, age));
          end
        end
      end
      lane = lane_meeting_run(slice_config, inject, 40, 20);
      run_frame(lane, inject);

      // Every configuration word away from its reset value
      settings = identity_config(5, 6);
      for (int index = 0; index < 6; index++) begin
        settings.boundary[index] = 30'(32'h0900_0000 * (index + 1));
      end
      settings.boundary[6] = 30'h0100_0000;
      add_motion(settings, 8);
      settings.rotation[0] = 16'h3c00;
      settings.age_limit   = 5'd4;
      write_config(settings);
      inject = other_entries(settings, 60, 20);
      lane   = lane_meeting_run(settings, inject, 80, 20);
      run_frame(lane, inject);

      // Core reset of the minimum length: every word back to its reset value
      reset_slice(16);
      sweep_counts();
      lane = lane_entries(slice_config, 120);
      run_frame(lane, none, 1'b1);
      lane = lane_meeting_run(slice_config, none, 30, 30);
      run_frame(lane, none);

      // Core reset in distribute, and in the merge with the map lane held
      settings = identity_config(0, 7);
      add_motion(settings, 4);
      write_config(settings);
      frame_reset_at = 20;
      run_frame(lane_entries(slice_config, 50), other_entries(slice_config, 40, 10));
      lane = lane_entries(slice_config, 200);
      run_frame(lane, none);
      write_config(settings);
      set_stalls(95, 10, 10, 3, 6);
      frame_reset_at = 7 * 200 + 150;
      run_frame(lane_entries(slice_config, 100), none);
      set_stalls(10, 10, 10, 3, 6);
      write_config(settings);
      run_frame(lane_entries(slice_config, 60), other_entries(slice_config, 30, 10), 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // frames: transform, crossbar and lane traffic over several frames
    // ------------------------------------------------------------------------
    task run_frames();
      config_t      settings;
      entry_queue_t lane;
      entry_queue_t inject;
      bit           timed;

      reset_slice(16);
      settings = identity_config(3, 7);
      add_motion(settings, 8);
      write_config(settings);
      inject = other_entries(settings, 100, 15);
      lane   = lane_with_errors(lane_entries(settings, 400), 5);
      set_stalls(15, 15, 10, 3, 6);
      run_frame(lane, inject, 1'b1);

      for (int frame = 2; frame <= 6; frame++) begin
        add_motion(settings, 8);
        settings.age_limit = 5'(random_range(3, 16));
        write_config(settings);
        timed = (frame == 4);
        if (timed) begin
          set_stalls(0, 0, 0, 0, 6);
        end else begin
          set_stalls(15, 15, 10, 3, 6);
        end
        inject = other_entries(settings, 60, 15);
        lane   = lane_meeting_run(settings, inject, 150, 100);
        if (!timed) begin
          lane = lane_with_errors(lane, 3);
        end
        run_frame(lane, inject, frame % 2, timed);
      end
    endtask

    // ------------------------------------------------------------------------
    // stalls: slow lanes and crossbar
    // ------------------------------------------------------------------------
    task run_stalls();
      config_t      settings;
      entry_queue_t inject;
      entry_queue_t lane;

      reset_slice(16);
      set_stalls(70, 60, 50, 12, 20);
      settings = identity_config(6, 7);
      for (int frame = 1; frame <= 4; frame++) begin
        add_motion(settings, 8);
        write_config(settings);
        inject = other_entries(settings, 80, 20);
        lane   = lane_with_errors(lane_meeting_run(settings, inject, 120, 60), 5);
        run_frame(lane, inject, frame % 2);
      end
    endtask

    // ------------------------------------------------------------------------
    // aging: every age under each limit, combining of equal keys
    // ------------------------------------------------------------------------
    task run_aging();
      config_t      settings;
      entry_queue_t inject;
      entry_queue_t lane;
      entry_t       entry;
      int           limits [10] = '{15, 0, 1, 2, 8, 16, 17, 31, 3, 15};

      reset_slice(16);
      set_stalls(10, 10, 10, 2, 6);
      settings = identity_config(0, 7);
      write_config(settings);
      run_frame(lane_entries(settings, 60), other_entries(settings, 40, 30));

      foreach (limits[index]) begin
        settings.age_limit = 5'(limits[index]);
        write_config(settings);
        inject = other_entries(settings, 64, 30);
        foreach (inject[position]) begin
          inject[position] = with_age(inject[position], position % 16);
        end
        lane = lane_meeting_run(settings, inject, 20, 15);
        run_frame(lane, inject, index % 2);
      end

      // x and y halved, so that up to four stored voxels become one
      settings.rotation[0] = 16'h2000;
      settings.rotation[4] = 16'h2000;
      settings.age_limit   = 5'd3;
      for (int frame = 0; frame < 2; frame++) begin
        write_config(settings);
        inject = {};
        for (int index = 0; index < 40; index++) begin
          entry = random_entry(morton(random_range(0, 511), random_range(0, 511), random_range(0, 511)));
          entry[17:10] = 8'(random_range(100, 255));
          inject.push_back(with_age(entry, random_range(0, 2)));
        end
        lane = lane_meeting_run(settings, inject, 10, 10);
        run_frame(lane, inject);
      end
    endtask

    // ------------------------------------------------------------------------
    // overflow: receive overflow, merge overflow and a full stored map
    // ------------------------------------------------------------------------
    task run_overflow();
      config_t      settings;
      entry_queue_t inject;
      entry_queue_t lane;
      entry_queue_t none;
      entry_t       entry;

      reset_slice(16);
      set_stalls(5, 5, 5, 2, 6);
      settings = identity_config(2, 7);
      write_config(settings);

      // 2,100 copies of one entry, so that any 2,048 kept give one result
      lane  = lane_entries(settings, 30);
      entry = make_entry(key_of(lane[10]), 10, 20, 3, 2, 5);
      for (int index = 0; index < 2100; index++) begin
        inject.push_back(entry);
      end
      run_frame(lane, inject);

      // 1,500 stored entries, then 700 more than fit
      run_frame(lane_entries(settings, 1500), none);
      run_frame(lane_entries(settings, 700), none);

      // Full stored map, read in strided order
      run_frame(none, none);
    endtask

    // ------------------------------------------------------------------------
    // edges: empty frames, short maps, the volume edge, boundaries, lane rules
    // ------------------------------------------------------------------------
    task run_edges();
      config_t      settings;
      entry_queue_t lane;
      entry_queue_t none;
      entry_queue_t single;
      int           sizes [7] = '{1, 7, 8, 9, 17, 63, 0};
      logic [29:0]  sorted [7] = '{30'h0400_0000, 30'h0800_0000, 30'h1000_0000, 30'h1800_0000, 30'h2000_0000,
                                   30'h3000_0000, 30'h3800_0000};

      reset_slice(16);
      set_stalls(20, 20, 20, 3, 6);

      // Nothing at all, then a single entry from another slice
      run_frame(none, none);
      single.push_back(make_entry(30'h0000_0001, 1, 2, 3, 4, 5));
      run_frame(none, single);

      // With a limit of 1 the new map is the lane alone, so each frame reads
      // exactly the previous lane
      settings = identity_config(0, 7);
      settings.age_limit = 5'd1;
      write_config(settings);
      foreach (sizes[index]) begin
        lane = lane_entries(settings, sizes[index]);
        run_frame(lane, none, index % 2);
      end
      settings.age_limit = 5'd15;
      write_config(settings);
      run_frame(lane_entries(settings, 100), none);

      // Every entry leaves the volume, on one side and then the other
      settings.translation[0] = 20'(1100 * 256);
      write_config(settings);
      run_frame(lane_entries(settings, 80), none);
      settings.translation[0] = 20'(-1100 * 256);
      write_config(settings);
      run_frame(lane_entries(settings, 30), none);
      settings.translation[0] = '0;
      settings.translation[2] = 20'(-3 * 256);
      write_config(settings);
      run_frame(lane_entries(settings, 30), none);

      // Boundaries in no order
      settings = identity_config(3, 7);
      settings.boundary[0] = sorted[4];
      settings.boundary[1] = sorted[1];
      settings.boundary[2] = sorted[5];
      settings.boundary[3] = sorted[3];
      settings.boundary[4] = sorted[0];
      settings.boundary[5] = sorted[6];
      settings.boundary[6] = sorted[2];
      write_config(settings);
      run_frame(lane_with_errors(lane_entries(settings, 100), 10), none);

      // An empty range: two equal boundaries
      settings.boundary[3] = settings.boundary[1];
      write_config(settings);
      lane = {};
      for (int index = 0; index < 40; index++) begin
        lane.push_back(random_entry(30'(next_random())));
      end
      lane.sort() with (item[63:34]);
      run_frame(lane, none);

      // Keys at every boundary and one below it, under each slice number in
      // turn. A key equal to a boundary is in the range above it, so every
      // bit of every boundary decides whether one of these keys is kept.
      settings = identity_config(0, 7);
      settings.age_limit = 5'd1;
      for (int index = 0; index < 7; index++) begin
        settings.boundary[index] = 30'(random_range(1, 30'h3fff_ffff));
      end
      lane = {};
      for (int index = 0; index < 7; index++) begin
        lane.push_back(random_entry(settings.boundary[index] - 30'd1));
        lane.push_back(random_entry(settings.boundary[index]));
      end
      lane.sort() with (item[63:34]);
      lane = lane.unique() with (item[63:34]);
      for (int slice = 0; slice < 8; slice++) begin
        settings.slice_number = 3'(slice);
        write_config(settings);
        run_frame(lane, none, slice % 2);
      end

      // Five slices: four boundaries, the last range reaches the top key
      settings = identity_config(4, 4);
      for (int index = 0; index < 7; index++) begin
        settings.boundary[index] = 30'(32'h0600_0000 * (index + 1));
      end
      write_config(settings);
      lane = lane_entries(settings, 60);
      lane.push_back(random_entry(30'h3fff_ffff));
      run_frame(lane_with_errors(lane, 10), none);

      // Lane rules: the first entry is compared with nothing, drops leave the
      // last key alone, equal keys are dropped
      settings = identity_config(0, 7);
      write_config(settings);
      lane = {};
      lane.push_back(random_entry(30'h0000_0000));
      lane.push_back(random_entry(30'h0000_0000));
      lane.push_back(random_entry(30'h0000_0040));
      lane.push_back(random_entry(30'h0800_0000));
      lane.push_back(random_entry(30'h0000_0020));
      lane.push_back(random_entry(30'h0000_0041));
      lane.push_back(random_entry(30'h0000_0041));
      lane.push_back(random_entry(30'h0700_0000));
      lane.push_back(random_entry(30'h07ff_ffff));
      lane.push_back(random_entry(30'h07ff_fffe));
      run_frame(lane, none);
      lane = {};
      lane.push_back(random_entry(30'h0000_0010));
      lane.push_back(random_entry(30'h0000_0011));
      run_frame(lane, none, 1'b1);

      // Map lane held for a long time
      set_stalls(97, 20, 20, 3, 6);
      run_frame(lane_entries(settings, 40), none);
    endtask

    // ------------------------------------------------------------------------
    // bist: sessions without faults, the stored count, abort
    // ------------------------------------------------------------------------
    task run_bist();
      config_t      settings;
      entry_queue_t none;

      reset_slice(16);
      set_stalls(10, 10, 10, 2, 6);
      settings = identity_config(0, 7);
      write_config(settings);
      run_frame(lane_entries(settings, 300), none);

      // Without mbist_clear the stored count stays, and March C- leaves every
      // word at 0, so the next frame reads 300 empty entries
      run_bist_session(1'b0, 1'b0, 1'b0);
      run_bist_session(1'b1, 1'b0, 1'b0);
      sweep_counts();
      stored = {};
      for (int index = 0; index < stat_expected[MAP_COUNT]; index++) begin
        stored.push_back('0);
      end
      run_frame(lane_entries(settings, 40), none);

      // Abort, then the clear that ends every session
      run_bist_session(1'b1, 1'b0, 1'b1, 1000);
      sweep_counts();
      run_frame(lane_entries(settings, 50), none, 1'b1);
      run_frame(lane_entries(settings, 20), none);
      run_bist_session(1'b0, 1'b0, 1'b1);
      sweep_counts();
      run_frame(lane_entries(settings, 30), none);
    endtask

    // ------------------------------------------------------------------------
    // bist_fault: a bit stuck at 1 in every macro (+sram_fault)
    // ------------------------------------------------------------------------
    task run_bist_fault();
      if (!$test$plusargs("sram_fault")) begin
        report("+sram_fault", "the plusarg that plants the fault", "missing");
      end
      reset_slice(16);
      run_bist_session(1'b0, 1'b1, 1'b1);
      check_value("fail bits after session 0", 16'h00ff, mbist_fail);
      run_bist_session(1'b1, 1'b1, 1'b1);
      check_value("fail bits after session 1", 16'hffff, mbist_fail);
      run_bist_session(1'b0, 1'b1, 1'b1, 300);
      check_value("fail bits after an aborted session", 16'hffff, mbist_fail);
      run_bist_session(1'b1, 1'b1, 1'b1);
      check_value("fail bits after session 1 again", 16'hffff, mbist_fail);
    endtask
