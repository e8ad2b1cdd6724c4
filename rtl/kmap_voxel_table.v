// ============================================================================
// kmap_voxel_table.v  Shared voxel coordinates for the lane key FIFOs
// ============================================================================

module kmap_voxel_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Voxel taken by the lane engines
    input  wire         write,
    input  wire [29:0]  write_coord,
    input  wire [16:0]  write_index,
    output wire [2:0]   write_tag,
    output wire         room,

    // Voxel still under expansion
    input  wire         expand_busy,
    input  wire [2:0]   expand_tag,

    // Oldest entry of each lane key FIFO
    input  wire [7:0]   head_valid,
    input  wire [23:0]  head_tag,

    // Read ports of the crossbar, one per bank
    input  wire [23:0]  read_tag,
    output wire [239:0] read_coord,
    output wire [135:0] read_index
);

    localparam ENTRIES = 8;

    reg  [2:0]  newest;
    reg  [2:0]  oldest;
    reg  [3:0]  used;

    wire [7:0]  lane_holds;
    wire        expand_holds;
    wire        release_oldest;
    wire [29:0] coord [0:ENTRIES-1];
    wire [16:0] index [0:ENTRIES-1];

    // Entries, each behind its own clock gate
    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            localparam [2:0] TAG = e;

            reg  [29:0] coord_register;
            reg  [16:0] index_register;

            wire        entry_clk;

            kmap_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (write & (newest == TAG)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                coord_register <= write_coord;
                index_register <= write_index;
            end

            assign coord[e] = coord_register;
            assign index[e] = index_register;
        end
    endgenerate

    // Release in order
    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_lane
            assign lane_holds[l] = head_valid[l] & (head_tag[3*l +: 3] == oldest);
        end
    endgenerate

    // Tags are given in order, so the oldest tag still in use sits at the
    // head of every lane that holds it. A lane head is read at the crossbar
    // in the cycle before its entry leaves, so a released tag is never read.
    assign expand_holds   = expand_busy & (expand_tag == oldest);
    assign release_oldest = (used != 4'd0) & ~expand_holds & ~(|lane_holds);

    always @(posedge clk) begin
        if (!rst_n) begin
            newest <= 3'd0;
            oldest <= 3'd0;
            used   <= 4'd0;
        end else begin
            newest <= newest + {2'd0, write};
            oldest <= oldest + {2'd0, release_oldest};
            used   <= used + {3'd0, write} - {3'd0, release_oldest};
        end
    end

    assign write_tag = newest;
    assign room      = (used != ENTRIES[3:0]);

    // Read ports
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_read
            assign read_coord[30*l +: 30] = coord[read_tag[3*l +: 3]];
            assign read_index[17*l +: 17] = index[read_tag[3*l +: 3]];
        end
    endgenerate

endmodule
