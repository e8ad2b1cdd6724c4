// ============================================================================
// kmap_tb_ring.svh  Register ring master, model and checker
// ============================================================================

  // ==========================================================================
  // Ring model state
  // ==========================================================================
  setting_t    ring_staging       = SETTING_RESET;
  setting_t    ring_shadow        = SETTING_RESET;
  setting_t    ring_applied       = SETTING_RESET;
  bit          ring_shadow_frame  = 1'b0;
  bit          ring_busy          = 1'b0;
  bit          snapshot_busy      = 1'b0;
  bit          snapshot_zero      = 1'b1;
  longint      snapshot_cycle     = -1;
  bit          ring_checking      = 1'b0;
  int          ring_quiet         = 0;
  real         last_ring_edge     = 0.0;
  real         ring_free_time     = -1.0;

  // Expected output for the packet taken at the last ring edge
  bit          expect_valid       = 1'b0;
  bit          expect_write       = 1'b0;
  logic [11:0] expect_addr        = '0;
  logic [31:0] expect_data        = '0;
  logic [31:0] expect_care        = '0;
  bit          expect_optional    = 1'b0;
  bit          expect_lost        = 1'b0;

  // Packets sent on purpose inside the quiet window after a ring reset
  bit          quiet_probe        = 1'b0;
  int          quiet_dropped      = 0;
  int          quiet_served       = 0;

  // Counter snapshot as last read
  longint      snap_voxels        = 0;
  longint      snap_pairs         = 0;
  longint      snap_coords        = 0;
  longint      snap_refused_load  = 0;
  longint      snap_refused_slots = 0;
  longint      snap_slot_count    = 0;
  longint      snap_sticky        = 0;
  longint      refused_load_base  = 0;
  longint      refused_slots_base = 0;

  function automatic void ring_model_start();
    ring_model_reset();
    expect_valid = 1'b0;
  endfunction

  function automatic void ring_model_reset();
    ring_staging      = SETTING_RESET;
    ring_shadow       = SETTING_RESET;
    ring_applied      = SETTING_RESET;
    ring_shadow_frame = 1'b0;
    ring_busy         = 1'b0;
    snapshot_busy     = 1'b0;
    snapshot_zero     = 1'b1;
  endfunction

  function automatic bit in_window(logic [11:0] address);
    return address[11:6] == 6'b000100;
  endfunction

  // ==========================================================================
  // Register read model
  // ==========================================================================
  function automatic void register_value(logic [11:0] address, output logic [31:0] value, output logic [31:0] care);
    value = '0;
    care  = '1;
    case (address)
      ADDR_ID:      value = ID_VALUE;
      ADDR_STATUS: begin
        if (ring_busy)
          care[0] = 1'b0;
        if (snapshot_busy)
          care[1] = 1'b0;
      end
      ADDR_EPOCH:   value[3:0]  = ring_staging.epoch;
      ADDR_MASK:    value[26:0] = ring_staging.mask;
      ADDR_SEED:    value       = ring_staging.seed;
      ADDR_LIMIT:   value[9:0]  = ring_staging.limit;
      ADDR_APPLIED + 12'd0: begin
        value[3:0] = ring_applied.epoch;
        if (ring_busy)
          care[3:0] = '0;
      end
      ADDR_APPLIED + 12'd1: begin
        value[26:0] = ring_applied.mask;
        if (ring_busy)
          care[26:0] = '0;
      end
      ADDR_APPLIED + 12'd2: begin
        value = ring_applied.seed;
        if (ring_busy)
          care = '0;
      end
      ADDR_APPLIED + 12'd3: begin
        value[9:0] = ring_applied.limit;
        if (ring_busy)
          care[9:0] = '0;
      end
      ADDR_VOXELS, ADDR_PAIRS, ADDR_COORDS, ADDR_REF_LOAD, ADDR_REF_SLOTS: begin
        if (!snapshot_zero)
          care = '0;
      end
      ADDR_SLOT_COUNT: begin
        if (!snapshot_zero)
          care[16:0] = '0;
      end
      ADDR_STICKY: begin
        if (!snapshot_zero)
          care[1:0] = '0;
      end
      default: ;
    endcase
  endfunction

  function automatic void register_write(logic [11:0] address, logic [31:0] data);
    case (address)
      ADDR_CONTROL: begin
        if (data[0] && !ring_busy) begin
          ring_shadow       = ring_staging;
          ring_shadow_frame = data[1];
          ring_busy         = 1'b1;
        end
        if (data[2] && !snapshot_busy) begin
          snapshot_busy  = 1'b1;
          snapshot_zero  = 1'b0;
          snapshot_cycle = cycle;
        end
      end
      ADDR_EPOCH: ring_staging.epoch = data[3:0];
      ADDR_MASK:  ring_staging.mask  = data[26:0];
      ADDR_SEED:  ring_staging.seed  = data;
      ADDR_LIMIT: ring_staging.limit = data[9:0];
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Ring monitor
  // ==========================================================================
  function automatic void ring_compare();
    if (expect_lost) begin
      if (ring_out_valid)
        fail($sformatf("packet sampled in the first three ring cycles after release was handled (addr %h)",
                       ring_out_addr));
      else
        quiet_dropped++;
      return;
    end
    if (expect_optional) begin
      if (!ring_out_valid) begin
        quiet_dropped++;
        return;
      end
      quiet_served++;
    end
    if (!expect_valid) begin
      if (ring_out_valid)
        fail($sformatf("ring_out_valid with nothing to forward (addr %h)", ring_out_addr));
      return;
    end
    if (!ring_out_valid) begin
      fail($sformatf("ring packet to %h lost", expect_addr));
      return;
    end
    if (ring_out_write != expect_write || ring_out_addr != expect_addr)
      fail($sformatf("ring packet changed: write %b addr %h, expected write %b addr %h",
                     ring_out_write, ring_out_addr, expect_write, expect_addr));
    else if (((ring_out_data ^ expect_data) & expect_care) != '0)
      fail($sformatf("ring data at %h is %h, expected %h (bits %h)",
                     expect_addr, ring_out_data, expect_data, expect_care));
  endfunction

  function automatic void ring_capture();
    logic [31:0] value;
    logic [31:0] care;

    expect_valid    = 1'b0;
    expect_optional = 1'b0;
    expect_lost     = 1'b0;
    if (!ring_rst_n) begin
      ring_quiet = 4;
      ring_model_reset();
      return;
    end
    // Packets at R1 to R3 are lost, one at R4 is lost or handled whole
    if (ring_quiet > 0) begin
      ring_quiet--;
      if (!ring_in_valid || !ring_checking)
        return;
      if (!quiet_probe) begin
        fail("testbench sent a ring packet inside the quiet window");
        return;
      end
      if (ring_quiet > 0) begin
        expect_lost = 1'b1;
        return;
      end
      if (in_window(ring_in_addr) && ring_in_write) begin
        fail("testbench sent a write at R4");
        return;
      end
      expect_optional = 1'b1;
    end
    if (!ring_in_valid)
      return;

    if (!in_window(ring_in_addr)) begin
      expect_valid = 1'b1;
      expect_write = ring_in_write;
      expect_addr  = ring_in_addr;
      expect_data  = ring_in_data;
      expect_care  = '1;
    end
    else if (ring_in_write) begin
      register_write(ring_in_addr, ring_in_data);
    end
    else begin
      register_value(ring_in_addr, value, care);
      expect_valid = 1'b1;
      expect_write = 1'b0;
      expect_addr  = ring_in_addr;
      expect_data  = value;
      expect_care  = care;
    end
  endfunction

  always @(posedge ring_clk) begin
    last_ring_edge = $realtime;
    if (ring_checking && !concluded)
      ring_compare();
    ring_capture();
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================
  // Fields of an idle ring carry noise, which the node must ignore
  task automatic ring_idle();
    ring_in_valid = 1'b0;
    ring_in_write = $urandom_range(1);
    ring_in_addr  = 12'h100 + 12'($urandom_range(63));
    ring_in_data  = $urandom;
  endtask

  // Packets go back to back when the previous one ended at this negedge
  task automatic ring_packet(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] answer);
    if ($realtime != ring_free_time)
      @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr  = address;
    ring_in_data  = data;
    @(negedge ring_clk);
    answer = ring_out_data;
    ring_idle();
    ring_free_time = $realtime;
  endtask

  task automatic ring_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] answer;

    ring_packet(1'b1, address, data, answer);
  endtask

  task automatic ring_read(logic [11:0] address, output logic [31:0] data);
    ring_packet(1'b0, address, '0, data);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================
  task automatic stage_setting(setting_t next);
    ring_write(ADDR_EPOCH, {28'd0, next.epoch});
    ring_write(ADDR_MASK,  {5'd0, next.mask});
    ring_write(ADDR_SEED,  next.seed);
    ring_write(ADDR_LIMIT, {22'd0, next.limit});
  endtask

  task automatic request_apply(bit frame_start);
    ready_low_longest = 0;
    ring_write(ADDR_CONTROL, {30'd0, frame_start, 1'b1});
  endtask

  task automatic wait_not_busy(int limit_packets);
    logic [31:0] status;
    int          reads;

    reads = 0;
    status = 32'd1;
    while (status[0] && reads < limit_packets) begin
      ring_read(ADDR_STATUS, status);
      reads++;
    end
    if (status[0]) begin
      fail($sformatf("apply still busy after %0d status reads", limit_packets));
      return;
    end
    if (ring_busy) begin
      ring_applied = ring_shadow;
      ring_busy    = 1'b0;
    end
  endtask

  // The apply is taken at a drained point, so nothing may be outstanding
  function automatic void commit_apply(bit frame_start);
    if (pending_key.num() != 0 || bound_keys != coord_keys) begin
      report_outstanding();
      fail($sformatf("configuration taken with %0d pairs outstanding and %0d keys without coordinate",
                     pending_key.num(), bound_keys - coord_keys));
      forgive_missing();
    end
    check_dense();
    new_period();
    if (frame_start)
      new_frame();
    core_setting = ring_applied;

    // An epoch used since the last sweep is swept first, with the input closed
    if (used_epochs[core_setting.epoch]) begin
      sweep_pending = 1'b1;
      used_epochs   = 16'd1 << core_setting.epoch;
    end
    else begin
      used_epochs[core_setting.epoch] = 1'b1;
    end
  endfunction

  task automatic read_applied();
    logic [31:0] value;

    for (int i = 0; i < 4; i++)
      ring_read(ADDR_APPLIED + 12'(i), value);
  endtask

  // Stops the voxel input, applies, checks the applied copy
  task automatic apply_setting(setting_t next, bit frame_start);
    bit enabled;

    enabled    = vox_enable;
    vox_enable = 1'b0;
    while (vox_valid)
      @(negedge clk);
    stage_setting(next);
    request_apply(frame_start);
    wait_not_busy(400);
    commit_apply(frame_start);
    read_applied();
    vox_enable = enabled;
  endtask

  // ==========================================================================
  // Counter snapshot
  // ==========================================================================
  task automatic take_snapshot();
    ring_write(ADDR_CONTROL, 32'd4);
    read_snapshot();
  endtask

  // Waits for STATUS bit 1 to fall, then reads the whole set
  task automatic read_snapshot();
    logic [31:0] value;
    int          reads;

    value = 32'd2;
    reads = 0;
    while (value[1] && reads < 100) begin
      ring_read(ADDR_STATUS, value);
      reads++;
    end
    if (value[1])
      fail("counter snapshot still busy after 100 status reads");
    snapshot_busy = 1'b0;
    ring_read(ADDR_VOXELS, value);
    snap_voxels = value;
    ring_read(ADDR_PAIRS, value);
    snap_pairs = value;
    ring_read(ADDR_COORDS, value);
    snap_coords = value;
    ring_read(ADDR_REF_LOAD, value);
    snap_refused_load = value;
    ring_read(ADDR_REF_SLOTS, value);
    snap_refused_slots = value;
    ring_read(ADDR_SLOT_COUNT, value);
    snap_slot_count = value;
    ring_read(ADDR_STICKY, value);
    snap_sticky = value;
  endtask

  // Counters against the scoreboard, taken at a drained point
  task automatic check_counters(bit refusals_allowed);
    take_snapshot();
    if (snap_voxels != (voxel_count & 64'hFFFF_FFFF))
      fail($sformatf("VOXELS reads %0d, %0d accepted since core reset", snap_voxels, voxel_count));
    if (snap_pairs != (pair_count & 64'hFFFF_FFFF))
      fail($sformatf("PAIRS reads %0d, %0d sent since core reset", snap_pairs, pair_count));
    if (snap_coords != (coord_count & 64'hFFFF_FFFF))
      fail($sformatf("COORDS reads %0d, %0d sent since core reset", snap_coords, coord_count));
    if (snap_slot_count != (frame_coords % SLOT_SPACE))
      fail($sformatf("SLOT_COUNT reads %0d, %0d slots given in this frame", snap_slot_count, frame_coords));
    if (!refusals_allowed) begin
      if (snap_refused_load != 0 || snap_refused_slots != 0 || snap_sticky != 0)
        fail($sformatf("refusals without cause: REFUSED_LOAD %0d REFUSED_SLOTS %0d STICKY %0d",
                       snap_refused_load, snap_refused_slots, snap_sticky));
    end
  endtask

  // ==========================================================================
  // Ring reset driver
  // ==========================================================================
  // A foreign packet is on the output when the reset is asserted mid-cycle,
  // and the same packet is still offered at the next edge, inside the reset.
  task automatic assert_ring_reset();
    real  next_edge;
    logic valid_before;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_addr  = 12'h0A5;
    ring_in_data  = $urandom;
    @(posedge ring_clk);
    #(7.0);
    next_edge    = last_ring_edge + RING_PERIOD_NS;
    valid_before = ring_out_valid;
    ring_rst_n   = 1'b0;
    #(0.01);
    if (ring_out_valid != valid_before)
      fail("ring_out_valid changed at the ring reset assertion, before the next ring edge");
    while ($realtime < next_edge - 0.001) begin
      @(ring_out_valid or posedge ring_clk);
      if ($realtime < next_edge - 0.001 && ring_out_valid != valid_before)
        fail("ring_out_valid changed between the ring reset assertion and the next ring edge");
    end
    @(negedge ring_clk);
    ring_idle();
  endtask

  // Release, then keep the quiet window of 4 ring cycles
  task automatic release_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask
