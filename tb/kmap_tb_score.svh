// ============================================================================
// kmap_tb_score.svh  Stream drivers, monitors and scoreboard
// ============================================================================

  // ==========================================================================
  // Stream state
  // ==========================================================================
  typedef struct packed {
    logic [7:0]  delay;
    logic [16:0] index;
    logic [29:0] coord;
  } voxel_t;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  voxel_t      voxel_queue[$];
  bit          vox_enable       = 1'b1;
  bit          vox_taken        = 1'b0;
  int          vox_gap_percent  = 0;
  int          since_accept     = 0;
  bit          close_on_drain   = 1'b0;
  logic [16:0] next_index       = '0;

  int          pair_mode        = READY_HIGH;
  int          pair_left        = 0;
  bit          pair_level       = 1'b1;
  int          coord_mode       = READY_HIGH;
  int          coord_left       = 0;
  bit          coord_level      = 1'b1;

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  bit          checking         = 1'b0;
  int          reset_edges      = 0;
  int          release_edges    = 0;
  bit          hold_armed       = 1'b0;
  logic [7:0]  held_pair_valid  = '0;
  bit          held_pair_ready  = 1'b0;
  logic [135:0] held_in_index   = '0;
  logic [135:0] held_out_slot   = '0;
  logic [39:0] held_offset      = '0;
  bit          held_coord_valid = 1'b0;
  bit          held_coord_ready = 1'b0;
  logic [29:0] held_coord_key   = '0;
  logic [16:0] held_coord_slot  = '0;

  setting_t    core_setting     = SETTING_RESET;
  logic [15:0] used_epochs      = 16'd1;
  int          ready_low_run    = 0;
  int          ready_low_longest = 0;
  bit          sweep_pending    = 1'b0;

  // Outstanding pairs by {input index, offset}
  logic [29:0] pending_key   [logic [21:0]];
  longint      pending_cycle [logic [21:0]];

  // Keys of the current table period, slots of the current frame
  logic [16:0] key_slot      [logic [29:0]];
  bit          key_coord     [logic [29:0]];
  bit          key_request   [logic [29:0]];
  logic [2:0]  key_lane      [logic [29:0]];
  logic [29:0] slot_key      [int];
  logic [2:0]  seed_lane     [logic [61:0]];
  int          lane_keys     [LANES];
  int          bound_keys       = 0;
  int          coord_keys       = 0;
  int          frame_coords     = 0;
  int          frame_max_slot   = -1;

  // Event counts since the last core reset
  longint      voxel_count      = 0;
  longint      pair_count       = 0;
  longint      coord_count      = 0;
  longint      lost_pairs       = 0;
  longint      last_transfer    = 0;
  longint      last_accept      = -1000;

  // Acceptance record and latency table
  bit          recording        = 1'b0;
  longint      accept_cycles[$];
  bit          latency_probe    = 1'b0;
  int          latency_min   [OFFSETS][LANES];
  logic [7:0]  latency_lanes [OFFSETS];
  int          latency_sample_worst = 0;
  bit          latency_first    = 1'b0;
  int          latency_first_worst = 0;
  int          last_latency     = 0;

  // First transfers from a marked cycle on, for the loop checks
  longint      watch_from       = -1;
  longint      watch_pair [LANES];
  longint      watch_coord      = -1;

  // Coordinate transfers of a marked stretch, for the rate check
  bit          coord_recording  = 1'b0;
  longint      coord_cycles[$];
  logic [29:0] coord_record_keys[$];

  // ==========================================================================
  // Periods and frames
  // ==========================================================================
  function automatic void scoreboard_start();
    pending_key.delete();
    pending_cycle.delete();
    seed_lane.delete();
    voxel_queue.delete();
    accept_cycles.delete();
    for (int o = 0; o < OFFSETS; o++) begin
      latency_lanes[o] = '0;
      for (int l = 0; l < LANES; l++)
        latency_min[o][l] = 1000000;
    end
    new_period();
    new_frame();
  endfunction

  function automatic void new_period();
    key_slot.delete();
    key_coord.delete();
    key_request.delete();
    key_lane.delete();
    for (int l = 0; l < LANES; l++)
      lane_keys[l] = 0;
    bound_keys = 0;
    coord_keys = 0;
  endfunction

  function automatic void new_frame();
    slot_key.delete();
    frame_coords   = 0;
    frame_max_slot = -1;
  endfunction

  function automatic string key_text(logic [29:0] key);
    return $sformatf("(%0d,%0d,%0d)", key[11:0], key[23:12], key[29:24]);
  endfunction

  // ==========================================================================
  // Expected pairs of one voxel
  // ==========================================================================
  function automatic void accept_voxel(logic [29:0] coord, logic [16:0] index);
    int          x;
    int          y;
    int          z;
    int          kx;
    int          ky;
    int          kz;
    logic [29:0] key;
    logic [21:0] tag;

    x = int'(coord[11:0]);
    y = int'(coord[23:12]);
    z = int'(coord[29:24]);
    total_voxels++;
    voxel_count++;
    if (recording)
      accept_cycles.push_back(cycle);

    for (int o = 0; o < OFFSETS; o++) begin
      kx = x + (o % 3) - 1;
      ky = y + ((o / 3) % 3) - 1;
      kz = z + (o / 9) - 1;
      if (core_setting.mask[o] == 1'b0)
        continue;
      if (kx < 0 || kx > 4095 || ky < 0 || ky > 4095 || kz < 0 || kz > 63)
        continue;
      key = {kz[5:0], ky[11:0], kx[11:0]};
      tag = {index, o[4:0]};
      if (pending_key.exists(tag))
        fail($sformatf("testbench reused input index %0d while its pairs were outstanding", index));
      pending_key[tag]   = key;
      pending_cycle[tag] = cycle;
      key_request[key]   = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Slot binding
  // ==========================================================================
  function automatic void bind_slot(logic [29:0] key, logic [16:0] slot, int lane, bit from_pair);
    logic [61:0] seeded;

    if (from_pair) begin
      seeded = {core_setting.seed, key};
      if (seed_lane.exists(seeded)) begin
        if (int'(seed_lane[seeded]) != lane)
          fail($sformatf("key %s left on lane %0d, earlier on lane %0d under the same seed",
                         key_text(key), lane, seed_lane[seeded]));
      end
      else begin
        seed_lane[seeded] = lane[2:0];
      end
    end

    if (key_slot.exists(key)) begin
      if (key_slot[key] != slot)
        fail($sformatf("key %s carries slot %0d, earlier slot %0d", key_text(key), slot, key_slot[key]));
    end
    else if (slot_key.exists(int'(slot))) begin
      fail($sformatf("slot %0d given to key %s was already given to key %s in this frame",
                     slot, key_text(key), key_text(slot_key[int'(slot)])));
    end
    else begin
      key_slot[key]         = slot;
      slot_key[int'(slot)]  = key;
      bound_keys++;
      if (int'(slot) > frame_max_slot)
        frame_max_slot = int'(slot);
    end

    if (from_pair && !key_lane.exists(key)) begin
      key_lane[key] = lane[2:0];
      lane_keys[lane]++;
      if (lane_keys[lane] > int'(core_setting.limit))
        fail($sformatf("bank %0d holds %0d live keys, above the load limit %0d",
                       lane, lane_keys[lane], core_setting.limit));
    end
  endfunction

  // ==========================================================================
  // Pair and coordinate arrivals
  // ==========================================================================
  function automatic void take_pair(int lane, logic [16:0] index, logic [16:0] slot, logic [4:0] offset);
    logic [21:0] tag;
    logic [29:0] key;
    int          latency;

    tag = {index, offset};
    total_pairs++;
    pair_count++;
    last_transfer = cycle;
    if (!pending_key.exists(tag)) begin
      fail($sformatf("unexpected pair on lane %0d: index %0d offset %0d slot %0d", lane, index, offset, slot));
      return;
    end
    key     = pending_key[tag];
    latency = int'(cycle - pending_cycle[tag]);
    pending_key.delete(tag);
    pending_cycle.delete(tag);
    last_latency = latency;
    if (watch_from >= 0 && cycle >= watch_from && watch_pair[lane] < 0)
      watch_pair[lane] = cycle;

    if (latency_probe) begin
      latency_lanes[offset][lane] = 1'b1;
      if (latency > latency_sample_worst)
        latency_sample_worst = latency;
      if (latency_first && latency > latency_first_worst)
        latency_first_worst = latency;
      latency_first = 1'b0;
      if (latency < latency_min[offset][lane])
        latency_min[offset][lane] = latency;
    end

    bind_slot(key, slot, lane, 1'b1);
  endfunction

  function automatic void take_coord(logic [29:0] key, logic [16:0] slot);
    total_coords++;
    coord_count++;
    last_transfer = cycle;
    if (watch_from >= 0 && cycle >= watch_from && watch_coord < 0)
      watch_coord = cycle;
    if (coord_recording) begin
      coord_cycles.push_back(cycle);
      coord_record_keys.push_back(key);
    end
    if (!key_request.exists(key))
      fail($sformatf("coordinate %s slot %0d for a key that no voxel of this table period asked for",
                     key_text(key), slot));
    if (key_coord.exists(key)) begin
      fail($sformatf("key %s appeared twice on the coordinate stream", key_text(key)));
    end
    else begin
      key_coord[key] = 1'b1;
      coord_keys++;
      frame_coords++;
    end
    bind_slot(key, slot, 0, 1'b0);
  endfunction

  // ==========================================================================
  // Core reset as seen by the scoreboard
  // ==========================================================================
  // Traffic in flight is lost by a core reset, so its outstanding pairs are
  // dropped. A later pair for them is reported as unexpected.
  function automatic void core_reset_scoreboard();
    lost_pairs += pending_key.num();
    pending_key.delete();
    pending_cycle.delete();
    new_period();
    new_frame();
    voxel_count = 0;
    pair_count  = 0;
    coord_count = 0;
    load_setting(ring_busy ? ring_shadow : ring_applied);
    sweep_pending = 1'b0;
    refused_load_base  = 0;
    refused_slots_base = 0;
  endfunction

  // A reset loads its configuration after the sweep
  function automatic void load_setting(setting_t loaded);
    core_setting = loaded;
    used_epochs  = 16'd1 << loaded.epoch;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  function automatic void check_hold();
    for (int l = 0; l < LANES; l++) begin
      if (held_pair_valid[l] && !held_pair_ready) begin
        if (!pair_valid[l])
          fail($sformatf("lane %0d dropped pair_valid while pair_ready was low", l));
        else if (pair_in_index[17*l +: 17] != held_in_index[17*l +: 17] ||
                 pair_out_slot[17*l +: 17] != held_out_slot[17*l +: 17] ||
                 pair_offset[5*l +: 5]     != held_offset[5*l +: 5])
          fail($sformatf("lane %0d changed its pair while pair_ready was low", l));
      end
    end
    if (held_coord_valid && !held_coord_ready) begin
      if (!coord_valid)
        fail("coord_valid dropped while coord_ready was low");
      else if (coord_key != held_coord_key || coord_slot != held_coord_slot)
        fail("coordinate changed while coord_ready was low");
    end
  endfunction

  function automatic void hold_capture();
    held_pair_valid  = pair_valid;
    held_pair_ready  = pair_ready;
    held_in_index    = pair_in_index;
    held_out_slot    = pair_out_slot;
    held_offset      = pair_offset;
    held_coord_valid = coord_valid;
    held_coord_ready = coord_ready;
    held_coord_key   = coord_key;
    held_coord_slot  = coord_slot;
    hold_armed       = 1'b1;
  endfunction

  function automatic void take_transfers();
    // A voxel whose keys are all refused gives no output, so its acceptance counts as a transfer for the settle wait
    if (vox_valid && vox_ready) begin
      accept_voxel(vox_coord, vox_index);
      vox_taken     = 1'b1;
      last_transfer = cycle;
      last_accept   = cycle;
    end
    for (int l = 0; l < LANES; l++) begin
      if (pair_valid[l] && pair_ready)
        take_pair(l, pair_in_index[17*l +: 17], pair_out_slot[17*l +: 17], pair_offset[5*l +: 5]);
    end
    if (coord_valid && coord_ready)
      take_coord(coord_key, coord_slot);
  endfunction

  always @(posedge clk) begin
    cycle++;
    last_edge_time = $realtime;
    if (checking && !concluded) begin
      if (!rst_n) begin
        reset_edges++;
        release_edges = 0;
        // The port closes at the first edge after the assertion
        if (reset_edges == 1) begin
          if (hold_armed)
            check_hold();
          take_transfers();
          core_reset_scoreboard();
        end
        else if (pair_valid != '0 || coord_valid || vox_ready) begin
          fail($sformatf("outputs open during core reset: pair_valid %b coord_valid %b vox_ready %b",
                         pair_valid, coord_valid, vox_ready));
        end
        hold_armed = 1'b0;
      end
      else begin
        if (reset_edges > 0)
          release_edges = 1;
        else if (release_edges > 0 && release_edges < 1000)
          release_edges++;
        reset_edges = 0;
        // The sweep after a core reset keeps the input closed
        if (release_edges > 0 && release_edges <= 256 && vox_ready)
          fail($sformatf("vox_ready high %0d cycles after core reset release, inside the sweep", release_edges));
        if (hold_armed)
          check_hold();
        if (vox_ready && cycle - last_accept <= 3)
          fail($sformatf("vox_ready high %0d cycles after a voxel transfer", cycle - last_accept));
        take_transfers();
        hold_capture();
        ready_low_run = vox_ready ? 0 : ready_low_run + 1;
        if (ready_low_run > ready_low_longest)
          ready_low_longest = ready_low_run;
        if (vox_ready && sweep_pending) begin
          sweep_pending = 1'b0;
          if (ready_low_longest < 256)
            fail($sformatf("apply of used epoch %0d reopened vox_ready after at most %0d low cycles, the sweep takes 256",
                           core_setting.epoch, ready_low_longest));
        end
      end
    end
  end

  // ==========================================================================
  // Voxel driver
  // ==========================================================================
  always @(negedge clk) begin
    voxel_t head;

    // An apply under traffic withdraws the offered voxel once the drain has closed the input
    if (close_on_drain && ready_low_run >= 4 && !vox_taken) begin
      vox_enable = 1'b0;
      vox_valid  = 1'b0;
    end

    if (vox_taken) begin
      vox_taken    = 1'b0;
      vox_valid    = 1'b0;
      since_accept = 0;
      if (voxel_queue.size() > 0)
        void'(voxel_queue.pop_front());
    end
    else if (since_accept < 1000000) begin
      since_accept++;
    end

    if (!vox_valid && vox_enable && voxel_queue.size() > 0) begin
      head = voxel_queue[0];
      if (since_accept >= int'(head.delay) && $urandom_range(99) >= vox_gap_percent) begin
        vox_valid = 1'b1;
        vox_coord = head.coord;
        vox_index = head.index;
      end
    end
  end

  // ==========================================================================
  // Ready drivers
  // ==========================================================================
  function automatic bit ready_step(int mode, inout int left, inout bit level);
    int pick;

    if (mode == READY_HIGH)
      return 1'b1;
    if (mode == READY_LOW)
      return 1'b0;
    if (left > 0) begin
      left--;
      return level;
    end
    pick = $urandom_range(99);
    if (pick < 22) begin
      level = 1'b0;
      left  = 0;
    end
    else if (pick < 23) begin
      level = 1'b0;
      left  = $urandom_range(300, 40);
    end
    else if (pick < 35) begin
      level = 1'b0;
      left  = $urandom_range(6, 1);
    end
    else begin
      level = 1'b1;
      left  = $urandom_range(10, 0);
    end
    return level;
  endfunction

  always @(negedge clk) begin
    pair_ready  = ready_step(pair_mode, pair_left, pair_level);
    coord_ready = ready_step(coord_mode, coord_left, coord_level);
  end

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================
  function automatic void push_voxel(int x, int y, int z, int delay = 0);
    voxel_t entry;

    entry.coord = {z[5:0], y[11:0], x[11:0]};
    entry.index = next_index;
    entry.delay = delay[7:0];
    next_index  = next_index + 17'd1;
    voxel_queue.push_back(entry);
  endfunction

  // Ground-plane patch in raster order
  function automatic void push_plane(int x0, int y0, int z0, int width, int depth);
    for (int j = 0; j < depth; j++)
      for (int i = 0; i < width; i++)
        push_voxel(x0 + i, y0 + j, z0);
  endfunction

  // Voxels three apart, so that every key is new
  function automatic void push_isolated(int x0, int y0, int z0, int count);
    for (int n = 0; n < count; n++)
      push_voxel(x0 + 3 * (n % 16), y0 + 3 * (n / 16), z0);
  endfunction

  // ==========================================================================
  // Hash of the specification, used only to aim keys
  // ==========================================================================
  localparam logic [3:0] SBOX [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                                       4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};

  logic [29:0] cluster_keys [LANES][$];

  // Bank in [2:0], home index in [12:3]
  function automatic logic [12:0] key_home(logic [29:0] key, logic [31:0] seed);
    logic [31:0] x;

    x = {2'b00, key} ^ seed;
    for (int r = 0; r < 2; r++) begin
      for (int n = 0; n < 8; n++)
        x[4*n +: 4] = SBOX[x[4*n +: 4]];
      x = x ^ {x[24:0], x[31:25]} ^ {x[12:0], x[31:13]};
    end
    return x[12:0];
  endfunction

  // Keys on four neighbouring home indices of each bank
  function automatic void find_clusters(logic [31:0] seed, int z, int per_bank);
    logic [9:0]  base [LANES];
    logic [12:0] home;
    logic [29:0] key;
    int          bank;
    int          found;

    if (key_home(30'h0000_0000, 32'h9E37_79B9) != {10'h08F, 3'd7} ||
        key_home(30'h3FFF_FFFF, 32'h9E37_79B9) != {10'h0C8, 3'd3} ||
        key_home(30'h0A0C_8064, 32'h9E37_79B9) != {10'h347, 3'd3} ||
        key_home(30'h0A0C_9065, 32'h9E37_79B9) != {10'h351, 3'd4} ||
        key_home(30'h0000_0000, 32'h0000_0000) != {10'h088, 3'd4})
      fail("testbench hash differs from the vectors of the specification");

    for (int b = 0; b < LANES; b++) begin
      cluster_keys[b].delete();
      base[b] = 10'($urandom_range(1019));
    end
    found = 0;
    for (int y = 1; y < 4095 && found < LANES * per_bank; y++) begin
      for (int x = 1; x < 4095 && found < LANES * per_bank; x++) begin
        key  = {z[5:0], y[11:0], x[11:0]};
        home = key_home(key, seed);
        bank = int'(home[2:0]);
        if (10'(home[12:3] - base[bank]) < 10'd4 && cluster_keys[bank].size() < per_bank) begin
          cluster_keys[bank].push_back(key);
          found++;
        end
      end
    end
  endfunction

  // Keys of one bank whose home SRAMs take turns 0, 1, 2, 3
  function automatic void find_bank_keys(logic [31:0] seed, int bank, int z, int count,
                                         ref logic [29:0] keys[$]);
    logic [12:0] home;
    logic [29:0] key;

    keys.delete();
    for (int y = 1; y < 4095 && keys.size() < count; y++) begin
      for (int x = 1; x < 4095 && keys.size() < count; x++) begin
        key  = {z[5:0], y[11:0], x[11:0]};
        home = key_home(key, seed);
        if (int'(home[2:0]) == bank && int'(home[4:3]) == keys.size() % 4)
          keys.push_back(key);
      end
    end
  endfunction

  // Voxels whose keys at (x, y), (x + 1, y), (x, y + 1) and (x + 1, y + 1) all
  // belong to one bank. Near keys share much of their hash, so some planes have
  // no such square for a bank, and each plane from z up is searched over 64 rows.
  function automatic void find_bank_squares(logic [31:0] seed, int bank, int z, int count,
                                            ref logic [29:0] voxels[$]);
    bit          used [logic [29:0]];
    logic [29:0] key;
    bit          fits;

    voxels.delete();
    for (int p = z; p < 64 && voxels.size() < count; p++) begin
      for (int y = 1; y < 65 && voxels.size() < count; y++) begin
        for (int x = 1; x < 4094 && voxels.size() < count; x++) begin
          fits = 1'b1;
          for (int d = 0; d < 4 && fits; d++) begin
            key = {p[5:0], 12'(y + d / 2), 12'(x + d % 2)};
            if (int'(key_home(key, seed) & 13'h7) != bank || used.exists(key))
              fits = 1'b0;
          end
          if (fits) begin
            for (int d = 0; d < 4; d++)
              used[{p[5:0], 12'(y + d / 2), 12'(x + d % 2)}] = 1'b1;
            voxels.push_back({p[5:0], y[11:0], x[11:0]});
          end
        end
      end
    end
  endfunction

  // One key of plane z for each wanted {home index, bank}, in the order asked
  function automatic void find_homes(logic [31:0] seed, int z, logic [12:0] wanted[$],
                                     ref logic [29:0] keys[$]);
    int          place [8192];
    logic [12:0] home;
    logic [29:0] key;
    int          left;

    foreach (place[h])
      place[h] = -1;
    keys.delete();
    foreach (wanted[n]) begin
      place[wanted[n]] = n;
      keys.push_back('0);
    end
    left = wanted.size();
    for (int y = 1; y < 4095 && left > 0; y++) begin
      for (int x = 1; x < 4095 && left > 0; x++) begin
        key  = {z[5:0], y[11:0], x[11:0]};
        home = key_home(key, seed);
        if (place[home] >= 0) begin
          keys[place[home]] = key;
          place[home]       = -1;
          left--;
        end
      end
    end
    if (left > 0)
      fail($sformatf("%0d wanted home indices have no key in plane %0d", left, z));
  endfunction

  // With only offset 13 in the mask, a voxel asks for its own key
  function automatic void push_key(logic [29:0] key);
    push_voxel(int'(key[11:0]), int'(key[23:12]), int'(key[29:24]));
  endfunction

  // One voxel per key, bank by bank, so that each bank sees its cluster back to back
  function automatic void push_clusters(int first, int count);
    logic [29:0] key;

    for (int b = 0; b < LANES; b++) begin
      for (int n = first; n < first + count && n < cluster_keys[b].size(); n++) begin
        key = cluster_keys[b][n];
        push_voxel(int'(key[11:0]), int'(key[23:12]), int'(key[29:24]));
      end
    end
  endfunction

  function automatic void watch_start();
    watch_from  = cycle + 1;
    watch_coord = -1;
    for (int l = 0; l < LANES; l++)
      watch_pair[l] = -1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(int timeout);
    int waited;

    waited = 0;
    while ((voxel_queue.size() != 0 || vox_valid) && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (voxel_queue.size() != 0 || vox_valid)
      fail($sformatf("input stalled: %0d voxels not accepted in %0d cycles", voxel_queue.size(), timeout));
  endtask

  function automatic bit drained();
    return voxel_queue.size() == 0 && !vox_valid && pending_key.num() == 0 && bound_keys == coord_keys;
  endfunction

  function automatic void report_outstanding();
    int shown;

    shown = 0;
    foreach (pending_key[tag]) begin
      if (shown < 4)
        note($sformatf("outstanding pair: index %0d offset %0d key %s accepted at cycle %0d",
                       tag[21:5], tag[4:0], key_text(pending_key[tag]), pending_cycle[tag]));
      shown++;
    end
    shown = 0;
    foreach (key_slot[key]) begin
      if (!key_coord.exists(key) && shown < 4) begin
        note($sformatf("key %s slot %0d has pairs but no coordinate", key_text(key), key_slot[key]));
        shown++;
      end
    end
  endfunction

  // Every expected pair and coordinate out, slots dense
  task automatic wait_drain(int timeout);
    int waited;

    waited = 0;
    while (!drained() && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (!drained()) begin
      report_outstanding();
      fail($sformatf("not drained after %0d cycles: %0d voxels queued, %0d pairs outstanding, %0d keys without coordinate",
                     timeout, voxel_queue.size(), pending_key.num(), bound_keys - coord_keys));
    end
    check_dense();
  endtask

  // No transfer for a while, used where refusals leave pairs outstanding
  task automatic wait_settle(int quiet, int timeout);
    int waited;

    waited = 0;
    while ((voxel_queue.size() != 0 || vox_valid || cycle - last_transfer < quiet) && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("outputs still moving after %0d cycles", timeout));
  endtask

  function automatic void check_dense();
    if (frame_coords != frame_max_slot + 1)
      fail($sformatf("slots not dense: %0d coordinates in this frame, highest slot %0d",
                     frame_coords, frame_max_slot));
  endfunction

  // Pairs left outstanding after a settle belong to refused keys only
  function automatic void missing_summary(output int missing_keys, output int missing_pairs);
    bit counted [logic [29:0]];
    logic [29:0] key;

    missing_keys  = 0;
    missing_pairs = 0;
    foreach (pending_key[tag]) begin
      key = pending_key[tag];
      missing_pairs++;
      if (key_slot.exists(key))
        fail($sformatf("pair index %0d offset %0d of accepted key %s never arrived",
                       tag[21:5], tag[4:0], key_text(key)));
      if (!counted.exists(key)) begin
        counted[key] = 1'b1;
        missing_keys++;
      end
    end
  endfunction

  function automatic void forgive_missing();
    pending_key.delete();
    pending_cycle.delete();
  endfunction

  // ==========================================================================
  // Core reset driver
  // ==========================================================================
  // The reset is asserted away from the clock edge, and the stream ports must
  // not move before the next edge.
  task automatic assert_core_reset();
    real    offset_ns;
    real    next_edge;
    logic [7:0] pair_before;
    logic   coord_before;
    logic   ready_before;

    @(posedge clk);
    offset_ns = (period_ns > 1.0) ? 0.8 : period_ns * 0.64;
    #(offset_ns);
    next_edge    = last_edge_time + period_ns;
    pair_before  = pair_valid;
    coord_before = coord_valid;
    ready_before = vox_ready;
    note($sformatf("core reset asserted with pair_valid %b coord_valid %b vox_ready %b",
                   pair_before, coord_before, ready_before));
    rst_n = 1'b0;
    #(0.01);
    if (pair_valid != pair_before || coord_valid != coord_before || vox_ready != ready_before)
      fail("stream outputs changed at the core reset assertion, before the next clock edge");
    while ($realtime < next_edge - 0.001) begin
      @(pair_valid or coord_valid or vox_ready or posedge clk);
      if ($realtime < next_edge - 0.001 &&
          (pair_valid != pair_before || coord_valid != coord_before || vox_ready != ready_before))
        fail("stream outputs changed between the core reset assertion and the next clock edge");
    end
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // The input opens within 400 clk cycles plus 8 ring cycles of the release
  task automatic wait_ready();
    int waited;
    int timeout;

    timeout = 400 + int'($ceil(8.0 * RING_PERIOD_NS / period_ns)) + 1;
    waited  = 0;
    while (!vox_ready && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (!vox_ready)
      fail($sformatf("vox_ready still low %0d cycles after reset release", timeout));
  endtask
