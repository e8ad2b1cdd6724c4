// ============================================================================
// kmap_cdc.v  Apply, reload and snapshot handshakes between clocks
// ============================================================================

module kmap_cdc (
    // Ring domain
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_sync_n,
    input  wire         apply_command,
    input  wire         frame_start_command,
    input  wire         snapshot_command,
    input  wire [3:0]   staging_epoch,
    input  wire [26:0]  staging_mask,
    input  wire [31:0]  staging_seed,
    input  wire [9:0]   staging_load_limit,
    output wire         apply_busy,
    output wire         snapshot_busy,
    output wire [3:0]   applied_epoch,
    output wire [26:0]  applied_mask,
    output wire [31:0]  applied_seed,
    output wire [9:0]   applied_load_limit,
    output wire [178:0] snapshot,

    // Core domain
    input  wire         clk,
    input  wire         rst_n,
    output wire         core_apply_request,
    output wire [3:0]   shadow_epoch,
    output wire [26:0]  shadow_mask,
    output wire [31:0]  shadow_seed,
    output wire [9:0]   shadow_load_limit,
    output wire         shadow_frame_start,
    input  wire         core_apply_ack,
    input  wire         core_reload_request,
    output wire         core_reload_ack,
    output wire         core_snapshot_request,
    input  wire         core_snapshot_ack,
    input  wire [178:0] core_hold
);

    // ------------------------------------------------------------------------
    // Ring side synchronizers
    // ------------------------------------------------------------------------

    wire apply_ack_seen;
    wire reload_request_seen;
    wire snapshot_ack_seen;

    kmap_sync u_sync_apply_ack (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .level_in  (core_apply_ack),
        .level_out (apply_ack_seen)
    );

    kmap_sync u_sync_reload_request (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .level_in  (core_reload_request),
        .level_out (reload_request_seen)
    );

    kmap_sync u_sync_snapshot_ack (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .level_in  (core_snapshot_ack),
        .level_out (snapshot_ack_seen)
    );

    // ------------------------------------------------------------------------
    // Delayed reset of the shadow and applied copy
    // ------------------------------------------------------------------------

    // The core may be copying the shadow or the applied copy when a ring reset
    // arrives. The request levels fall with the asynchronous reset level, and
    // the copies are reset two ring edges later and stay in reset one edge
    // longer, so the core sees the cancellation before the data changes.
    reg config_reset_n;

    always @(posedge ring_clk) begin
        config_reset_n <= ring_rst_n;
    end

    // ------------------------------------------------------------------------
    // Apply
    // ------------------------------------------------------------------------

    reg        apply_pending;
    reg [3:0]  shadow_epoch_register;
    reg [26:0] shadow_mask_register;
    reg [31:0] shadow_seed_register;
    reg [9:0]  shadow_limit_register;
    reg        shadow_frame_register;
    reg [3:0]  applied_epoch_register;
    reg [26:0] applied_mask_register;
    reg [31:0] applied_seed_register;
    reg [9:0]  applied_limit_register;

    wire       apply_start;
    wire       apply_done;

    assign apply_busy  = apply_pending | apply_ack_seen;
    assign apply_start = apply_command & ~apply_busy;
    assign apply_done  = apply_pending & apply_ack_seen;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            apply_pending <= 1'b0;
        end else if (apply_start) begin
            apply_pending <= 1'b1;
        end else if (apply_done) begin
            apply_pending <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (!config_reset_n) begin
            shadow_epoch_register  <= 4'd0;
            shadow_mask_register   <= 27'h7FF_FFFF;
            shadow_seed_register   <= 32'h9E37_79B9;
            shadow_limit_register  <= 10'd896;
            shadow_frame_register  <= 1'b0;
            applied_epoch_register <= 4'd0;
            applied_mask_register  <= 27'h7FF_FFFF;
            applied_seed_register  <= 32'h9E37_79B9;
            applied_limit_register <= 10'd896;
        end else begin
            if (apply_start) begin
                shadow_epoch_register <= staging_epoch;
                shadow_mask_register  <= staging_mask;
                shadow_seed_register  <= staging_seed;
                shadow_limit_register <= staging_load_limit;
                shadow_frame_register <= frame_start_command;
            end
            if (apply_done) begin
                applied_epoch_register <= shadow_epoch_register;
                applied_mask_register  <= shadow_mask_register;
                applied_seed_register  <= shadow_seed_register;
                applied_limit_register <= shadow_limit_register;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reload answer
    // ------------------------------------------------------------------------

    reg reload_answer;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            reload_answer <= 1'b0;
        end else begin
            reload_answer <= reload_request_seen;
        end
    end

    // ------------------------------------------------------------------------
    // Counter snapshot
    // ------------------------------------------------------------------------

    reg         snapshot_pending;
    reg [178:0] snapshot_register;

    wire        snapshot_start;
    wire        snapshot_done;

    assign snapshot_busy  = snapshot_pending | snapshot_ack_seen;
    assign snapshot_start = snapshot_command & ~snapshot_busy;
    assign snapshot_done  = snapshot_pending & snapshot_ack_seen;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            snapshot_pending  <= 1'b0;
            snapshot_register <= 179'd0;
        end else begin
            if (snapshot_start) begin
                snapshot_pending <= 1'b1;
            end else if (snapshot_done) begin
                snapshot_pending <= 1'b0;
            end
            if (snapshot_done) begin
                snapshot_register <= core_hold;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring side outputs
    // ------------------------------------------------------------------------

    assign applied_epoch      = applied_epoch_register;
    assign applied_mask       = applied_mask_register;
    assign applied_seed       = applied_seed_register;
    assign applied_load_limit = applied_limit_register;
    assign snapshot           = snapshot_register;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    wire apply_level;
    wire reload_level;

    // Request levels close with the asynchronous reset level, at once
    assign apply_level  = apply_pending & ring_sync_n;
    assign reload_level = reload_answer & ring_sync_n;

    kmap_sync u_sync_apply_request (
        .clk       (clk),
        .rst_n     (rst_n),
        .level_in  (apply_level),
        .level_out (core_apply_request)
    );

    kmap_sync u_sync_reload_ack (
        .clk       (clk),
        .rst_n     (rst_n),
        .level_in  (reload_level),
        .level_out (core_reload_ack)
    );

    // The snapshot request has no core reset, so that a core reset leaves
    // the handshake and the frozen hold word alone.
    kmap_sync u_sync_snapshot_request (
        .clk       (clk),
        .rst_n     (1'b1),
        .level_in  (snapshot_pending),
        .level_out (core_snapshot_request)
    );

    assign shadow_epoch       = shadow_epoch_register;
    assign shadow_mask        = shadow_mask_register;
    assign shadow_seed        = shadow_seed_register;
    assign shadow_load_limit  = shadow_limit_register;
    assign shadow_frame_start = shadow_frame_register;

endmodule
