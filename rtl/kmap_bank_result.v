// ============================================================================
// kmap_bank_result.v  Insert check, credits and result register
// ============================================================================

module kmap_bank_result #(
    parameter INFLIGHT_ENTRIES = 12,
    parameter ENTRY_BITS       = 4
) (
    input  wire                             clk,
    input  wire                             rst_n,

    // Compare outcome of the four SRAMs
    input  wire [3:0]                       compare_active,
    input  wire [3:0]                       compare_hit,
    input  wire [3:0]                       compare_free,
    input  wire [3:0]                       compare_full,
    input  wire [4*ENTRY_BITS-1:0]          compare_entry,
    input  wire [67:0]                      compare_slot,

    // Held results
    input  wire [INFLIGHT_ENTRIES-1:0]      entry_ready_hit,
    input  wire [INFLIGHT_ENTRIES-1:0]      entry_ready_new,
    input  wire [INFLIGHT_ENTRIES*17-1:0]   entry_slot,
    input  wire [INFLIGHT_ENTRIES*30-1:0]   entry_key,
    input  wire [INFLIGHT_ENTRIES*17-1:0]   entry_in_index,
    input  wire [INFLIGHT_ENTRIES*5-1:0]    entry_offset,
    input  wire [INFLIGHT_ENTRIES*INFLIGHT_ENTRIES-1:0] entry_older,

    // Credits and limits
    input  wire                             res_credit,
    input  wire                             slot_credit,
    input  wire                             slot_exhausted,
    input  wire [9:0]                       cfg_load_limit,
    input  wire                             live_clear,

    // Insert decisions
    output reg  [3:0]                       decision_accept,
    output reg  [3:0]                       decision_stall,
    output reg  [3:0]                       decision_refuse,
    output wire                             coord_credit_held,

    // Result port
    output reg                              res_valid,
    output reg                              res_new,
    output reg  [29:0]                      res_key,
    output reg  [16:0]                      res_in_index,
    output reg  [4:0]                       res_offset,
    output reg  [16:0]                      res_slot,

    // Departure, one cycle after selection
    output reg  [INFLIGHT_ENTRIES-1:0]      depart_select,
    output reg  [ENTRY_BITS-1:0]            depart_entry,

    // Status
    output reg                              sts_refused_load,
    output reg                              sts_refused_slots,
    output wire                             refusal_pending
);

    localparam ENTRIES              = INFLIGHT_ENTRIES;
    localparam [3:0] RESULT_CREDITS = 4'd8;
    localparam [2:0] COORD_CREDITS  = 3'd4;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    reg res_credit_return;
    reg slot_credit_return;
    reg exhausted;

    always @(posedge clk) begin
        if (!rst_n) begin
            res_credit_return  <= 1'b0;
            slot_credit_return <= 1'b0;
            exhausted          <= 1'b0;
        end else begin
            res_credit_return  <= res_credit;
            slot_credit_return <= slot_credit;
            exhausted          <= slot_exhausted;
        end
    end

    // ------------------------------------------------------------------------
    // Room and coordinate credits
    // ------------------------------------------------------------------------
    // room_at_least[k] is set while k more inserts fit under the load limit.
    // It is kept as flags so that the insert check behind the compare sees
    // registers only.
    reg [9:0] live_count;
    reg [4:1] room_at_least;
    reg [2:0] coord_credits;

    wire [4:0] credit_at_least;

    assign credit_at_least[0] = 1'b1;
    assign credit_at_least[1] = (coord_credits >= 3'd1);
    assign credit_at_least[2] = (coord_credits >= 3'd2);
    assign credit_at_least[3] = (coord_credits >= 3'd3);
    assign credit_at_least[4] = (coord_credits >= 3'd4);

    wire [4:0] room_flags = {room_at_least, 1'b1};

    assign coord_credit_held = credit_at_least[1];

    // ------------------------------------------------------------------------
    // Insert check in SRAM order
    // ------------------------------------------------------------------------
    reg [3:0] accept;
    reg [3:0] stall;
    reg [3:0] refuse_load;
    reg [3:0] refuse_slots;
    reg [2:0] accepted;

    always @* begin : insert_check
        integer g;
        integer r;
        reg [2:0] earlier;
        reg       credit_covers_room;
        earlier  = 3'd0;
        accepted = 3'd0;
        for (g = 0; g < 4; g = g + 1) begin
            // A full room refuses when the credits cover it, otherwise the probe waits.
            credit_covers_room = 1'b0;
            for (r = 0; r < 4; r = r + 1) begin
                credit_covers_room = credit_covers_room | (room_flags[r] & ~room_flags[r+1] & credit_at_least[r]);
            end
            accept[g]       = compare_free[g] & ~exhausted & room_flags[earlier+1] & credit_at_least[earlier+1];
            refuse_load[g]  = compare_full[g]
                            | (compare_free[g] & exhausted & ~room_flags[1])
                            | (compare_free[g] & ~exhausted & ~room_flags[earlier+1] & credit_covers_room);
            refuse_slots[g] = compare_free[g] & exhausted & room_flags[1];
            stall[g]        = compare_free[g] & ~accept[g] & ~refuse_load[g] & ~refuse_slots[g];
            earlier         = earlier + {2'b00, compare_free[g]};
            accepted        = accepted + {2'b00, accept[g]};
        end
    end

    reg [3:0] decision_refuse_load;

    always @(posedge clk) begin
        if (!rst_n) begin
            decision_accept      <= 4'd0;
            decision_stall       <= 4'd0;
            decision_refuse      <= 4'd0;
            decision_refuse_load <= 4'd0;
        end else begin
            decision_accept      <= accept;
            decision_stall       <= stall;
            decision_refuse      <= refuse_load | refuse_slots;
            decision_refuse_load <= refuse_load;
        end
    end

    // Live count and room. The limit changes only at a drained point, so a
    // registered copy keeps the input port out of the room compare.
    reg [9:0] limit;
    reg [8:1] fits;

    always @(posedge clk) begin
        if (!rst_n) begin
            limit <= 10'd0;
        end else begin
            limit <= cfg_load_limit;
        end
    end

    always @* begin : room_next
        integer j;
        for (j = 1; j <= 8; j = j + 1) begin
            fits[j] = ({1'b0, live_count} + j[10:0]) <= {1'b0, limit};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            live_count    <= 10'd0;
            room_at_least <= 4'b0000;
        end else if (live_clear) begin
            live_count       <= 10'd0;
            room_at_least[1] <= (cfg_load_limit >= 10'd1);
            room_at_least[2] <= (cfg_load_limit >= 10'd2);
            room_at_least[3] <= (cfg_load_limit >= 10'd3);
            room_at_least[4] <= (cfg_load_limit >= 10'd4);
        end else begin
            live_count <= live_count + {7'd0, accepted};
            case (accepted)
                3'd0:    room_at_least <= fits[4:1];
                3'd1:    room_at_least <= fits[5:2];
                3'd2:    room_at_least <= fits[6:3];
                3'd3:    room_at_least <= fits[7:4];
                default: room_at_least <= fits[8:5];
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            coord_credits <= COORD_CREDITS;
        end else begin
            coord_credits <= coord_credits - accepted + {2'b00, slot_credit_return};
        end
    end

    // ------------------------------------------------------------------------
    // Result credits
    // ------------------------------------------------------------------------
    // The credit of a result is counted off one cycle after it is loaded.
    reg [3:0] result_credits;

    wire result_credit_held = (result_credits > {3'b000, res_valid});

    always @(posedge clk) begin
        if (!rst_n) begin
            result_credits <= RESULT_CREDITS;
        end else begin
            result_credits <= result_credits - {3'b000, res_valid} + {3'b000, res_credit_return};
        end
    end

    // ------------------------------------------------------------------------
    // Held results, oldest first
    // ------------------------------------------------------------------------
    // The entry that left last cycle still shows its old state, so it is masked.
    wire [ENTRIES-1:0] departed      = depart_select & {ENTRIES{res_valid}};
    wire [ENTRIES-1:0] held_eligible = (entry_ready_hit | entry_ready_new) & ~departed;
    wire               held_any      = |held_eligible;

    reg [ENTRIES-1:0] held_select;

    always @* begin : oldest_held
        integer i;
        integer j;
        reg     blocked;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            blocked = 1'b0;
            for (j = 0; j < ENTRIES; j = j + 1) begin
                blocked = blocked | (held_eligible[j] & entry_older[j*ENTRIES + i]);
            end
            held_select[i] = held_eligible[i] & ~blocked;
        end
    end

    // ------------------------------------------------------------------------
    // Fresh result of the first active SRAM
    // ------------------------------------------------------------------------
    // Only the first active SRAM can leave directly, so the choice is made from
    // registers and the late compare only qualifies it. Results of the other
    // SRAMs are held and leave later.
    reg [3:0]         fresh_lane;
    reg [ENTRIES-1:0] fresh_select;
    reg [16:0]        fresh_slot;

    always @* begin : fresh_choice
        integer g;
        integer i;
        reg     taken;
        taken      = 1'b0;
        fresh_lane = 4'd0;
        for (g = 0; g < 4; g = g + 1) begin
            fresh_lane[g] = compare_active[g] & ~taken;
            taken         = taken | compare_active[g];
        end
        fresh_select = {ENTRIES{1'b0}};
        fresh_slot   = 17'd0;
        for (g = 0; g < 4; g = g + 1) begin
            for (i = 0; i < ENTRIES; i = i + 1) begin
                fresh_select[i] = fresh_select[i] | (fresh_lane[g] & (compare_entry[g*ENTRY_BITS +: ENTRY_BITS] == i[ENTRY_BITS-1:0]));
            end
            fresh_slot = fresh_slot | ({17{fresh_lane[g]}} & compare_slot[g*17 +: 17]);
        end
    end

    wire fresh_hit = |(fresh_lane & compare_hit);
    wire fresh_new = |(fresh_lane & accept);

    // ------------------------------------------------------------------------
    // Result register
    // ------------------------------------------------------------------------
    wire [ENTRIES-1:0] select    = held_any ? held_select : fresh_select;
    wire               held_new  = |(held_select & entry_ready_new);
    wire               load_held = result_credit_held & held_any;
    wire               load      = load_held | (result_credit_held & (fresh_hit | fresh_new));

    reg [29:0]           select_key;
    reg [16:0]           select_in_index;
    reg [4:0]            select_offset;
    reg [16:0]           select_slot;
    reg [ENTRY_BITS-1:0] select_entry;

    always @* begin : field_select
        integer i;
        select_key      = 30'd0;
        select_in_index = 17'd0;
        select_offset   = 5'd0;
        select_slot     = 17'd0;
        select_entry    = {ENTRY_BITS{1'b0}};
        for (i = 0; i < ENTRIES; i = i + 1) begin
            select_key      = select_key | ({30{select[i]}} & entry_key[i*30 +: 30]);
            select_in_index = select_in_index | ({17{select[i]}} & entry_in_index[i*17 +: 17]);
            select_offset   = select_offset | ({5{select[i]}} & entry_offset[i*5 +: 5]);
            select_slot     = select_slot | ({17{held_select[i]}} & entry_slot[i*17 +: 17]);
            select_entry    = select_entry | ({ENTRY_BITS{select[i]}} & i[ENTRY_BITS-1:0]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid     <= 1'b0;
            res_new       <= 1'b0;
            depart_select <= {ENTRIES{1'b0}};
        end else begin
            res_valid     <= load;
            res_new       <= load_held ? held_new : (result_credit_held & fresh_new);
            depart_select <= select & {ENTRIES{load}};
        end
    end

    always @(posedge clk) begin
        res_key      <= select_key;
        res_in_index <= select_in_index;
        res_offset   <= select_offset;
        res_slot     <= held_any ? select_slot : fresh_slot;
        depart_entry <= select_entry;
    end

    // ------------------------------------------------------------------------
    // Refusal pulses
    // ------------------------------------------------------------------------
    // Up to four refusals can be decided in one cycle, and each gets a pulse of
    // its own in the following cycles.
    reg [4:0] pending_load;
    reg [4:0] pending_slots;

    wire [2:0] new_load  = {2'b00, decision_refuse_load[0]} + {2'b00, decision_refuse_load[1]}
                         + {2'b00, decision_refuse_load[2]} + {2'b00, decision_refuse_load[3]};
    wire [3:0] slot_only = decision_refuse & ~decision_refuse_load;
    wire [2:0] new_slots = {2'b00, slot_only[0]} + {2'b00, slot_only[1]}
                         + {2'b00, slot_only[2]} + {2'b00, slot_only[3]};

    wire [4:0] due_load  = pending_load + {2'b00, new_load};
    wire [4:0] due_slots = pending_slots + {2'b00, new_slots};

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_load      <= 5'd0;
            pending_slots     <= 5'd0;
            sts_refused_load  <= 1'b0;
            sts_refused_slots <= 1'b0;
        end else begin
            pending_load      <= due_load - {4'd0, (due_load != 5'd0)};
            pending_slots     <= due_slots - {4'd0, (due_slots != 5'd0)};
            sts_refused_load  <= (due_load != 5'd0);
            sts_refused_slots <= (due_slots != 5'd0);
        end
    end

    assign refusal_pending = (pending_load != 5'd0) | (pending_slots != 5'd0) | (|decision_refuse);

endmodule
