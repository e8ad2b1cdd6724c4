// ============================================================================
// kmap_voxel_in.v  Voxel input register and paced ready
// ============================================================================

module kmap_voxel_in (
    input  wire        clk,
    input  wire        rst_n,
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

    reg        ready_flop;
    reg        holding;
    reg [29:0] coord_register;
    reg [16:0] index_register;
    reg [1:0]  pace;

    wire       accept;
    wire       holding_next;
    wire [1:0] pace_next;

    assign vox_ready = ready_flop & port_enable;
    assign accept    = vox_valid & vox_ready;

    // Occupancy and pacing
    assign holding_next = accept | (holding & ~head_pop);

    assign pace_next = accept ? 2'd3 :
                       (pace != 2'd0) ? pace - 2'd1 :
                       2'd0;

    // Ready is predicted from the next state so that it can leave a flop.
    // The pace counter holds it low for three cycles after every accepted
    // voxel, which matches the four cycles a voxel spends in the lane engines.
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_flop <= 1'b0;
            holding    <= 1'b0;
            pace       <= 2'd0;
        end else begin
            ready_flop <= allow & (pace_next == 2'd0) & ~holding_next;
            holding    <= holding_next;
            pace       <= pace_next;
        end
    end

    // Data loads whenever ready is offered, so the valid pin drives no enable
    always @(posedge clk) begin
        if (ready_flop) begin
            coord_register <= vox_coord;
            index_register <= vox_index;
        end
    end

    assign head_valid = holding;
    assign head_coord = coord_register;
    assign head_index = index_register;

    assign accepted = accept;
    assign idle     = ~holding & ~ready_flop;

endmodule
