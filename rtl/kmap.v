// ============================================================================
// kmap.v  Kernel-map builder top level
// ============================================================================

module kmap (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,

    input  wire         vox_valid,
    output wire         vox_ready,
    input  wire [29:0]  vox_coord,
    input  wire [16:0]  vox_index,

    output wire [7:0]   pair_valid,
    input  wire         pair_ready,
    output wire [135:0] pair_in_index,
    output wire [135:0] pair_out_slot,
    output wire [39:0]  pair_offset,

    output wire         coord_valid,
    input  wire         coord_ready,
    output wire [29:0]  coord_key,
    output wire [16:0]  coord_slot,

    input  wire         ring_in_valid,
    input  wire         ring_in_write,
    input  wire [11:0]  ring_in_addr,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire         ring_out_write,
    output wire [11:0]  ring_out_addr,
    output wire [31:0]  ring_out_data,

    input  wire         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [43:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [43:0]  scan_out
);

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_port_n;
    wire ring_sync_n;
    wire ring_port_n;

    // verilator lint_off PINCONNECTEMPTY
    kmap_reset_sync u_core_reset (
        .clk        (clk),
        .reset_in_n (rst_n),
        .sync_n     (),
        .reset_n    (core_port_n)
    );
    // verilator lint_on PINCONNECTEMPTY

    kmap_reset_sync u_ring_reset (
        .clk        (ring_clk),
        .reset_in_n (ring_rst_n),
        .sync_n     (ring_sync_n),
        .reset_n    (ring_port_n)
    );

    // Core reset distribution, the same two stages to every bank and to the
    // top's own logic, so that all of them leave reset on one edge
    reg       reset_spine_n;
    reg [7:0] bank_reset_n;
    reg       logic_reset_n;

    always @(posedge clk) begin
        reset_spine_n <= core_port_n;
        bank_reset_n  <= {8{reset_spine_n}};
        logic_reset_n <= reset_spine_n;
    end

    // ========================================================================
    // Core datapath
    // ========================================================================

    wire         allow;
    wire [3:0]   cfg_epoch;
    wire [26:0]  cfg_mask;
    wire [31:0]  cfg_seed;
    wire [9:0]   cfg_load_limit;
    wire         cfg_sweep;
    wire         frame_clear;

    wire         head_valid;
    wire [29:0]  head_coord;
    wire [16:0]  head_index;
    wire         head_pop;
    wire         voxel_accepted;
    wire         voxel_idle;

    kmap_voxel_in u_voxel_in (
        .clk         (clk),
        .rst_n       (logic_reset_n),
        .scan_en     (scan_en),
        .port_enable (core_port_n),
        .allow       (allow),
        .vox_valid   (vox_valid),
        .vox_ready   (vox_ready),
        .vox_coord   (vox_coord),
        .vox_index   (vox_index),
        .head_valid  (head_valid),
        .head_coord  (head_coord),
        .head_index  (head_index),
        .head_pop    (head_pop),
        .accepted    (voxel_accepted),
        .idle        (voxel_idle)
    );

    // Expansion
    wire         lane_room;
    wire         tag_room;
    wire [2:0]   free_tag;
    wire [7:0]   key_valid;
    wire [239:0] key;
    wire [2:0]   key_tag;
    wire [39:0]  key_offset;
    wire         expand_idle;

    kmap_expand u_expand (
        .clk        (clk),
        .rst_n      (logic_reset_n),
        .head_valid (head_valid),
        .head_coord (head_coord),
        .head_pop   (head_pop),
        .cfg_mask   (cfg_mask),
        .lane_room  (lane_room),
        .tag_room   (tag_room),
        .free_tag   (free_tag),
        .key_valid  (key_valid),
        .key        (key),
        .key_tag    (key_tag),
        .key_offset (key_offset),
        .idle       (expand_idle)
    );

    // Voxel table
    wire [7:0]   lane_head_valid;
    wire [23:0]  lane_head_tag;
    wire [23:0]  read_tag;
    wire [239:0] read_coord;
    wire [135:0] read_index;

    kmap_voxel_table u_voxel_table (
        .clk         (clk),
        .rst_n       (logic_reset_n),
        .scan_en     (scan_en),
        .write       (head_pop),
        .write_coord (head_coord),
        .write_index (head_index),
        .write_tag   (free_tag),
        .room        (tag_room),
        .expand_busy (~expand_idle),
        .expand_tag  (key_tag),
        .head_valid  (lane_head_valid),
        .head_tag    (lane_head_tag),
        .read_tag    (read_tag),
        .read_coord  (read_coord),
        .read_index  (read_index)
    );

    // Hash, one mixer per lane
    wire [23:0] key_bank;
    wire [79:0] key_home;

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_hash
            kmap_hash u_hash (
                .key   (key[30*l +: 30]),
                .seed  (cfg_seed),
                .bank  (key_bank[3*l +: 3]),
                .index (key_home[10*l +: 10])
            );
        end
    endgenerate

    // Crossbar
    wire [7:0]   req_valid;
    wire [239:0] req_key;
    wire [79:0]  req_index;
    wire [135:0] req_in_index;
    wire [39:0]  req_offset;
    wire [7:0]   req_credit;
    wire         xbar_idle;

    kmap_xbar u_xbar (
        .clk          (clk),
        .rst_n        (logic_reset_n),
        .scan_en      (scan_en),
        .in_valid     (key_valid),
        .in_index     (key_home),
        .in_bank      (key_bank),
        .in_tag       (key_tag),
        .in_offset    (key_offset),
        .in_room      (lane_room),
        .head_valid   (lane_head_valid),
        .head_tag     (lane_head_tag),
        .read_tag     (read_tag),
        .read_coord   (read_coord),
        .read_index   (read_index),
        .req_valid    (req_valid),
        .req_key      (req_key),
        .req_index    (req_index),
        .req_in_index (req_in_index),
        .req_offset   (req_offset),
        .req_credit   (req_credit),
        .idle         (xbar_idle)
    );

    // Slot allocation
    wire [7:0]   res_valid;
    wire [7:0]   res_new;
    wire [239:0] res_key;
    wire [135:0] res_in_index;
    wire [39:0]  res_offset;
    wire [135:0] res_slot;
    wire [7:0]   slot_valid;
    wire [135:0] slot_value;
    wire         slot_exhausted;
    wire [16:0]  slot_count;
    wire [7:0]   coord_push;
    wire [239:0] new_key;
    wire [135:0] new_slot;
    wire         allocator_idle;

    // Only first-insert flags and new keys reach the centre
    kmap_slot_alloc u_slot_alloc (
        .clk            (clk),
        .rst_n          (logic_reset_n),
        .clear          (frame_clear),
        .res_valid      (res_valid),
        .res_new        (res_new),
        .res_key        (res_key),
        .coord_push     (coord_push),
        .coord_key      (new_key),
        .coord_slot     (new_slot),
        .slot_valid     (slot_valid),
        .slot_value     (slot_value),
        .slot_exhausted (slot_exhausted),
        .slot_count     (slot_count),
        .idle           (allocator_idle)
    );

    // Pair stream, each lane fed by its own column
    wire [7:0] res_credit;
    wire [7:0] pair_sent;
    wire       pair_idle;

    kmap_pair_out u_pair_out (
        .clk           (clk),
        .rst_n         (logic_reset_n),
        .scan_en       (scan_en),
        .port_enable   (core_port_n),
        .res_valid     (res_valid),
        .res_new       (res_new),
        .res_in_index  (res_in_index),
        .res_offset    (res_offset),
        .res_slot      (res_slot),
        .res_credit    (res_credit),
        .slot_valid    (slot_valid),
        .slot_value    (slot_value),
        .pair_valid    (pair_valid),
        .pair_ready    (pair_ready),
        .pair_in_index (pair_in_index),
        .pair_out_slot (pair_out_slot),
        .pair_offset   (pair_offset),
        .sent          (pair_sent),
        .idle          (pair_idle)
    );

    // Coordinate stream
    wire [7:0] slot_credit;
    wire       coord_sent;
    wire       coord_idle;

    kmap_coord_out u_coord_out (
        .clk         (clk),
        .rst_n       (logic_reset_n),
        .scan_en     (scan_en),
        .port_enable (core_port_n),
        .in_valid    (coord_push),
        .in_key      (new_key),
        .in_slot     (new_slot),
        .slot_credit (slot_credit),
        .coord_valid (coord_valid),
        .coord_ready (coord_ready),
        .coord_key   (coord_key),
        .coord_slot  (coord_slot),
        .sent        (coord_sent),
        .idle        (coord_idle)
    );

    // ========================================================================
    // Control and configuration
    // ========================================================================

    wire [7:0]  sts_idle;
    wire [7:0]  sts_sweeping;
    wire [7:0]  sts_refused_load;
    wire [7:0]  sts_refused_slots;
    wire        pipeline_idle;

    wire        core_apply_request;
    wire        core_apply_ack;
    wire        core_reload_request;
    wire        core_reload_ack;
    wire [3:0]  shadow_epoch;
    wire [26:0] shadow_mask;
    wire [31:0] shadow_seed;
    wire [9:0]  shadow_load_limit;
    wire        shadow_frame_start;
    wire [3:0]  applied_epoch;
    wire [26:0] applied_mask;
    wire [31:0] applied_seed;
    wire [9:0]  applied_load_limit;

    assign pipeline_idle = voxel_idle & expand_idle & xbar_idle & allocator_idle &
                           pair_idle & coord_idle & ~(|res_valid);

    kmap_ctrl u_ctrl (
        .clk                (clk),
        .rst_n              (logic_reset_n),
        .bank_idle          (sts_idle),
        .bank_sweeping      (sts_sweeping),
        .pipeline_idle      (pipeline_idle),
        .apply_request      (core_apply_request),
        .shadow_epoch       (shadow_epoch),
        .shadow_mask        (shadow_mask),
        .shadow_seed        (shadow_seed),
        .shadow_load_limit  (shadow_load_limit),
        .shadow_frame_start (shadow_frame_start),
        .apply_ack          (core_apply_ack),
        .reload_request     (core_reload_request),
        .reload_ack         (core_reload_ack),
        .applied_epoch      (applied_epoch),
        .applied_mask       (applied_mask),
        .applied_seed       (applied_seed),
        .applied_load_limit (applied_load_limit),
        .cfg_epoch          (cfg_epoch),
        .cfg_mask           (cfg_mask),
        .cfg_seed           (cfg_seed),
        .cfg_load_limit     (cfg_load_limit),
        .cfg_sweep          (cfg_sweep),
        .frame_clear        (frame_clear),
        .allow              (allow)
    );

    // Event counters
    wire         core_snapshot_request;
    wire         core_snapshot_ack;
    wire [178:0] core_hold;

    kmap_counters u_counters (
        .clk                  (clk),
        .rst_n                (logic_reset_n),
        .scan_en              (scan_en),
        .voxel_event          (voxel_accepted),
        .pair_events          (pair_sent),
        .coord_event          (coord_sent),
        .refused_load_events  (sts_refused_load),
        .refused_slots_events (sts_refused_slots),
        .exhausted            (slot_exhausted),
        .sticky_clear         (frame_clear),
        .slot_count           (slot_count),
        .snapshot_request     (core_snapshot_request),
        .snapshot_ack         (core_snapshot_ack),
        .hold                 (core_hold)
    );

    // ========================================================================
    // Register ring
    // ========================================================================

    wire         write_valid;
    wire [5:0]   write_address;
    wire [31:0]  write_data;
    wire [5:0]   read_address;
    wire [31:0]  read_data;
    wire [3:0]   staging_epoch;
    wire [26:0]  staging_mask;
    wire [31:0]  staging_seed;
    wire [9:0]   staging_load_limit;
    wire         apply_command;
    wire         frame_start_command;
    wire         snapshot_command;
    wire         apply_busy;
    wire         snapshot_busy;
    wire [178:0] snapshot;

    kmap_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_port_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_write  (ring_in_write),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_write (ring_out_write),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data),
        .write_valid    (write_valid),
        .write_address  (write_address),
        .write_data     (write_data),
        .read_address   (read_address),
        .read_data      (read_data)
    );

    kmap_regs u_regs (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_port_n),
        .write_valid         (write_valid),
        .write_address       (write_address),
        .write_data          (write_data),
        .read_address        (read_address),
        .read_data           (read_data),
        .staging_epoch       (staging_epoch),
        .staging_mask        (staging_mask),
        .staging_seed        (staging_seed),
        .staging_load_limit  (staging_load_limit),
        .apply_command       (apply_command),
        .frame_start_command (frame_start_command),
        .snapshot_command    (snapshot_command),
        .apply_busy          (apply_busy),
        .snapshot_busy       (snapshot_busy),
        .applied_epoch       (applied_epoch),
        .applied_mask        (applied_mask),
        .applied_seed        (applied_seed),
        .applied_load_limit  (applied_load_limit),
        .snapshot            (snapshot)
    );

    kmap_cdc u_cdc (
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_port_n),
        .ring_sync_n           (ring_sync_n),
        .apply_command         (apply_command),
        .frame_start_command   (frame_start_command),
        .snapshot_command      (snapshot_command),
        .staging_epoch         (staging_epoch),
        .staging_mask          (staging_mask),
        .staging_seed          (staging_seed),
        .staging_load_limit    (staging_load_limit),
        .apply_busy            (apply_busy),
        .snapshot_busy         (snapshot_busy),
        .applied_epoch         (applied_epoch),
        .applied_mask          (applied_mask),
        .applied_seed          (applied_seed),
        .applied_load_limit    (applied_load_limit),
        .snapshot              (snapshot),
        .clk                   (clk),
        .rst_n                 (logic_reset_n),
        .core_apply_request    (core_apply_request),
        .shadow_epoch          (shadow_epoch),
        .shadow_mask           (shadow_mask),
        .shadow_seed           (shadow_seed),
        .shadow_load_limit     (shadow_load_limit),
        .shadow_frame_start    (shadow_frame_start),
        .core_apply_ack        (core_apply_ack),
        .core_reload_request   (core_reload_request),
        .core_reload_ack       (core_reload_ack),
        .core_snapshot_request (core_snapshot_request),
        .core_snapshot_ack     (core_snapshot_ack),
        .core_hold             (core_hold)
    );

    // ========================================================================
    // Hash banks
    // ========================================================================

    kmap_bank u_bank0 (
        .clk               (clk),
        .rst_n             (bank_reset_n[0]),
        .req_valid         (req_valid[0]),
        .req_key           (req_key[29:0]),
        .req_index         (req_index[9:0]),
        .req_in_index      (req_in_index[16:0]),
        .req_offset        (req_offset[4:0]),
        .req_credit        (req_credit[0]),
        .res_valid         (res_valid[0]),
        .res_new           (res_new[0]),
        .res_key           (res_key[29:0]),
        .res_in_index      (res_in_index[16:0]),
        .res_offset        (res_offset[4:0]),
        .res_slot          (res_slot[16:0]),
        .res_credit        (res_credit[0]),
        .slot_valid        (slot_valid[0]),
        .slot_value        (slot_value[16:0]),
        .slot_credit       (slot_credit[0]),
        .slot_exhausted    (slot_exhausted),
        .cfg_epoch         (cfg_epoch),
        .cfg_load_limit    (cfg_load_limit),
        .cfg_sweep         (cfg_sweep),
        .sts_idle          (sts_idle[0]),
        .sts_sweeping      (sts_sweeping[0]),
        .sts_refused_load  (sts_refused_load[0]),
        .sts_refused_slots (sts_refused_slots[0]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0])
    );

    kmap_bank u_bank1 (
        .clk               (clk),
        .rst_n             (bank_reset_n[1]),
        .req_valid         (req_valid[1]),
        .req_key           (req_key[59:30]),
        .req_index         (req_index[19:10]),
        .req_in_index      (req_in_index[33:17]),
        .req_offset        (req_offset[9:5]),
        .req_credit        (req_credit[1]),
        .res_valid         (res_valid[1]),
        .res_new           (res_new[1]),
        .res_key           (res_key[59:30]),
        .res_in_index      (res_in_index[33:17]),
        .res_offset        (res_offset[9:5]),
        .res_slot          (res_slot[33:17]),
        .res_credit        (res_credit[1]),
        .slot_valid        (slot_valid[1]),
        .slot_value        (slot_value[33:17]),
        .slot_credit       (slot_credit[1]),
        .slot_exhausted    (slot_exhausted),
        .cfg_epoch         (cfg_epoch),
        .cfg_load_limit    (cfg_load_limit),
        .cfg_sweep         (cfg_sweep),
        .sts_idle          (sts_idle[1]),
        .sts_sweeping      (sts_sweeping[1]),
        .sts_refused_load  (sts_refused_load[1]),
        .sts_refused_slots (sts_refused_slots[1]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4])
    );

    kmap_bank u_bank2 (
        .clk               (clk),
        .rst_n             (bank_reset_n[2]),
        .req_valid         (req_valid[2]),
        .req_key           (req_key[89:60]),
        .req_index         (req_index[29:20]),
        .req_in_index      (req_in_index[50:34]),
        .req_offset        (req_offset[14:10]),
        .req_credit        (req_credit[2]),
        .res_valid         (res_valid[2]),
        .res_new           (res_new[2]),
        .res_key           (res_key[89:60]),
        .res_in_index      (res_in_index[50:34]),
        .res_offset        (res_offset[14:10]),
        .res_slot          (res_slot[50:34]),
        .res_credit        (res_credit[2]),
        .slot_valid        (slot_valid[2]),
        .slot_value        (slot_value[50:34]),
        .slot_credit       (slot_credit[2]),
        .slot_exhausted    (slot_exhausted),
        .cfg_epoch         (cfg_epoch),
        .cfg_load_limit    (cfg_load_limit),
        .cfg_sweep         (cfg_sweep),
        .sts_idle          (sts_idle[2]),
        .sts_sweeping      (sts_sweeping[2]),
        .sts_refused_load  (sts_refused_load[2]),
        .sts_refused_slots (sts_refused_slots[2]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8])
    );

    kmap_bank u_bank3 (
        .clk               (clk),
        .rst_n             (bank_reset_n[3]),
        .req_valid         (req_valid[3]),
        .req_key           (req_key[119:90]),
        .req_index         (req_index[39:30]),
        .req_in_index      (req_in_index[67:51]),
        .req_offset        (req_offset[19:15]),
        .req_credit        (req_credit[3]),
        .res_valid         (res_valid[3]),
        .res_new           (res_new[3]),
        .res_key           (res_key[119:90]),
        .res_in_index      (res_in_index[67:51]),
        .res_offset        (res_offset[19:15]),
        .res_slot          (res_slot[67:51]),
        .res_credit        (res_credit[3]),
        .slot_valid        (slot_valid[3]),
        .slot_value        (slot_value[67:51]),
        .slot_credit       (slot_credit[3]),
        .slot_exhausted    (slot_exhausted),
        .cfg_epoch         (cfg_epoch),
        .cfg_load_limit    (cfg_load_limit),
        .cfg_sweep         (cfg_sweep),
        .sts_idle          (sts_idle[3]),
        .sts_sweeping      (sts_sweeping[3]),
        .sts_refused_load  (sts_refused_load[3]),
        .sts_refused_slots (sts_refused_slots[3]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12])
    );

    kmap_bank u_bank4 (
        .clk               (clk),
        .rst_n             (bank_reset_n[4]),
        .req_valid         (req_valid[4]),
        .req_key           (req_key[149:120]),
        .req_index         (req_index[49:40]),
        .req_in_index      (req_in_index[84:68]),
        .req_offset        (req_offset[24:20]),
        .req_credit        (req_credit[4]),
        .res_valid         (res_valid[4]),
        .res_new           (res_new[4]),
        .res_key           (res_key[149:120]),
        .res_in_index      (res_in_index[84:68]),
        .res_offset        (res_offset[24:20]),
        .res_slot          (res_slot[84:68]),
        .res_credit        (res_credit[4]),
        .slot_valid        (slot_valid[4]),
        .slot_value        (slot_value[84:68]),
        .slot_credit       (slot_credit[4]),
        .slot_exhausted    (slot_exhausted),
        .cfg_epoch         (cfg_epoch),
        .cfg_load_limit    (cfg_load_limit),
        .cfg_sweep         (cfg_sweep),
        .sts_idle          (sts_idle[4]),
        .sts_sweeping      (sts_sweeping[4]),
        .sts_refused_load  (sts_refused_load[4]),
        .sts_refused_slots (sts_refused_slots[4]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[19:16]),
        .scan_out          (scan_out[19:16])
    );

    kmap_bank u_bank5 (
        .clk               (clk),
        .rst_n             (bank_reset_n[5]),
        .req_valid         (req_valid[5]),
        .req_key           (req_key[179:150]),
        .req_index         (req_index[59:50]),
        .req_in_index      (req_in_index[101:85]),
        .req_offset        (req_offset[29:25]),
        .req_credit        (req_credit[5]),
        .res_valid         (res_valid[5]),
        .res_new           (res_new[5]),
        .res_key           (res_key[179:150]),
        .res_in_index      (res_in_index[101:85]),
        .res_offset        (res_offset[29:25]),
        .res_slot          (res_slot[101:85]),
        .res_credit        (res_credit[5]),
        .slot_valid        (slot_valid[5]),
        .slot_value        (slot_value[101:85]),
        .slot_credit       (slot_credit[5]),
        .slot_exhausted    (slot_exhausted),
        .cfg_epoch         (cfg_epoch),
        .cfg_load_limit    (cfg_load_limit),
        .cfg_sweep         (cfg_sweep),
        .sts_idle          (sts_idle[5]),
        .sts_sweeping      (sts_sweeping[5]),
        .sts_refused_load  (sts_refused_load[5]),
        .sts_refused_slots (sts_refused_slots[5]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[23:20]),
        .scan_out          (scan_out[23:20])
    );

    kmap_bank u_bank6 (
        .clk               (clk),
        .rst_n             (bank_reset_n[6]),
        .req_valid         (req_valid[6]),
        .req_key           (req_key[209:180]),
        .req_index         (req_index[69:60]),
        .req_in_index      (req_in_index[118:102]),
        .req_offset        (req_offset[34:30]),
        .req_credit        (req_credit[6]),
        .res_valid         (res_valid[6]),
        .res_new           (res_new[6]),
        .res_key           (res_key[209:180]),
        .res_in_index      (res_in_index[118:102]),
        .res_offset        (res_offset[34:30]),
        .res_slot          (res_slot[118:102]),
        .res_credit        (res_credit[6]),
        .slot_valid        (slot_valid[6]),
        .slot_value        (slot_value[118:102]),
        .slot_credit       (slot_credit[6]),
        .slot_exhausted    (slot_exhausted),
        .cfg_epoch         (cfg_epoch),
        .cfg_load_limit    (cfg_load_limit),
        .cfg_sweep         (cfg_sweep),
        .sts_idle          (sts_idle[6]),
        .sts_sweeping      (sts_sweeping[6]),
        .sts_refused_load  (sts_refused_load[6]),
        .sts_refused_slots (sts_refused_slots[6]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[27:24]),
        .scan_out          (scan_out[27:24])
    );

    kmap_bank u_bank7 (
        .clk               (clk),
        .rst_n             (bank_reset_n[7]),
        .req_valid         (req_valid[7]),
        .req_key           (req_key[239:210]),
        .req_index         (req_index[79:70]),
        .req_in_index      (req_in_index[135:119]),
        .req_offset        (req_offset[39:35]),
        .req_credit        (req_credit[7]),
        .res_valid         (res_valid[7]),
        .res_new           (res_new[7]),
        .res_key           (res_key[239:210]),
        .res_in_index      (res_in_index[135:119]),
        .res_offset        (res_offset[39:35]),
        .res_slot          (res_slot[135:119]),
        .res_credit        (res_credit[7]),
        .slot_valid        (slot_valid[7]),
        .slot_value        (slot_value[135:119]),
        .slot_credit       (slot_credit[7]),
        .slot_exhausted    (slot_exhausted),
        .cfg_epoch         (cfg_epoch),
        .cfg_load_limit    (cfg_load_limit),
        .cfg_sweep         (cfg_sweep),
        .sts_idle          (sts_idle[7]),
        .sts_sweeping      (sts_sweeping[7]),
        .sts_refused_load  (sts_refused_load[7]),
        .sts_refused_slots (sts_refused_slots[7]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[31:28]),
        .scan_out          (scan_out[31:28])
    );

    // Top chains are stitched after placement
    assign scan_out[43:32] = 12'd0;

endmodule
