// ============================================================================
// kmap_voxel_in.v  Voxel input register, burst queue and paced ready
// ============================================================================

module kmap_voxel_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        port_enable,
    input  wire        allow,

    // Voxel port
    input  wire        vox_valid,
    output wire        vox_ready,
    input  wire [29:0] vox_coord,
    input  wire [16:0] vox_index,

    // To the lane engines
    output wire        head_valid,
    output wire [29:0] head_coord,
    output wire [16:0] head_index,
    input  wire        head_pop,

    output wire        accepted,
    output wire        idle
);

    localparam DEPTH = 12;
    localparam WIDTH = 47;

    reg              ready_flop;
    reg              holding;
    reg  [29:0]      coord_register;
    reg  [16:0]      index_register;
    reg  [1:0]       pace;
    reg  [DEPTH-1:0] vacant;
    reg  [3:0]       used;

    wire             accept;
    wire [1:0]       pace_next;
    wire             queued;
    wire             queue_pop;
    wire             push;
    wire [3:0]       used_next;
    wire [DEPTH-1:0] filled;
    wire [DEPTH-1:0] remaining;
    wire [DEPTH-1:0] write_here;
    wire [WIDTH-1:0] entry [0:DEPTH-1];

    assign vox_ready = ready_flop & port_enable;
    assign accept    = vox_valid & vox_ready;

    // Pacing
    assign pace_next = accept ? 2'd3 :
                       (pace != 2'd0) ? pace - 2'd1 :
                       2'd0;

    // Head selection
    // The queue holds older voxels than the input register, so it goes first.
    assign queued     = ~vacant[0];
    assign head_valid = queued | holding;
    assign head_coord = queued ? entry[0][29:0]  : coord_register;
    assign head_index = queued ? entry[0][46:30] : index_register;
    assign queue_pop  = head_pop & queued;

    // A voxel that the lane engines do not take at once moves into the
    // queue, so the input register is free again one cycle after every
    // acceptance.
    assign push      = holding & (queued | ~head_pop);
    assign used_next = used + {3'd0, push} - {3'd0, queue_pop};

    // Ready is predicted from the next state so that it can leave a flop.
    // The pace counter holds it low for three cycles after every accepted
    // voxel, which matches the four cycles a voxel spends in the lane
    // engines. The lane engines take the first 5 voxels of a burst into an
    // idle block before a key FIFO or the tags can stop them, so at most 10 of
    // 16 wait, and a burst is never held back.
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_flop <= 1'b0;
            holding    <= 1'b0;
            pace       <= 2'd0;
            used       <= 4'd0;
        end else begin
            ready_flop <= allow & (pace_next == 2'd0) & (used_next + {3'd0, accept} < DEPTH);
            holding    <= accept;
            pace       <= pace_next;
            used       <= used_next;
        end
    end

    // Data loads whenever ready is offered, so the valid pin drives no enable
    always @(posedge clk) begin
        if (ready_flop) begin
            coord_register <= vox_coord;
            index_register <= vox_index;
        end
    end

    // ------------------------------------------------------------------------
    // Burst queue
    // ------------------------------------------------------------------------

    // Entries shift towards the head, so the head is a register
    assign filled     = ~vacant;
    assign remaining  = queue_pop ? {1'b0, filled[DEPTH-1:1]} : filled;
    assign write_here = {DEPTH{push}} & ~remaining & {remaining[DEPTH-2:0], 1'b1};

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            reg  [WIDTH-1:0] payload;

            wire             load;
            wire             entry_clk;
            wire [WIDTH-1:0] next_payload;

            if (e == DEPTH - 1) begin : g_last
                assign load         = write_here[e];
                assign next_payload = {index_register, coord_register};
            end else begin : g_shift
                assign load         = write_here[e] | (queue_pop & filled[e+1]);
                assign next_payload = write_here[e] ? {index_register, coord_register} : entry[e+1];
            end

            kmap_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                payload <= next_payload;
            end

            assign entry[e] = payload;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            vacant <= {DEPTH{1'b1}};
        end else begin
            vacant <= ~(remaining | write_here);
        end
    end

    assign accepted = accept;
    assign idle     = ~holding & ~ready_flop & ~queued;

endmodule
