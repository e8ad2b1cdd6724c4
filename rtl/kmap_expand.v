// ============================================================================
// kmap_expand.v  Eight lane engines for kernel offset expansion
// ============================================================================

module kmap_expand (
    input  wire         clk,
    input  wire         rst_n,

    // Voxel from the input register
    input  wire         head_valid,
    input  wire [29:0]  head_coord,
    output wire         head_pop,

    input  wire [26:0]  cfg_mask,
    input  wire         lane_room,

    // Voxel table entry
    input  wire         tag_room,
    input  wire [2:0]   free_tag,

    // Shifted keys, one per lane
    output wire [7:0]   key_valid,
    output wire [239:0] key,
    output wire [2:0]   key_tag,
    output wire [39:0]  key_offset,

    output wire         idle
);

    // Offset number to one-hot field selects {z, y, x}, each {plus, same, minus}
    function [8:0] decode_offset;
        input [4:0] offset;
        reg [4:0] third;
        reg [4:0] step_x;
        reg [4:0] step_y;
        reg [4:0] step_z;
        begin
            third  = offset / 5'd3;
            step_x = offset - 5'd3 * third;
            step_y = third - 5'd3 * (third / 5'd3);
            step_z = offset / 5'd9;
            decode_offset = {step_z == 5'd2, step_z == 5'd1, step_z == 5'd0,
                             step_y == 5'd2, step_y == 5'd1, step_y == 5'd0,
                             step_x == 5'd2, step_x == 5'd1, step_x == 5'd0};
        end
    endfunction

    function offset_enabled;
        input [4:0]  offset;
        input [26:0] mask;
        begin
            offset_enabled = (offset < 5'd27) ? mask[offset] : 1'b0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Voxel under expansion
    // ------------------------------------------------------------------------

    reg        busy;
    reg [1:0]  phase;
    reg [2:0]  rotation;
    reg [2:0]  tag;
    reg [11:0] x_same;
    reg [11:0] x_minus;
    reg [11:0] x_plus;
    reg [11:0] y_same;
    reg [11:0] y_minus;
    reg [11:0] y_plus;
    reg [5:0]  z_same;
    reg [5:0]  z_minus;
    reg [5:0]  z_plus;
    reg        x_low_ok;
    reg        x_high_ok;
    reg        y_low_ok;
    reg        y_high_ok;
    reg        z_low_ok;
    reg        z_high_ok;

    wire        advance;
    wire        last_phase;
    wire        load;
    wire [11:0] head_x;
    wire [11:0] head_y;
    wire [5:0]  head_z;

    assign head_x = head_coord[11:0];
    assign head_y = head_coord[23:12];
    assign head_z = head_coord[29:24];

    assign advance    = busy & lane_room;
    assign last_phase = (phase == 2'd3);
    assign load       = head_valid & tag_room & (~busy | (advance & last_phase));
    assign head_pop   = load;

    // Sequencing
    always @(posedge clk) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            phase    <= 2'd0;
            rotation <= 3'd0;
        end else if (load) begin
            busy     <= 1'b1;
            phase    <= 2'd0;
            rotation <= rotation + 3'd3;
        end else if (advance) begin
            busy     <= ~last_phase;
            phase    <= phase + 2'd1;
        end
    end

    // Neighbour fields, computed once per voxel
    always @(posedge clk) begin
        if (load) begin
            tag       <= free_tag;
            x_same    <= head_x;
            x_minus   <= head_x - 12'd1;
            x_plus    <= head_x + 12'd1;
            y_same    <= head_y;
            y_minus   <= head_y - 12'd1;
            y_plus    <= head_y + 12'd1;
            z_same    <= head_z;
            z_minus   <= head_z - 6'd1;
            z_plus    <= head_z + 6'd1;
            x_low_ok  <= (head_x != 12'd0);
            x_high_ok <= (head_x != 12'hFFF);
            y_low_ok  <= (head_y != 12'd0);
            y_high_ok <= (head_y != 12'hFFF);
            z_low_ok  <= (head_z != 6'd0);
            z_high_ok <= (head_z != 6'h3F);
        end
    end

    // ------------------------------------------------------------------------
    // Lane engines
    // ------------------------------------------------------------------------

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_lane
            localparam [2:0] LANE = l;

            reg  [4:0]  offset;
            reg  [8:0]  select;
            reg         enabled;

            wire [4:0]  first_offset;
            wire [4:0]  next_offset;
            wire [11:0] key_x;
            wire [11:0] key_y;
            wire [5:0]  key_z;
            wire        in_range;

            // Lane l takes the offsets o with (o + rotation) mod 8 = l
            assign first_offset = {2'b00, LANE - rotation};
            assign next_offset  = offset + 5'd8;

            always @(posedge clk) begin
                if (load) begin
                    offset  <= first_offset;
                    select  <= decode_offset(first_offset);
                    enabled <= offset_enabled(first_offset, cfg_mask);
                end else if (advance) begin
                    offset  <= next_offset;
                    select  <= decode_offset(next_offset);
                    enabled <= offset_enabled(next_offset, cfg_mask);
                end
            end

            // Field select
            assign key_x = ({12{select[0]}} & x_minus) |
                           ({12{select[1]}} & x_same)  |
                           ({12{select[2]}} & x_plus);
            assign key_y = ({12{select[3]}} & y_minus) |
                           ({12{select[4]}} & y_same)  |
                           ({12{select[5]}} & y_plus);
            assign key_z = ({6{select[6]}} & z_minus) |
                           ({6{select[7]}} & z_same)  |
                           ({6{select[8]}} & z_plus);

            // Clip at the field ends
            assign in_range = ~(select[0] & ~x_low_ok) & ~(select[2] & ~x_high_ok) &
                            ~(select[3] & ~y_low_ok) & ~(select[5] & ~y_high_ok) &
                            ~(select[6] & ~z_low_ok) & ~(select[8] & ~z_high_ok);

            assign key_valid[l]              = advance & enabled & in_range;
            assign key[30*l +: 30]           = {key_z, key_y, key_x};
            assign key_offset[5*l +: 5]      = offset;
        end
    endgenerate

    assign key_tag = tag;

    assign idle = ~busy;

endmodule
