// ============================================================================
// kmap_tb_runs.svh  Runs of the kmap testbench
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  task automatic power_on_reset();
    // Outputs are judged only once the reset has reached them
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    reset_edges = 2;
    checking    = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_checking = 1'b1;
    release_ring_reset();
    release_core_reset();
    wait_ready();
  endtask

  task automatic wait_accepted(longint target, int timeout);
    int waited;

    waited = 0;
    while (total_voxels < target && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (total_voxels < target)
      fail($sformatf("only %0d of %0d voxels accepted in %0d cycles", total_voxels, target, timeout));
  endtask

  // Stops offering voxels once the one on the port is accepted
  task automatic pause_voxels();
    vox_enable = 1'b0;
    while (vox_valid)
      @(negedge clk);
  endtask

  function automatic setting_t next_epoch(setting_t base);
    setting_t next;

    next       = base;
    next.epoch = base.epoch + 4'd1;
    return next;
  endfunction

  // Settles with refusals, then checks them against the counters
  task automatic check_refused(output int missing_keys, output longint refused_load, output longint refused_slots);
    int missing_pairs;

    wait_settle(400, 60000);
    missing_summary(missing_keys, missing_pairs);
    take_snapshot();
    refused_load  = snap_refused_load - refused_load_base;
    refused_slots = snap_refused_slots - refused_slots_base;
    refused_load_base  = snap_refused_load;
    refused_slots_base = snap_refused_slots;
    note($sformatf("refusals: %0d keys and %0d pairs missing, %0d refused at the load limit, %0d for slots",
                   missing_keys, missing_pairs, refused_load, refused_slots));
    if (refused_load + refused_slots < missing_keys)
      fail($sformatf("%0d keys gave no pair, but only %0d refusals were counted",
                     missing_keys, refused_load + refused_slots));
    if (refused_load + refused_slots > missing_pairs)
      fail($sformatf("%0d refusals counted, but only %0d pairs are missing",
                     refused_load + refused_slots, missing_pairs));
    if (snap_voxels != (voxel_count & 64'hFFFF_FFFF) || snap_pairs != (pair_count & 64'hFFFF_FFFF) ||
        snap_coords != (coord_count & 64'hFFFF_FFFF))
      fail($sformatf("counters VOXELS %0d PAIRS %0d COORDS %0d, scoreboard %0d %0d %0d",
                     snap_voxels, snap_pairs, snap_coords, voxel_count, pair_count, coord_count));
    if (snap_slot_count != (frame_coords % SLOT_SPACE))
      fail($sformatf("SLOT_COUNT reads %0d, %0d slots given in this frame", snap_slot_count, frame_coords));
    forgive_missing();
    check_dense();
  endtask

  // ==========================================================================
  // workload: lidar workload, sustained rate
  // ==========================================================================
  localparam int WORKLOAD_WORDS = 65536;

  logic [63:0] workload_words  [WORKLOAD_WORDS];
  logic [31:0] workload_window [2];

  task automatic run_workload();
    int     file;
    int     count;
    int     preload;
    real    sustained;
    voxel_t entry;

    for (int i = 0; i < WORKLOAD_WORDS; i++)
      workload_words[i] = '1;
    workload_window[0] = '0;
    workload_window[1] = '0;
    file = $fopen("tests/cases/workload.hex", "r");
    if (file == 0) begin
      fail("tests/cases/workload.hex cannot be read");
      return;
    end
    $fclose(file);
    $readmemh("tests/cases/workload.hex", workload_words);
    $readmemh("tests/cases/workload_window.hex", workload_window);
    preload = int'(workload_window[0]);
    count   = int'(workload_window[1]);
    if (count < 2 || count > WORKLOAD_WORDS || preload > count - 2 || workload_words[count - 1] == '1) begin
      fail($sformatf("workload window %0d of %0d voxels does not match the workload", preload, count));
      return;
    end
    for (int i = 0; i < count; i++) begin
      entry.coord = workload_words[i][29:0];
      entry.index = workload_words[i][46:30];
      entry.delay = '0;
      voxel_queue.push_back(entry);
    end
    next_index = 17'(count);
    note($sformatf("workload: %0d voxels from tests/cases/workload.hex, %0d of them preload", count, preload));

    recording = 1'b1;
    wait_sent(count * 40);
    recording = 1'b0;
    wait_drain(20000);

    if (accept_cycles.size() != count) begin
      fail($sformatf("workload recorded %0d acceptances of %0d", accept_cycles.size(), count));
      return;
    end
    sustained = real'(accept_cycles[count - 1] - accept_cycles[preload]) / real'(count - 1 - preload);
    note($sformatf("workload: %0d new keys for %0d voxels, measured window from cycle %0d to %0d",
                   frame_coords, count, accept_cycles[preload], accept_cycles[count - 1]));
    $display("FIGURE sustained_cycles_per_voxel %0.3f", sustained);
    check_counters(1'b0);
  endtask

  // ==========================================================================
  // peak: 16-voxel bursts, each into a freshly reset block
  // ==========================================================================
  localparam int PEAK_FIXED  = 16;
  localparam int PEAK_RANDOM = 16;
  localparam int PEAK_BURSTS = PEAK_FIXED + PEAK_RANDOM;

  // Patch origins {x0, y0, z0} of bursts P0 to P15
  localparam int PEAK_ORIGINS [PEAK_FIXED][3] = '{
    '{1000, 1000,  3}, '{1000, 2000, 30}, '{3598, 2578, 14}, '{3610, 1600, 23},
    '{3040,  904, 43}, '{1366,  162, 24}, '{2144, 1952,  3}, '{2172, 1980,  3},
    '{2048, 2048,  3}, '{ 100, 3900, 50}, '{3900,  100,  8}, '{2500, 2500, 60},
    '{3923, 4009, 27}, '{1345,  873,  1}, '{3885, 1936, 31}, '{ 862, 3842, 22}
  };

  task automatic run_peak();
    int    origins [PEAK_BURSTS][3];
    string names   [PEAK_BURSTS];
    real   rates   [PEAK_BURSTS];
    int    slow    [$];
    real   peak;
    real   held;
    real   worst;
    int    worst_burst;
    string gaps;
    string summary;

    // Fixed origins
    for (int p = 0; p < PEAK_FIXED; p++) begin
      origins[p] = PEAK_ORIGINS[p];
      names[p]   = $sformatf("P%0d", p);
    end

    // Random origins are drawn before the first burst, so that they depend on the
    // seed alone and a slow burst repeats with the same +seed.
    for (int r = 0; r < PEAK_RANDOM; r++) begin
      origins[PEAK_FIXED + r][0] = int'($urandom_range(4095 - 3));
      origins[PEAK_FIXED + r][1] = int'($urandom_range(4095 - 3));
      origins[PEAK_FIXED + r][2] = int'($urandom_range(63));
      names[PEAK_FIXED + r]      = $sformatf("R%0d", r);
    end
    note($sformatf("peak: bursts P0 to P%0d, then R0 to R%0d at random origins from seed %0d",
                   PEAK_FIXED - 1, PEAK_RANDOM - 1, run_seed));

    worst       = 0.0;
    worst_burst = 0;
    summary     = "";
    for (int p = 0; p < PEAK_BURSTS; p++) begin
      // A core reset sweeps the table and restarts the lane rotation and pointers
      assert_core_reset();
      wait_cycles(8);
      release_core_reset();
      wait_ready();
      wait_cycles(16);

      accept_cycles.delete();
      recording = 1'b1;
      push_plane(origins[p][0], origins[p][1], origins[p][2], 4, 4);
      wait_sent(2000);
      recording = 1'b0;
      wait_drain(5000);
      if (accept_cycles.size() != 16) begin
        fail($sformatf("burst %s at (%0d,%0d,%0d) recorded %0d acceptances", names[p],
                       origins[p][0], origins[p][1], origins[p][2], accept_cycles.size()));
        return;
      end

      peak     = real'(accept_cycles[15] - accept_cycles[0]) / 15.0;
      rates[p] = peak;
      gaps     = "";
      for (int n = 1; n < 16; n++)
        gaps = {gaps, $sformatf(" %0d", accept_cycles[n] - accept_cycles[n - 1])};
      note($sformatf("burst %s at (%0d,%0d,%0d): %0.3f cycles per voxel, gaps%s", names[p],
                     origins[p][0], origins[p][1], origins[p][2], peak, gaps));
      summary = {summary, $sformatf(" %0.3f", peak)};
      if (peak > 4.0)
        slow.push_back(p);
      if (peak > worst) begin
        worst       = peak;
        worst_burst = p;
      end
      check_counters(1'b0);
    end

    // Both streams held
    // The lane engines take a burst's first 5 voxels whatever the banks and
    // outputs do, and the input queue takes 12 more, so with no result
    // leaving the first 17 voxels of a longer patch must still keep the pace.
    assert_core_reset();
    wait_cycles(8);
    release_core_reset();
    wait_ready();
    wait_cycles(16);

    accept_cycles.delete();
    pair_ready  = 1'b0;
    coord_ready = 1'b0;
    recording   = 1'b1;
    push_plane(PEAK_ORIGINS[12][0], PEAK_ORIGINS[12][1], PEAK_ORIGINS[12][2], 4, 8);
    wait_cycles(400);
    pair_ready  = 1'b1;
    coord_ready = 1'b1;
    wait_sent(2000);
    recording   = 1'b0;
    wait_drain(5000);
    if (accept_cycles.size() != 32) begin
      fail($sformatf("held patch at P12 recorded %0d acceptances of 32", accept_cycles.size()));
      return;
    end
    held = real'(accept_cycles[16] - accept_cycles[0]) / 16.0;
    note($sformatf("first 17 voxels at P12 with both streams held: %0.3f cycles per voxel", held));
    if (held > 4.0)
      fail($sformatf("first 17 voxels at P12 with both streams held took %0.3f cycles per voxel, above 4.0", held));
    check_counters(1'b0);

    // Figure and verdict
    note($sformatf("bursts P0 to P%0d and R0 to R%0d:%s", PEAK_FIXED - 1, PEAK_RANDOM - 1, summary));
    note($sformatf("worst burst %s at (%0d,%0d,%0d), %0d of %0d bursts above 4.0", names[worst_burst],
                   origins[worst_burst][0], origins[worst_burst][1], origins[worst_burst][2],
                   slow.size(), PEAK_BURSTS));
    $display("FIGURE peak_cycles_per_voxel %0.3f", worst);
    foreach (slow[n])
      fail($sformatf("peak rate %0.3f cycles per voxel in burst %s at (%0d,%0d,%0d), above 4.0", rates[slow[n]],
                     names[slow[n]], origins[slow[n]][0], origins[slow[n]][1], origins[slow[n]][2]));
  endtask

  // ==========================================================================
  // latency: uncontended first-probe inserts, every offset and bank
  // ==========================================================================
  task automatic run_latency();
    setting_t    setting;
    int          tries;
    int          worst;
    int          worst_offset;
    int          worst_lane;

    setting       = core_setting;
    latency_probe = 1'b1;
    for (int o = 0; o < OFFSETS; o++) begin
      // One key per voxel, so nothing contends
      setting      = next_epoch(setting);
      setting.mask = 27'd1 << o;
      apply_setting(setting, 1'b0);
      latency_first = 1'b1;
      tries = 0;
      while (latency_lanes[o] != 8'hFF && tries < 128) begin
        push_voxel($urandom_range(4094, 1), $urandom_range(4094, 1), $urandom_range(62, 1));
        wait_drain(300);
        wait_cycles(2);
        tries++;
      end
      if (latency_lanes[o] != 8'hFF)
        fail($sformatf("offset %0d reached lanes %b only, in %0d voxels", o, latency_lanes[o], tries));
    end
    latency_probe = 1'b0;

    worst        = 0;
    worst_offset = 0;
    worst_lane   = 0;
    for (int o = 0; o < OFFSETS; o++)
      for (int l = 0; l < LANES; l++)
        if (latency_min[o][l] < 1000000 && latency_min[o][l] > worst) begin
          worst        = latency_min[o][l];
          worst_offset = o;
          worst_lane   = l;
        end
    // The first voxel after each apply meets an empty table, so it counts as measured
    note($sformatf("worst first-probe latency %0d at offset %0d, bank %0d; first voxels after an apply %0d; any voxel %0d",
                   worst, worst_offset, worst_lane, latency_first_worst, latency_sample_worst));
    if (latency_first_worst > worst)
      worst = latency_first_worst;
    $display("FIGURE first_probe_latency_cycles %0d", worst);
    if (worst > 16)
      fail($sformatf("first-probe latency %0d cycles, above 16", worst));
    check_counters(1'b0);
  endtask

  // ==========================================================================
  // stalls: random ready drops and long holds
  // ==========================================================================
  task automatic run_stalls();
    // Input indices through the top of the range and the wrap
    next_index      = 17'h1FE80;
    pair_mode       = READY_RANDOM;
    coord_mode      = READY_RANDOM;
    vox_gap_percent = 20;

    push_plane(200, 300, 12, 16, 12);
    push_isolated(600, 600, 20, 64);
    for (int n = 0; n < 200; n++)
      push_voxel(900 + $urandom_range(15), 900 + $urandom_range(15), 30 + $urandom_range(3));
    push_plane(204, 304, 12, 8, 8);
    push_plane(2000, 100, 40, 24, 8);
    wait_sent(60000);

    pair_mode       = READY_HIGH;
    coord_mode      = READY_HIGH;
    vox_gap_percent = 0;
    wait_drain(20000);
    check_counters(1'b0);
  endtask

  // ==========================================================================
  // tilestart: all-new keys at the peak rate, coordinate stream held
  // ==========================================================================
  task automatic run_tilestart();
    setting_t    setting;
    logic [29:0] bank_keys[$];
    longint      pairs_before;
    int          inserted;
    int          loop;
    int          expected;
    int          span;
    int          shortest;
    int          closest;
    real         mean;

    apply_setting(next_epoch(core_setting), 1'b1);

    // Every key new
    push_isolated(100, 100, 10, 48);
    wait_sent(20000);
    wait_drain(20000);
    check_counters(1'b0);

    // Coordinates held for 10,000 cycles, old and new keys mixed
    coord_mode = READY_LOW;
    for (int n = 0; n < 16; n++)
      push_voxel(100 + 3 * n, 100, 10);
    for (int n = 0; n < 32; n++) begin
      push_voxel(100 + 3 * (n % 16), 103 + 3 * (n / 16), 10);
      push_voxel(400 + 3 * (n % 16), 400 + 3 * (n / 16), 10);
    end
    pairs_before = total_pairs;
    wait_cycles(10000);
    note($sformatf("coordinate hold: %0d pairs sent, %0d voxels accepted, %0d still queued",
                   total_pairs - pairs_before, total_voxels, voxel_queue.size()));
    coord_mode = READY_HIGH;
    wait_sent(20000);
    wait_drain(20000);
    check_counters(1'b0);

    // Every coordinate FIFO full of new keys, then released into more new keys
    coord_mode = READY_LOW;
    push_isolated(1000, 1000, 20, 48);
    wait_cycles(3000);
    coord_mode = READY_HIGH;
    push_isolated(1000, 1100, 20, 48);
    wait_sent(20000);
    wait_drain(20000);
    check_counters(1'b0);

    // Coordinate credit loop of each bank. Twelve new keys of one bank meet a
    // held coordinate stream, so the last inserts wait for a credit. The first
    // of them gives the first pair after the first coordinate transfer.
    setting      = next_epoch(core_setting);
    setting.mask = 27'd1 << 13;
    apply_setting(setting, 1'b0);
    for (int b = 0; b < LANES; b++) begin
      find_bank_keys(setting.seed, b, 50 + b, 12, bank_keys);
      coord_mode   = READY_LOW;
      pairs_before = total_pairs;
      foreach (bank_keys[n])
        push_key(bank_keys[n]);
      wait_sent(5000);
      wait_cycles(300);
      inserted = int'(total_pairs - pairs_before);
      watch_start();
      coord_mode = READY_HIGH;
      wait_drain(5000);
      watch_from = -1;

      loop     = int'(watch_pair[b] - watch_coord);
      expected = (b < 2 || b > 5) ? COORD_LOOP_FAR : COORD_LOOP_NEAR;
      note($sformatf("bank %0d: %0d of 12 new keys inserted behind the held stream, credit loop %0d cycles",
                     b, inserted, loop));
      if (inserted >= 12)
        fail($sformatf("bank %0d inserted all 12 new keys behind a held coordinate stream", b));
      else if (watch_coord < 0 || watch_pair[b] < 0)
        fail($sformatf("bank %0d: no coordinate or pair after the coordinate stream was released", b));
      else if (loop != expected)
        fail($sformatf("bank %0d: first pair %0d cycles after the first coordinate transfer, %0d specified",
                       b, loop, expected));
    end
    check_counters(1'b0);

    // Insert rate of one bank alone. Four new keys of the bank with every voxel
    // give it one key per cycle at the peak input rate, more than its coordinate
    // credits carry, so with the stream ready its coordinates show the credit loop.
    setting      = next_epoch(core_setting);
    setting.mask = (27'd1 << 13) | (27'd1 << 14) | (27'd1 << 16) | (27'd1 << 17);
    apply_setting(setting, 1'b0);
    for (int b = 0; b < LANES; b++) begin
      find_bank_squares(setting.seed, b, 1, RATE_VOXELS, bank_keys);
      coord_cycles.delete();
      coord_record_keys.delete();
      coord_recording = 1'b1;
      foreach (bank_keys[n])
        push_key(bank_keys[n]);
      wait_sent(5000);
      wait_drain(5000);
      coord_recording = 1'b0;

      if (coord_cycles.size() != 4 * RATE_VOXELS) begin
        fail($sformatf("bank %0d alone: %0d coordinates for %0d new keys",
                       b, coord_cycles.size(), 4 * RATE_VOXELS));
        continue;
      end
      foreach (coord_record_keys[n])
        if (!key_lane.exists(coord_record_keys[n]) || int'(key_lane[coord_record_keys[n]]) != b) begin
          fail($sformatf("bank %0d alone: coordinate %s has no pair on lane %0d",
                         b, key_text(coord_record_keys[n]), b));
          break;
        end

      // Span from each coordinate to the fourth after it
      shortest = 1 << 30;
      closest  = 0;
      for (int n = COORD_CREDITS; n < coord_cycles.size(); n++) begin
        span = int'(coord_cycles[n] - coord_cycles[n - COORD_CREDITS]);
        if (span < shortest) begin
          shortest = span;
          closest  = 0;
        end
        if (span == shortest)
          closest++;
      end
      mean     = real'(coord_cycles[coord_cycles.size() - 1] - coord_cycles[0]) *
                 real'(COORD_CREDITS) / real'(coord_cycles.size() - 1);
      expected = (b < 2 || b > 5) ? COORD_SPAN_FAR : COORD_SPAN_NEAR;
      note($sformatf("bank %0d alone: %0d new keys, %0d coordinates in %0d cycles at the closest (%0d of %0d spans), %0.3f on average",
                     b, coord_cycles.size(), COORD_CREDITS, shortest, closest,
                     coord_cycles.size() - COORD_CREDITS, mean));
      if (shortest != expected)
        fail($sformatf("bank %0d alone: %0d coordinates in %0d cycles at the closest, %0d specified",
                       b, COORD_CREDITS, shortest, expected));
    end
    check_counters(1'b0);
  endtask

  // ==========================================================================
  // hazards: masks, clipping, keys in flight, stalled banks
  // ==========================================================================
  task automatic run_hazards();
    setting_t    setting;
    logic [26:0] masks [5];
    int          ends_xy [5];
    int          ends_z  [5];
    logic [29:0] bank_keys[$];
    longint      start;
    int          held [LANES];
    int          settled;
    int          least [2];
    int          most  [2];
    int          kind;
    logic [12:0] run_homes[$];
    logic [12:0] probe_homes[$];
    logic [29:0] run_keys[$];
    logic [29:0] probe_keys[$];
    int          first_hit;
    logic [12:0] queue_homes[$];
    logic [29:0] queue_keys[$];
    logic [21:0] head_tag;
    logic [21:0] second_tag;
    longint      head_left;
    longint      second_left;
    int          sram;
    int          first;

    // Input indices across bit 16
    next_index = 17'h0FF00;

    // Masks
    masks[0] = 27'($urandom);
    masks[1] = 27'd1 << 13;
    masks[2] = 27'd0;
    masks[3] = 27'h555_5555;
    masks[4] = MASK_RESET ^ (27'd1 << 13);
    setting  = core_setting;
    for (int m = 0; m < 5; m++) begin
      setting      = next_epoch(setting);
      setting.mask = masks[m];
      apply_setting(setting, 1'b0);
      push_plane(300, 300 + 10 * m, 20, 6, 3);
      push_isolated(700, 700 + 10 * m, 21, 8);
      wait_sent(5000);
      wait_drain(5000);
    end

    // Clipping at both ends of every field
    setting      = next_epoch(setting);
    setting.mask = MASK_RESET;
    apply_setting(setting, 1'b0);
    ends_xy = '{0, 1, 2048, 4094, 4095};
    ends_z  = '{0, 1, 31, 62, 63};
    foreach (ends_xy[i])
      foreach (ends_xy[j])
        foreach (ends_z[k])
          push_voxel(ends_xy[i], ends_xy[j], ends_z[k]);
    wait_sent(10000);
    wait_drain(10000);

    // Second request for a key in flight, 4 and 5 cycles apart
    apply_setting(next_epoch(core_setting), 1'b0);
    recording = 1'b1;
    accept_cycles.delete();
    for (int k = 0; k < 6; k++) begin
      for (int gap = 4; gap <= 5; gap++) begin
        push_voxel(100 + 8 * k, 200 + 20 * gap, 10, 40);
        push_voxel(101 + 8 * k, 200 + 20 * gap, 10, gap - 1);
        push_voxel(100 + 8 * k, 600 + 20 * gap, 12, 40);
        push_voxel(100 + 8 * k, 601 + 20 * gap, 12, gap - 1);
        push_voxel(100 + 8 * k, 900 + 20 * gap, 20, 40);
        push_voxel(100 + 8 * k, 900 + 20 * gap, 21, gap - 1);
      end
    end
    wait_sent(20000);
    recording = 1'b0;
    wait_drain(5000);
    for (int n = 0; n + 1 < accept_cycles.size(); n += 2)
      if (n < 12)
        note($sformatf("adjacent pair %0d accepted %0d cycles apart", n / 2, accept_cycles[n + 1] - accept_cycles[n]));

    // Same keys queued behind stalled banks
    apply_setting(next_epoch(core_setting), 1'b0);
    pair_mode  = READY_LOW;
    coord_mode = READY_LOW;
    for (int z = 0; z < 2; z++)
      push_plane(1500, 1500, 30 + z, 6, 6);
    wait_cycles(300);
    pair_mode  = READY_HIGH;
    coord_mode = READY_HIGH;
    wait_sent(10000);
    wait_drain(10000);

    coord_mode = READY_LOW;
    for (int z = 0; z < 2; z++)
      push_plane(1800, 1500, 30 + z, 6, 6);
    wait_cycles(300);
    coord_mode = READY_HIGH;
    wait_sent(10000);
    wait_drain(10000);

    // Hits in bulk, several finishing per cycle
    for (int z = 0; z < 2; z++)
      push_plane(1500, 1500, 30 + z, 6, 6);
    wait_sent(10000);
    wait_drain(10000);

    // Dense clusters on neighbouring home indices of every bank, then hits
    setting      = next_epoch(core_setting);
    setting.mask = 27'd1 << 13;
    apply_setting(setting, 1'b0);
    find_clusters(setting.seed, 33, 32);
    push_clusters(0, 24);
    wait_sent(10000);
    wait_drain(10000);
    push_clusters(0, 24);
    wait_sent(10000);
    wait_drain(10000);

    // Each bank full of entries in flight behind pair stalls
    pair_mode = READY_RANDOM;
    push_clusters(0, 32);
    push_clusters(0, 32);
    wait_sent(20000);
    pair_mode = READY_HIGH;
    wait_drain(20000);
    push_clusters(0, 32);
    wait_sent(10000);
    wait_drain(10000);
    note($sformatf("clusters: %0d keys on four home indices per bank, %0d slots given", 8 * 32, frame_coords));

    // Hits of one bank at a time behind a stopped pair stream. The bank side
    // holds at least its output stage, lane result FIFO, in-flight entries and
    // request FIFO, and banks of one column kind hold exactly as many.
    setting      = next_epoch(core_setting);
    setting.mask = 27'd1 << 13;
    apply_setting(setting, 1'b0);
    for (int b = 0; b < LANES; b++) begin
      find_bank_keys(setting.seed, b, 44, 64, bank_keys);
      foreach (bank_keys[n])
        push_key(bank_keys[n]);
      wait_sent(5000);
      wait_drain(5000);
      start     = total_voxels;
      pair_mode = READY_LOW;
      foreach (bank_keys[n])
        push_key(bank_keys[n]);
      wait_cycles(400);
      settled = int'(total_voxels - start);
      wait_cycles(200);
      held[b] = int'(total_voxels - start);
      if (held[b] != settled)
        fail($sformatf("bank %0d: input still taking voxels 400 cycles into a pair stall", b));
      if (held[b] < OUTPUT_STAGE + RESULT_CREDITS + INFLIGHT + REQUEST_DEPTH)
        fail($sformatf("bank %0d held %0d hits behind a stopped pair stream, fewer than its %0d buffers",
                       b, held[b], OUTPUT_STAGE + RESULT_CREDITS + INFLIGHT + REQUEST_DEPTH));
      pair_mode = READY_HIGH;
      wait_sent(5000);
      wait_drain(5000);
    end
    note($sformatf("hits held behind a pair stall, banks 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
                   held[0], held[1], held[2], held[3], held[4], held[5], held[6], held[7]));

    // Far columns are banks 0, 1, 6 and 7
    least = '{1000000, 1000000};
    most  = '{0, 0};
    for (int b = 0; b < LANES; b++) begin
      kind = (b < 2 || b > 5) ? 1 : 0;
      if (held[b] < least[kind])
        least[kind] = held[b];
      if (held[b] > most[kind])
        most[kind] = held[b];
    end
    if (least[0] != most[0] || least[1] != most[1])
      fail($sformatf("banks of one column kind held different numbers of hits: near %0d to %0d, far %0d to %0d",
                     least[0], most[0], least[1], most[1]));

    // First inserts in every bank, read back by hits at once
    apply_setting(next_epoch(core_setting), 1'b0);
    push_isolated(2500, 2500, 40, 32);
    push_isolated(2500, 2500, 40, 32);
    wait_sent(20000);
    wait_drain(20000);
    check_counters(1'b0);

    // Continue loop of each bank. A run of live keys on home indices 512 to
    // 519 pushes a key with home 512 to index 520, so its hit reads all four
    // SRAMs twice over before it finds the key on the SRAM of its home.
    setting      = next_epoch(core_setting);
    setting.mask = 27'd1 << 13;
    apply_setting(setting, 1'b0);
    run_homes.delete();
    probe_homes.delete();
    for (int b = 0; b < LANES; b++) begin
      for (int i = 0; i < CONTINUE_RUN; i++)
        run_homes.push_back({10'(512 + i), 3'(b)});
      probe_homes.push_back({10'd512, 3'(b)});
    end
    find_homes(setting.seed, 46, run_homes, run_keys);
    find_homes(setting.seed, 47, probe_homes, probe_keys);
    for (int b = 0; b < LANES; b++) begin
      for (int i = 0; i < CONTINUE_RUN; i++)
        push_key(run_keys[CONTINUE_RUN * b + i]);
      wait_sent(5000);
      wait_drain(5000);
      push_key(probe_keys[b]);
      wait_sent(5000);
      wait_drain(5000);

      // Hit on the first probe, then the same SRAM after eight continues
      push_key(run_keys[CONTINUE_RUN * b]);
      wait_sent(5000);
      wait_drain(5000);
      first_hit = last_latency;
      push_key(probe_keys[b]);
      wait_sent(5000);
      wait_drain(5000);
      note($sformatf("bank %0d: hit latency %0d cycles at the home index, %0d after %0d continues",
                     b, first_hit, last_latency, CONTINUE_RUN));
      if (last_latency - first_hit != CONTINUE_CYCLES * CONTINUE_RUN)
        fail($sformatf("bank %0d: %0d continues added %0d cycles to a hit, %0d specified",
                       b, CONTINUE_RUN, last_latency - first_hit, CONTINUE_CYCLES * CONTINUE_RUN));
    end

    // Second request past a head whose SRAM is writing. New keys of one SRAM
    // fill the output stage, lane result FIFO and in-flight entries behind a
    // stopped pair stream, and two hits wait behind them in the request FIFO,
    // the first on that SRAM and the second two SRAMs along. When the stream
    // restarts, the inserts' writes keep the first hit's SRAM busy, so the
    // second hit is dispatched first and its pair leaves first.
    queue_homes.delete();
    for (int b = 0; b < LANES; b++) begin
      sram = b % 4;
      for (int j = 0; j < QUEUE_FILL; j++)
        queue_homes.push_back({10'(4 * j + sram), 3'(b)});
      queue_homes.push_back({10'(4 * QUEUE_FILL + sram), 3'(b)});
      queue_homes.push_back({10'(4 * QUEUE_FILL + (sram + 2) % 4), 3'(b)});
    end
    find_homes(setting.seed, 48, queue_homes, queue_keys);
    for (int b = 0; b < LANES; b++) begin
      push_key(queue_keys[(QUEUE_FILL + 2) * b + QUEUE_FILL]);
      push_key(queue_keys[(QUEUE_FILL + 2) * b + QUEUE_FILL + 1]);
    end
    wait_sent(5000);
    wait_drain(5000);
    for (int b = 0; b < LANES; b++) begin
      sram      = b % 4;
      first     = (QUEUE_FILL + 2) * b;
      pair_mode = READY_LOW;
      for (int j = 0; j < QUEUE_FILL; j++)
        push_key(queue_keys[first + j]);
      head_tag   = {next_index, 5'd13};
      second_tag = {next_index + 17'd1, 5'd13};
      push_key(queue_keys[first + QUEUE_FILL]);
      push_key(queue_keys[first + QUEUE_FILL + 1]);
      wait_sent(5000);
      wait_cycles(20);

      pair_mode   = READY_HIGH;
      start       = cycle;
      head_left   = -1;
      second_left = -1;
      while ((head_left < 0 || second_left < 0) && cycle < start + 1000) begin
        @(negedge clk);
        if (head_left < 0 && !pending_key.exists(head_tag))
          head_left = cycle;
        if (second_left < 0 && !pending_key.exists(second_tag))
          second_left = cycle;
      end
      note($sformatf("bank %0d: queued hits out %0d cycles after the restart on SRAM %0d, %0d on the writing SRAM %0d ahead of it",
                     b, second_left - start, (sram + 2) % 4, head_left - start, sram));
      if (head_left < 0 || second_left < 0)
        fail($sformatf("bank %0d: queued hits not out 1000 cycles after the pair stream restarted", b));
      else if (second_left > head_left)
        fail($sformatf("bank %0d: hit on free SRAM %0d left %0d cycles after the hit ahead of it, whose SRAM %0d was writing",
                       b, (sram + 2) % 4, second_left - head_left, sram));
      wait_drain(5000);
    end
    check_counters(1'b0);
  endtask

  // ==========================================================================
  // limits: load-limit overflow
  // ==========================================================================
  task automatic run_limits();
    setting_t setting;
    int       missing_keys;
    int       missing_again;
    longint   refused_load;
    longint   refused_slots;
    int       full_banks;
    int       missing_plane;
    longint   pairs_before;
    longint   coords_before;
    logic [29:0] bank_keys[$];
    int       bank_limits [2];
    int       taken;
    logic [12:0] run_homes[$];
    logic [12:0] probe_homes[$];
    logic [29:0] run_keys[$];
    logic [29:0] probe_keys[$];
    int       room_left [LANES];
    int       waiter_banks [2];
    int       run_starts [2];
    logic [12:0] end_homes[$];
    logic [29:0] end_keys[$];
    int       pick;
    int       end_requests;

    // Load limit of 8 live keys per bank
    setting       = SETTING_RESET;
    setting.epoch = 4'd1;
    setting.limit = 10'd8;
    apply_setting(setting, 1'b1);
    push_isolated(100, 100, 10, 30);
    wait_sent(20000);
    check_refused(missing_keys, refused_load, refused_slots);
    full_banks = 0;
    for (int l = 0; l < LANES; l++)
      if (lane_keys[l] == 8)
        full_banks++;
    note($sformatf("banks at the limit: %0d, keys per bank %0d %0d %0d %0d %0d %0d %0d %0d", full_banks,
                   lane_keys[0], lane_keys[1], lane_keys[2], lane_keys[3],
                   lane_keys[4], lane_keys[5], lane_keys[6], lane_keys[7]));
    if (missing_keys > 0 && full_banks == 0)
      fail("keys refused while no bank had reached the load limit");
    if (missing_keys == 0)
      fail("no key refused with 810 keys against a limit of 8 per bank");
    if (refused_slots != 0)
      fail($sformatf("%0d slot refusals below slot exhaustion", refused_slots));
    if (snap_sticky != 1)
      fail($sformatf("STICKY reads %0d after load-limit refusals, expected 1", snap_sticky));

    // The same voxels again: accepted keys hit, the others stay refused
    push_isolated(100, 100, 10, 30);
    wait_sent(20000);
    check_refused(missing_again, refused_load, refused_slots);
    if (missing_again != missing_keys)
      fail($sformatf("second pass refused %0d keys, first pass %0d", missing_again, missing_keys));

    // New keys shared by neighbouring voxels while every bank is full. Requests
    // that wait on a refused insert are refused with it.
    pairs_before  = total_pairs;
    coords_before = total_coords;
    push_plane(1000, 1000, 20, 8, 4);
    wait_sent(20000);
    check_refused(missing_plane, refused_load, refused_slots);
    if (total_pairs != pairs_before || total_coords != coords_before)
      fail($sformatf("%0d pairs and %0d coordinates for new keys while every bank was full",
                     total_pairs - pairs_before, total_coords - coords_before));
    if (missing_plane != 10 * 6 * 3)
      fail($sformatf("%0d keys of the plane refused, 180 expected", missing_plane));

    // Limit 0 refuses every insert
    setting.epoch = 4'd2;
    setting.limit = 10'd0;
    apply_setting(setting, 1'b0);
    push_isolated(900, 900, 30, 4);
    wait_sent(5000);
    check_refused(missing_keys, refused_load, refused_slots);
    if (missing_keys != 4 * 27)
      fail($sformatf("limit 0 refused %0d of 108 keys", missing_keys));

    // New keys of bank 0 held behind the coordinate stream, then released
    // together, below and across the load limit. Every key is asked twice in a
    // row, so that a second request can wait on the first.
    bank_limits = '{1023, 9};
    find_bank_keys(setting.seed, 0, 40, 16, bank_keys);
    foreach (bank_limits[p]) begin
      setting.epoch = 4'd4 + 4'(p);
      setting.mask  = 27'd1 << 13;
      setting.limit = 10'(bank_limits[p]);
      apply_setting(setting, 1'b0);
      coord_mode = READY_LOW;
      foreach (bank_keys[n]) begin
        push_voxel(int'(bank_keys[n][11:0]), int'(bank_keys[n][23:12]), int'(bank_keys[n][29:24]));
        push_voxel(int'(bank_keys[n][11:0]), int'(bank_keys[n][23:12]), int'(bank_keys[n][29:24]));
      end
      wait_cycles(400);
      coord_mode = READY_HIGH;
      wait_sent(5000);
      check_refused(missing_keys, refused_load, refused_slots);
      taken = (bank_limits[p] < 16) ? bank_limits[p] : 16;
      if (lane_keys[0] != taken || missing_keys != 16 - taken)
        fail($sformatf("bank 0 at limit %0d took %0d of 16 new keys and refused %0d, expected %0d",
                       bank_limits[p], lane_keys[0], missing_keys, taken));
      if (refused_slots != 0)
        fail($sformatf("%0d slot refusals below slot exhaustion", refused_slots));
    end

    // Four insert decisions in one cycle, with room for 0 to 5 more keys. A
    // probe moves one position every two cycles and the voxels come four
    // cycles apart, so probe k walks a run 2k positions shorter than probe 0,
    // and all four leave their runs in the same cycle. Run k starts on SRAM
    // 3k mod 4, so that no two walks meet on one SRAM.
    room_left = '{0, 1, 2, 3, 4, 5, 4, 4};
    run_homes.delete();
    probe_homes.delete();
    for (int b = 0; b < LANES; b++) begin
      for (int k = 0; k < 4; k++) begin
        probe_homes.push_back({10'(256 + 24 * k + (3 * k) % 4), 3'(b)});
        for (int i = 0; i < 8 - 2 * k; i++)
          run_homes.push_back({10'(256 + 24 * k + (3 * k) % 4 + i), 3'(b)});
      end
    end
    find_homes(setting.seed, 40, run_homes, run_keys);
    find_homes(setting.seed, 41, probe_homes, probe_keys);
    for (int b = 0; b < LANES; b++) begin
      setting.epoch = setting.epoch + 4'd1;
      setting.mask  = 27'd1 << 13;
      setting.limit = 10'(20 + room_left[b]);
      apply_setting(setting, 1'b0);
      for (int n = 20 * b; n < 20 * b + 20; n++)
        push_key(run_keys[n]);
      wait_sent(5000);
      wait_drain(5000);
      for (int k = 0; k < 4; k++)
        push_key(probe_keys[4 * b + k]);
      wait_sent(5000);
      check_refused(missing_keys, refused_load, refused_slots);
      taken = (room_left[b] < 4) ? room_left[b] : 4;
      if (lane_keys[b] != 20 + taken || missing_keys != 4 - taken || refused_load != 4 - taken)
        fail($sformatf("bank %0d with room for %0d took %0d of 4 keys deciding together, %0d refused, %0d expected",
                       b, room_left[b], lane_keys[b] - 20, refused_load, taken));
      if (refused_slots != 0)
        fail($sformatf("%0d slot refusals below slot exhaustion", refused_slots));
    end

    // Keys in flight refused at the limit, with waiters in every entry. Banks
    // 0 and 7 each hold 63 live keys on consecutive home indices and a 64th
    // key with the first of those homes, stored at the end of the run, so the
    // bank is at its limit. Each new key has its home inside the run, so its
    // probe walks up to 128 cycles before it is refused. Eight new keys per
    // bank, asked in random order one bank at a time with the 64th key among
    // them, put owners and waiters in every pair of entries. Each waiter is
    // refused with its owner, so the apply that follows finds both banks idle,
    // and every hit of the 64th key must still find it after its long walk.
    // The runs start at 513 and 515, so the refusals are decided on SRAM 1 in
    // bank 0 and on SRAM 3 in bank 7.
    waiter_banks = '{0, 7};
    run_starts   = '{513, 515};
    setting.epoch = setting.epoch + 4'd1;
    setting.limit = 10'd64;
    apply_setting(setting, 1'b0);
    run_homes.delete();
    probe_homes.delete();
    end_homes.delete();
    foreach (waiter_banks[p]) begin
      for (int i = 0; i < 63; i++)
        run_homes.push_back({10'(run_starts[p] + i), 3'(waiter_banks[p])});
      for (int k = 0; k < 8; k++)
        probe_homes.push_back({10'(run_starts[p] + 8 * k), 3'(waiter_banks[p])});
      end_homes.push_back({10'(run_starts[p]), 3'(waiter_banks[p])});
    end
    find_homes(setting.seed, 42, run_homes, run_keys);
    find_homes(setting.seed, 43, probe_homes, probe_keys);
    find_homes(setting.seed, 44, end_homes, end_keys);
    foreach (run_keys[n])
      push_key(run_keys[n]);
    foreach (end_keys[n])
      push_key(end_keys[n]);
    wait_sent(5000);
    wait_drain(5000);
    pairs_before  = total_pairs;
    coords_before = total_coords;
    end_requests  = 0;
    foreach (waiter_banks[p]) begin
      for (int n = 0; n < 1500; n++) begin
        pick = $urandom_range(8);
        if (pick == 8) begin
          push_key(end_keys[p]);
          end_requests++;
        end
        else begin
          push_key(probe_keys[8 * p + pick]);
        end
      end
    end
    wait_sent(20000);
    check_refused(missing_keys, refused_load, refused_slots);
    if (total_coords != coords_before)
      fail($sformatf("%0d coordinates for new keys at the load limit", total_coords - coords_before));
    if (total_pairs - pairs_before != end_requests)
      fail($sformatf("%0d pairs at the load limit for %0d hits of the key at the end of the run",
                     total_pairs - pairs_before, end_requests));
    if (missing_keys != probe_keys.size())
      fail($sformatf("%0d of %0d new keys refused at the load limit", missing_keys, probe_keys.size()));
    foreach (waiter_banks[p])
      if (lane_keys[waiter_banks[p]] != 64)
        fail($sformatf("bank %0d holds %0d live keys at a limit of 64",
                       waiter_banks[p], lane_keys[waiter_banks[p]]));
    setting.mask = MASK_RESET;

    // Frame start clears the sticky bits, full limit refuses nothing
    setting.epoch = 4'd3;
    setting.limit = LIMIT_RESET;
    apply_setting(setting, 1'b1);
    push_plane(1200, 1200, 20, 12, 8);
    wait_sent(10000);
    wait_drain(10000);
    take_snapshot();
    if (snap_sticky != 0)
      fail($sformatf("STICKY reads %0d after an apply with frame start", snap_sticky));
    if (snap_refused_load != refused_load_base || snap_refused_slots != refused_slots_base)
      fail($sformatf("refusals below the load limit: REFUSED_LOAD %0d to %0d, REFUSED_SLOTS %0d to %0d",
                     refused_load_base, snap_refused_load, refused_slots_base, snap_refused_slots));
  endtask

  // ==========================================================================
  // slots: slot exhaustion with more than 2^17 new keys in one frame
  // ==========================================================================
  task automatic run_slots();
    setting_t setting;
    int       missing_keys;
    longint   refused_load;
    longint   refused_slots;
    int       batches;

    setting       = SETTING_RESET;
    setting.limit = 10'd1023;
    setting       = next_epoch(setting);
    apply_setting(setting, 1'b1);

    // Each batch is 3,996 new keys in a fresh table, about half load
    batches = 0;
    while (frame_coords + 4000 <= SLOT_THRESHOLD) begin
      push_isolated(100, 100, 10, 148);
      wait_sent(20000);
      wait_drain(20000);
      setting = next_epoch(setting);
      apply_setting(setting, 1'b0);
      batches++;
    end
    note($sformatf("%0d batches, %0d slots given in this frame", batches, frame_coords));

    // Crossing the threshold
    push_isolated(100, 100, 10, 148);
    push_isolated(100, 200, 10, 148);
    wait_sent(40000);
    check_refused(missing_keys, refused_load, refused_slots);
    note($sformatf("slots given in this frame: %0d", frame_coords));
    if (frame_coords <= SLOT_THRESHOLD)
      fail($sformatf("inserts refused for slots after only %0d slots", frame_coords));
    if (frame_coords > SLOT_SPACE)
      fail($sformatf("%0d slots given in one frame, more than 2^17", frame_coords));
    if (refused_slots == 0)
      fail("no slot refusal after the slot counter passed its threshold");
    if (refused_load != 0)
      fail($sformatf("%0d load-limit refusals below the load limit", refused_load));
    if (snap_sticky[1] != 1'b1)
      fail($sformatf("STICKY reads %0d after slot exhaustion", snap_sticky));

    // Frame start gives slots from 0 again
    setting = next_epoch(setting);
    apply_setting(setting, 1'b1);
    push_isolated(100, 100, 10, 20);
    wait_sent(5000);
    wait_drain(5000);
    take_snapshot();
    if (snap_sticky != 0)
      fail($sformatf("STICKY reads %0d after an apply with frame start", snap_sticky));
    if (snap_slot_count != frame_coords)
      fail($sformatf("SLOT_COUNT reads %0d, %0d slots given in this frame", snap_slot_count, frame_coords));
  endtask

  // ==========================================================================
  // apply: held apply, write and ring reset in the drain, epoch wrap
  // ==========================================================================
  task automatic run_apply();
    setting_t    first;
    setting_t    second;
    setting_t    third;
    setting_t    setting;
    logic [31:0] status;
    longint      start;
    longint      request_cycle;
    bit          frame_start;

    first       = '{4'd3, MASK_RESET & ~(27'd1 << 13) & ~27'd1, 32'h1234_5678, 10'd700};
    second      = '{4'd4, MASK_RESET & ~(27'd1 << 26), 32'h1234_5678, 10'd700};
    third       = '{4'd5, 27'h0F0_F0F0, 32'h0BAD_CAFE, 10'd500};
    apply_setting(first, 1'b1);
    push_plane(300, 300, 10, 8, 8);
    wait_sent(5000);
    wait_drain(5000);

    // Apply held by pair_ready, with a staging write and a second apply inside
    start = total_voxels;
    push_plane(600, 300, 10, 12, 6);
    wait_accepted(start + 30, 5000);
    pause_voxels();
    pair_mode = READY_LOW;
    wait_cycles(30);
    if (pending_key.num() == 0)
      fail("nothing in flight for the held apply");
    stage_setting(second);
    request_apply(1'b0);
    request_cycle = cycle;
    ring_write(ADDR_MASK, 32'h000_0FFF);
    request_apply(1'b0);
    ring_read(ADDR_STATUS, status);
    if (!status[0])
      fail("STATUS shows no apply in progress while the drain is held");
    while (cycle < request_cycle + 2000) begin
      @(negedge clk);
      if (cycle > request_cycle + 40 && vox_ready)
        fail("vox_ready high while an apply waits for the drain");
    end
    pair_mode = READY_HIGH;
    wait_not_busy(400);
    commit_apply(1'b0);
    read_applied();
    ring_read(ADDR_MASK, status);
    vox_enable = 1'b1;
    wait_sent(5000);
    push_plane(300, 300, 10, 8, 8);
    wait_sent(5000);
    wait_drain(5000);

    // Apply held, then a staging write and a ring reset cancel it
    start = total_voxels;
    push_plane(900, 300, 10, 12, 6);
    wait_accepted(start + 30, 5000);
    pause_voxels();
    pair_mode = READY_LOW;
    wait_cycles(30);
    stage_setting(third);
    request_apply(1'b1);
    request_cycle = cycle;
    ring_write(ADDR_MASK, 32'h7FF_0000);
    while (cycle < request_cycle + 300) begin
      @(negedge clk);
      if (cycle > request_cycle + 40 && vox_ready)
        fail("vox_ready high while an apply waits for the drain");
    end
    assert_ring_reset();
    repeat (3) @(negedge ring_clk);
    release_ring_reset();
    while (cycle < request_cycle + 2000)
      @(negedge clk);
    pair_mode  = READY_HIGH;
    vox_enable = 1'b1;
    wait_sent(5000);
    wait_drain(5000);
    ring_read(ADDR_STATUS, status);
    read_applied();
    ring_read(ADDR_MASK, status);
    ring_read(ADDR_EPOCH, status);

    // Old configuration kept, old keys hit with their slots
    push_plane(300, 300, 10, 8, 8);
    push_plane(900, 300, 10, 12, 6);
    wait_sent(5000);
    wait_drain(5000);
    check_counters(1'b0);

    // Applies taken while a burst streams in. With mask 0x1FF every voxel at z = 0
    // is clipped whole, so a voxel expanded under the next configuration shows up as
    // unexpected pairs. The live bursts check the reverse, offsets the next mask drops.
    for (int step = 0; step < 12; step++) begin
      setting      = next_epoch(core_setting);
      setting.mask = (step % 2 == 0) ? 27'h1FF : MASK_RESET;
      apply_setting(setting, 1'b0);
      setting      = next_epoch(setting);
      setting.mask = (step % 2 == 0) ? MASK_RESET : 27'd1 << 13;
      stage_setting(setting);
      push_plane(2000, 100 + 20 * step, (step % 2 == 0) ? 0 : 12, 16, 4);
      wait_accepted(total_voxels + 4 + step, 2000);
      wait_cycles($urandom_range(3));
      close_on_drain = 1'b1;
      request_apply(1'b0);
      wait_not_busy(400);
      commit_apply(1'b0);
      close_on_drain = 1'b0;
      read_applied();
      vox_enable = 1'b1;
      wait_sent(5000);
      wait_drain(5000);
    end
    check_counters(1'b0);

    // Epoch wrap through all 16 values, one epoch applied twice in a row
    setting = core_setting;
    for (int step = 0; step < 19; step++) begin
      if (step != 9)
        setting = next_epoch(setting);
      frame_start = (step % 6) == 0;
      apply_setting(setting, frame_start);
      push_plane(300, 300, 10, 4, 4);
      push_isolated(500, 500, 10, 4);
      wait_sent(5000);
      wait_drain(5000);
      if (frame_start)
        check_counters(1'b0);
    end
    check_counters(1'b0);
  endtask

  // ==========================================================================
  // resets: each reset alone in mid-traffic, and in sequence
  // ==========================================================================
  task automatic run_resets();
    setting_t    first;
    setting_t    second;
    setting_t    third;
    logic [31:0] value;
    longint      start;
    longint      release_cycle;
    int          snapshot_asserts [3];
    longint      counts_before [7];
    longint      counts_after [7];
    bit          zero;
    bit          stale;
    int          taken;
    int          previous;
    int          changes;
    string       summary;

    snapshot_asserts = '{12, 30, 44};

    first  = '{4'd6, MASK_RESET & ~(27'd1 << 4), 32'hCAFE_F00D, 10'd800};
    second = '{4'd9, MASK_RESET & ~(27'd1 << 22), 32'h5EED_0001, 10'd600};
    third  = '{4'd2, MASK_RESET & ~(27'd1 << 8), 32'h0DDB_A11, 10'd900};
    apply_setting(first, 1'b1);

    // Core reset alone in mid-traffic
    start = total_voxels;
    push_plane(500, 500, 20, 10, 6);
    wait_accepted(start + 30, 5000);
    pair_mode  = READY_LOW;
    coord_mode = READY_LOW;
    wait_cycles(4);
    assert_core_reset();
    pair_mode  = READY_HIGH;
    coord_mode = READY_HIGH;
    ring_write(ADDR_LIMIT, 32'd777);
    ring_read(ADDR_LIMIT, value);
    release_core_reset();
    release_cycle = cycle;
    wait_ready();
    note($sformatf("vox_ready rose %0d cycles after core reset release", cycle - release_cycle));
    if (core_setting != first)
      fail("scoreboard lost the applied configuration");
    push_plane(500, 500, 20, 10, 6);
    wait_sent(10000);
    wait_drain(10000);
    read_applied();
    check_counters(1'b0);

    // Ring reset alone in mid-traffic
    pair_mode  = READY_RANDOM;
    coord_mode = READY_RANDOM;
    push_plane(800, 800, 20, 12, 12);
    wait_cycles(100);
    assert_ring_reset();
    ring_write(ADDR_MASK, 32'd0);
    ring_read(ADDR_ID, value);
    repeat (2) @(negedge ring_clk);
    release_ring_reset();
    ring_write(ADDR_EPOCH, 32'd11);
    ring_read(ADDR_EPOCH, value);
    ring_read(ADDR_ID, value);
    ring_read(ADDR_MASK, value);
    read_applied();
    wait_sent(20000);
    pair_mode  = READY_HIGH;
    coord_mode = READY_HIGH;
    wait_drain(10000);
    check_counters(1'b0);

    // Ring reset, then core reset, loads the reset values
    apply_setting(second, 1'b1);
    push_plane(500, 500, 20, 6, 6);
    wait_sent(5000);
    wait_drain(5000);
    assert_ring_reset();
    repeat (3) @(negedge ring_clk);
    release_ring_reset();
    push_plane(500, 500, 21, 6, 6);
    wait_accepted(total_voxels + 10, 5000);
    assert_core_reset();
    wait_cycles(8);
    release_core_reset();
    wait_ready();
    if (core_setting != SETTING_RESET)
      fail("scoreboard expects other than the reset configuration");
    push_plane(500, 500, 20, 6, 6);
    wait_sent(10000);
    wait_drain(10000);
    read_applied();
    check_counters(1'b0);

    // Core reset while an apply waits for the drain, which the core then takes
    start = total_voxels;
    push_plane(700, 700, 20, 10, 6);
    wait_accepted(start + 20, 5000);
    pause_voxels();
    pair_mode = READY_LOW;
    wait_cycles(20);
    stage_setting(third);
    request_apply(1'b1);
    wait_cycles(200);
    assert_core_reset();
    pair_mode = READY_HIGH;
    wait_cycles(8);
    release_core_reset();
    wait_ready();
    wait_not_busy(400);
    read_applied();
    if (core_setting != third)
      fail("scoreboard expects other than the pending configuration");
    vox_enable = 1'b1;
    push_plane(700, 700, 20, 10, 6);
    wait_sent(10000);
    wait_drain(10000);
    check_counters(1'b0);

    // Both resets at once, core released first, so the core waits for the ring
    apply_setting(second, 1'b1);
    push_plane(900, 900, 20, 8, 6);
    wait_accepted(total_voxels + 10, 5000);
    fork
      assert_core_reset();
      assert_ring_reset();
    join
    wait_cycles(8);
    release_core_reset();
    release_cycle = cycle;
    while (cycle < release_cycle + 600) begin
      @(negedge clk);
      if (vox_ready)
        fail("vox_ready high while the ring domain is still in reset");
    end
    load_setting(SETTING_RESET);
    release_ring_reset();
    wait_ready();
    push_plane(900, 900, 20, 8, 6);
    wait_sent(10000);
    wait_drain(10000);
    read_applied();
    check_counters(1'b0);

    // Core reset during a counter snapshot. For each assertion time the
    // release moves one cycle at a time across the window in which the core
    // may capture its counters again. Every set read must come from one
    // capture, before the reset or after the release (all 0 with the input
    // closed), and the same one for every release: a change between two
    // neighbouring releases shows a copy within a clk cycle of a capture.
    foreach (snapshot_asserts[a]) begin
      previous = -1;
      changes  = 0;
      summary  = "";
      for (int r = RELEASE_FIRST; r <= RELEASE_LAST; r++) begin
        push_isolated(1500 + 60 * a, 1500 + 12 * r, 20, 4);
        wait_sent(5000);
        wait_drain(5000);
        counts_before = '{voxel_count, pair_count, coord_count, 0, 0, frame_coords, 0};
        vox_enable    = 1'b0;

        snapshot_cycle = -1;
        fork
          ring_write(ADDR_CONTROL, 32'd4);
          begin
            wait (snapshot_cycle >= 0);
            while (cycle < snapshot_cycle + snapshot_asserts[a])
              @(negedge clk);
            assert_core_reset();
            while (cycle < snapshot_cycle + r)
              @(negedge clk);
            release_core_reset();
          end
        join
        wait_ready();
        read_snapshot();

        counts_after = '{snap_voxels, snap_pairs, snap_coords, snap_refused_load, snap_refused_slots,
                         snap_slot_count, snap_sticky};
        zero  = 1'b1;
        stale = 1'b1;
        for (int n = 0; n < 7; n++) begin
          if (counts_after[n] != 0)
            zero = 1'b0;
          if (counts_after[n] != (counts_before[n] & 64'hFFFF_FFFF))
            stale = 1'b0;
        end
        if (!zero && !stale)
          fail($sformatf("snapshot across a core reset (%0d to %0d cycles after the command) holds a mixed set: %0d %0d %0d %0d %0d %0d %0d",
                         snapshot_asserts[a], r, counts_after[0], counts_after[1], counts_after[2],
                         counts_after[3], counts_after[4], counts_after[5], counts_after[6]));
        taken = zero ? 1 : 0;
        if (previous >= 0 && taken != previous)
          changes++;
        if (taken != previous)
          summary = {summary, $sformatf(" %0d:%s", r, zero ? "after" : "before")};
        previous   = taken;
        vox_enable = 1'b1;
      end
      note($sformatf("snapshot with a core reset from cycle %0d after the command, set by release cycle:%s",
                     snapshot_asserts[a], summary));
      if (changes > 0)
        fail($sformatf("snapshot with a core reset from cycle %0d after the command changes capture %0d times as the release moves",
                       snapshot_asserts[a], changes));
    end
    check_counters(1'b0);
    note($sformatf("%0d pairs dropped by core resets", lost_pairs));
  endtask

  // ==========================================================================
  // ring: every register, writes, forwarding, quiet window
  // ==========================================================================
  task automatic ring_burst(int packets);
    logic [11:0] address;
    int          pick;

    for (int n = 0; n < packets; n++) begin
      @(negedge ring_clk);
      pick = $urandom_range(99);
      if (pick < 45) begin
        address = 12'($urandom);
        while (in_window(address))
          address = 12'($urandom);
        if (pick < 4)
          address = (pick < 2) ? 12'h0FF : 12'h140;
        ring_in_valid = 1'b1;
        ring_in_write = $urandom_range(1);
        ring_in_addr  = address;
        ring_in_data  = $urandom;
      end
      else if (pick < 75) begin
        ring_in_valid = 1'b1;
        ring_in_write = 1'b0;
        ring_in_addr  = 12'h100 + 12'($urandom_range(63));
        ring_in_data  = $urandom;
      end
      else if (pick < 88) begin
        address = 12'h100 + 12'($urandom_range(63));
        if (address == ADDR_CONTROL)
          address = ADDR_SEED;
        ring_in_valid = 1'b1;
        ring_in_write = 1'b1;
        ring_in_addr  = address;
        ring_in_data  = $urandom;
      end
      else begin
        ring_idle();
      end
    end
    @(negedge ring_clk);
    ring_idle();
  endtask

  task automatic run_ring();
    logic [31:0] value;

    // Reset values of every address in the window
    for (int a = 0; a < 64; a++)
      ring_read(12'h100 + 12'(a), value);

    // All ones, then noise, into every address but CONTROL
    for (int a = 0; a < 64; a++)
      if (12'h100 + 12'(a) != ADDR_CONTROL)
        ring_write(12'h100 + 12'(a), 32'hFFFF_FFFF);
    for (int a = 0; a < 64; a++)
      ring_read(12'h100 + 12'(a), value);
    for (int a = 0; a < 64; a++)
      if (12'h100 + 12'(a) != ADDR_CONTROL)
        ring_write(12'h100 + 12'(a), $urandom);
    for (int a = 0; a < 64; a++)
      ring_read(12'h100 + 12'(a), value);
    ring_write(ADDR_CONTROL, 32'd0);
    ring_read(ADDR_STATUS, value);

    // Staging alone does not reach the core
    push_plane(400, 400, 10, 8, 8);
    wait_sent(5000);
    wait_drain(5000);

    // Back-to-back packets with core traffic
    push_plane(400, 420, 10, 16, 8);
    ring_burst(300);
    wait_sent(10000);
    wait_drain(10000);

    // Quiet window after a ring reset, then packets back to back
    assert_ring_reset();
    repeat (2) @(negedge ring_clk);
    release_ring_reset();
    ring_burst(60);
    for (int a = 0; a < 64; a++)
      ring_read(12'h100 + 12'(a), value);

    // Packets at R1 to R3 are lost, a read at R4 is lost or handled whole
    assert_ring_reset();
    repeat (2) @(negedge ring_clk);
    ring_rst_n  = 1'b1;
    quiet_probe = 1'b1;
    for (int n = 0; n < 4; n++) begin
      ring_in_valid = 1'b1;
      ring_in_write = (n < 3) ? n[0] : 1'b0;
      ring_in_addr  = (n == 1) ? ADDR_EPOCH : (n == 2) ? 12'h3C0 : ADDR_ID;
      ring_in_data  = $urandom;
      @(negedge ring_clk);
    end
    quiet_probe    = 1'b0;
    ring_free_time = $realtime;
    ring_write(ADDR_MASK, 32'h123_4567);
    ring_read(ADDR_MASK, value);
    note($sformatf("quiet window: %0d packets lost, %0d handled at R4", quiet_dropped, quiet_served));
    for (int a = 0; a < 8; a++)
      ring_read(12'h100 + 12'(a), value);

    // Apply through the ring, counters through the snapshot
    stage_setting('{4'd7, 27'h3FF_FFFF, 32'hA5A5_5A5A, 10'd512});
    apply_setting('{4'd7, 27'h3FF_FFFF, 32'hA5A5_5A5A, 10'd512}, 1'b1);
    push_plane(400, 400, 10, 8, 8);
    wait_sent(5000);
    wait_drain(5000);
    check_counters(1'b0);
    for (int a = 0; a < 64; a++)
      ring_read(12'h100 + 12'(a), value);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic run_end_checks();
    if (pending_key.num() != 0) begin
      report_outstanding();
      fail($sformatf("%0d pairs outstanding at the end of the run", pending_key.num()));
    end
    if (bound_keys != coord_keys)
      fail($sformatf("%0d keys without coordinate at the end of the run", bound_keys - coord_keys));
    check_dense();
  endtask
