// ============================================================================
// kmap_ctrl.v  Drain, apply, reload and sweep sequencing
// ============================================================================

module kmap_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    // Block status
    input  wire [7:0]  bank_idle,
    input  wire [7:0]  bank_sweeping,
    input  wire        pipeline_idle,

    // Apply handshake, core side
    input  wire        apply_request,
    input  wire [3:0]  shadow_epoch,
    input  wire [26:0] shadow_mask,
    input  wire [31:0] shadow_seed,
    input  wire [9:0]  shadow_load_limit,
    input  wire        shadow_frame_start,
    output wire        apply_ack,

    // Reload handshake, core side
    output wire        reload_request,
    input  wire        reload_ack,
    input  wire [3:0]  applied_epoch,
    input  wire [26:0] applied_mask,
    input  wire [31:0] applied_seed,
    input  wire [9:0]  applied_load_limit,

    // Configuration in force
    output wire [3:0]  cfg_epoch,
    output wire [26:0] cfg_mask,
    output wire [31:0] cfg_seed,
    output wire [9:0]  cfg_load_limit,
    output wire        cfg_sweep,
    output wire        frame_clear,
    output wire        allow
);

    localparam [2:0] STATE_START  = 3'd0;
    localparam [2:0] STATE_SWEEP  = 3'd1;
    localparam [2:0] STATE_LOAD   = 3'd2;
    localparam [2:0] STATE_RELOAD = 3'd3;
    localparam [2:0] STATE_RUN    = 3'd4;
    localparam [2:0] STATE_DRAIN  = 3'd5;

    // Idle must hold this many cycles, so that an item between two stages
    // whose valid flags are both low for a cycle is not missed.
    localparam [2:0] QUIET_CYCLES = 3'd4;

    reg  [2:0]  state;
    reg         loaded;
    reg  [15:0] used_epochs;
    reg  [7:0]  seen_sweeping;
    reg         all_idle;
    reg  [2:0]  quiet;
    reg         ack_register;
    reg         reload_register;
    reg         sweep_pulse;
    reg         clear_pulse;
    reg  [3:0]  epoch;
    reg  [26:0] mask;
    reg  [31:0] seed;
    reg  [9:0]  load_limit;

    wire        drained;
    wire        sweep_unseen;
    wire        apply_new;
    wire [15:0] shadow_epoch_bit;
    wire [15:0] applied_epoch_bit;

    // ------------------------------------------------------------------------
    // Drain detection
    // ------------------------------------------------------------------------

    // The banks report a sweep one cycle after the pulse, and the idle flag
    // one cycle after that. The count restarts until every bank has been
    // seen sweeping, so a quiet count from before the pulse cannot end it.
    assign sweep_unseen = (state == STATE_SWEEP) & ~(&seen_sweeping);

    always @(posedge clk) begin
        if (!rst_n) begin
            all_idle <= 1'b0;
            quiet    <= 3'd0;
        end else begin
            all_idle <= pipeline_idle & (&bank_idle) & ~(|bank_sweeping);
            if (!all_idle || sweep_unseen) begin
                quiet <= 3'd0;
            end else if (quiet != QUIET_CYCLES) begin
                quiet <= quiet + 3'd1;
            end
        end
    end

    assign drained = (quiet == QUIET_CYCLES);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    assign apply_new         = apply_request & ~ack_register;
    assign shadow_epoch_bit  = 16'd1 << shadow_epoch;
    assign applied_epoch_bit = 16'd1 << applied_epoch;

    always @(posedge clk) begin
        if (!rst_n) begin
            state           <= STATE_START;
            loaded          <= 1'b0;
            used_epochs     <= 16'd0;
            seen_sweeping   <= 8'd0;
            ack_register    <= 1'b0;
            reload_register <= 1'b0;
            sweep_pulse     <= 1'b0;
            clear_pulse     <= 1'b0;
            epoch           <= 4'd0;
            mask            <= 27'h7FF_FFFF;
            seed            <= 32'h9E37_79B9;
            load_limit      <= 10'd896;
        end else begin
            sweep_pulse   <= 1'b0;
            clear_pulse   <= 1'b0;
            seen_sweeping <= seen_sweeping | bank_sweeping;

            // Acknowledge falls once the ring side has dropped its request
            if (!apply_request) begin
                ack_register <= 1'b0;
            end

            case (state)
                STATE_START: begin
                    sweep_pulse   <= 1'b1;
                    seen_sweeping <= 8'd0;
                    state         <= STATE_SWEEP;
                end

                STATE_SWEEP: begin
                    if ((&seen_sweeping) && drained) begin
                        state <= loaded ? STATE_RUN : STATE_LOAD;
                    end
                end

                // A pending apply wins over the applied copy after core reset
                STATE_LOAD: begin
                    if (apply_new) begin
                        epoch        <= shadow_epoch;
                        mask         <= shadow_mask;
                        seed         <= shadow_seed;
                        load_limit   <= shadow_load_limit;
                        ack_register <= 1'b1;
                        clear_pulse  <= shadow_frame_start;
                        used_epochs  <= shadow_epoch_bit;
                        loaded       <= 1'b1;
                        state        <= STATE_RUN;
                    end else if (!reload_ack) begin
                        reload_register <= 1'b1;
                        state           <= STATE_RELOAD;
                    end
                end

                STATE_RELOAD: begin
                    if (reload_ack) begin
                        epoch           <= applied_epoch;
                        mask            <= applied_mask;
                        seed            <= applied_seed;
                        load_limit      <= applied_load_limit;
                        reload_register <= 1'b0;
                        used_epochs     <= applied_epoch_bit;
                        loaded          <= 1'b1;
                        state           <= STATE_RUN;
                    end
                end

                STATE_RUN: begin
                    if (apply_new) begin
                        state <= STATE_DRAIN;
                    end
                end

                // The request is checked again at the drained point, because a
                // ring reset during the drain cancels the apply.
                STATE_DRAIN: begin
                    if (drained) begin
                        if (apply_request) begin
                            epoch        <= shadow_epoch;
                            mask         <= shadow_mask;
                            seed         <= shadow_seed;
                            load_limit   <= shadow_load_limit;
                            ack_register <= 1'b1;
                            clear_pulse  <= shadow_frame_start;
                            if ((used_epochs & shadow_epoch_bit) != 16'd0) begin
                                used_epochs   <= shadow_epoch_bit;
                                sweep_pulse   <= 1'b1;
                                seen_sweeping <= 8'd0;
                                state         <= STATE_SWEEP;
                            end else begin
                                used_epochs <= used_epochs | shadow_epoch_bit;
                                state       <= STATE_RUN;
                            end
                        end else begin
                            state <= STATE_RUN;
                        end
                    end
                end

                default: begin
                    state <= STATE_START;
                end
            endcase
        end
    end

    assign apply_ack      = ack_register;
    assign reload_request = reload_register;

    assign cfg_epoch      = epoch;
    assign cfg_mask       = mask;
    assign cfg_seed       = seed;
    assign cfg_load_limit = load_limit;
    assign cfg_sweep      = sweep_pulse;
    assign frame_clear    = clear_pulse;
    assign allow          = (state == STATE_RUN);

endmodule
