// ============================================================================
// kmap_retry.v  Retry queue of continuing probes
// ============================================================================

module kmap_retry #(
    parameter ENTRY_BITS = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,

    // Continues that found their SRAM busy and probes without a credit
    input  wire [3:0]              push_valid,
    input  wire [4*ENTRY_BITS-1:0] push_entry,
    input  wire [39:0]             push_index,
    input  wire [119:0]            push_key,
    input  wire [39:0]             push_start,
    input  wire [3:0]              push_hold,

    // Held probes wait for a coordinate credit
    input  wire                    credit_held,

    // Candidate per target SRAM
    output reg  [3:0]              candidate_valid,
    output reg  [4*ENTRY_BITS-1:0] candidate_entry,
    output reg  [39:0]             candidate_index,
    output reg  [119:0]            candidate_key,
    output reg  [39:0]             candidate_start,
    input  wire [3:0]              taken
);

    localparam DEPTH = 8;

    reg                  slot_valid [0:DEPTH-1];
    reg [ENTRY_BITS-1:0] slot_entry [0:DEPTH-1];
    reg [9:0]            slot_index [0:DEPTH-1];
    reg [29:0]           slot_key   [0:DEPTH-1];
    reg [9:0]            slot_start [0:DEPTH-1];
    reg                  slot_hold  [0:DEPTH-1];

    // ------------------------------------------------------------------------
    // Candidate per SRAM, lowest slot first
    // ------------------------------------------------------------------------
    reg [DEPTH-1:0] pick [0:3];

    always @* begin : candidate_choice
        integer m;
        integer s;
        for (m = 0; m < 4; m = m + 1) begin
            pick[m]                                   = {DEPTH{1'b0}};
            candidate_valid[m]                        = 1'b0;
            candidate_entry[m*ENTRY_BITS +: ENTRY_BITS] = {ENTRY_BITS{1'b0}};
            candidate_index[m*10 +: 10]               = 10'd0;
            candidate_key[m*30 +: 30]                 = 30'd0;
            candidate_start[m*10 +: 10]               = 10'd0;
            for (s = 0; s < DEPTH; s = s + 1) begin
                if (slot_valid[s] && (!slot_hold[s] || credit_held) && slot_index[s][1:0] == m[1:0] && !candidate_valid[m]) begin
                    pick[m][s]         = 1'b1;
                    candidate_valid[m] = 1'b1;
                end
            end
            for (s = 0; s < DEPTH; s = s + 1) begin
                candidate_entry[m*ENTRY_BITS +: ENTRY_BITS] = candidate_entry[m*ENTRY_BITS +: ENTRY_BITS] | ({ENTRY_BITS{pick[m][s]}} & slot_entry[s]);
                candidate_index[m*10 +: 10]                 = candidate_index[m*10 +: 10] | ({10{pick[m][s]}} & slot_index[s]);
                candidate_key[m*30 +: 30]                   = candidate_key[m*30 +: 30] | ({30{pick[m][s]}} & slot_key[s]);
                candidate_start[m*10 +: 10]                 = candidate_start[m*10 +: 10] | ({10{pick[m][s]}} & slot_start[s]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Free slot for each push, taken in SRAM order
    // ------------------------------------------------------------------------
    // The bank keeps at most DEPTH probing entries, so a push always finds a
    // slot that is free before this cycle's pops.
    reg [DEPTH-1:0] available;
    reg [DEPTH-1:0] place [0:3];
    reg             placed;

    always @* begin : push_place
        integer k;
        integer s;
        for (s = 0; s < DEPTH; s = s + 1) begin
            available[s] = ~slot_valid[s];
        end
        for (k = 0; k < 4; k = k + 1) begin
            place[k] = {DEPTH{1'b0}};
            placed   = 1'b0;
            for (s = 0; s < DEPTH; s = s + 1) begin
                if (push_valid[k] && available[s] && !placed) begin
                    place[k][s] = 1'b1;
                    placed      = 1'b1;
                end
            end
            available = available & ~place[k];
        end
    end

    // ------------------------------------------------------------------------
    // Slot update
    // ------------------------------------------------------------------------
    reg [DEPTH-1:0] popped;

    always @* begin : pop_mask
        integer m;
        popped = {DEPTH{1'b0}};
        for (m = 0; m < 4; m = m + 1) begin
            popped = popped | (pick[m] & {DEPTH{taken[m]}});
        end
    end

    always @(posedge clk) begin : slot_state
        integer s;
        for (s = 0; s < DEPTH; s = s + 1) begin
            if (!rst_n) begin
                slot_valid[s] <= 1'b0;
            end else if (place[0][s] | place[1][s] | place[2][s] | place[3][s]) begin
                slot_valid[s] <= 1'b1;
            end else if (popped[s]) begin
                slot_valid[s] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin : slot_payload
        integer k;
        integer s;
        for (s = 0; s < DEPTH; s = s + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                if (place[k][s]) begin
                    slot_entry[s] <= push_entry[k*ENTRY_BITS +: ENTRY_BITS];
                    slot_index[s] <= push_index[k*10 +: 10];
                    slot_key[s]   <= push_key[k*30 +: 30];
                    slot_start[s] <= push_start[k*10 +: 10];
                    slot_hold[s]  <= push_hold[k];
                end
            end
        end
    end

endmodule
