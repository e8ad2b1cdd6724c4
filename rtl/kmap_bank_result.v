// ============================================================================
// kmap_bank_result.v  Result select, credits and load limit
// ============================================================================

module kmap_bank_result #(
    parameter INFLIGHT_ENTRIES = 16,
    parameter ENTRY_BITS       = 4
) (
    input  wire                             clk,
    input  wire                             rst_n,

    // Finished entries
    input  wire [INFLIGHT_ENTRIES-1:0]      entry_ready_hit,
    input  wire [INFLIGHT_ENTRIES-1:0]      entry_ready_new,
    input  wire [INFLIGHT_ENTRIES-1:0]      entry_refused,
    input  wire [INFLIGHT_ENTRIES-1:0]      entry_reason_load,
    input  wire [INFLIGHT_ENTRIES*17-1:0]   entry_slot,
    input  wire [INFLIGHT_ENTRIES*30-1:0]   entry_key,
    input  wire [INFLIGHT_ENTRIES*17-1:0]   entry_in_index,
    input  wire [INFLIGHT_ENTRIES*5-1:0]    entry_offset,
    input  wire [INFLIGHT_ENTRIES*INFLIGHT_ENTRIES-1:0] entry_older,

    // Decisions of the four SRAMs
    input  wire [3:0]                       decision_hit,
    input  wire [3:0]                       decision_insert,
    input  wire [3:0]                       decision_full,
    input  wire [4*ENTRY_BITS-1:0]          decision_entry,
    input  wire [67:0]                      decision_slot,

    // Credits and limits
    input  wire                             res_credit,
    input  wire                             slot_credit,
    input  wire                             slot_exhausted,
    input  wire [9:0]                       cfg_load_limit,
    input  wire                             live_clear,

    // Result port
    output wire                             res_valid,
    output wire                             res_new,
    output reg  [29:0]                      res_key,
    output reg  [16:0]                      res_in_index,
    output reg  [4:0]                       res_offset,
    output reg  [16:0]                      res_slot,

    // Departure
    output wire [INFLIGHT_ENTRIES-1:0]      depart_select,
    output reg  [ENTRY_BITS-1:0]            depart_entry,
    output wire                             depart_new,
    output wire                             depart_wake,
    output wire                             depart_refuse,
    output wire                             depart_reason_load,

    // Status
    output reg                              sts_refused_load,
    output reg                              sts_refused_slots
);

    localparam ENTRIES        = INFLIGHT_ENTRIES;
    localparam [3:0] RESULT_CREDITS = 4'd8;
    localparam [2:0] COORD_CREDITS  = 3'd4;

    integer i;
    integer j;
    integer k;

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
    // Credits
    // ------------------------------------------------------------------------
    reg [3:0] result_credits;
    reg [2:0] coord_credits;

    wire result_credit_held = (result_credits != 4'd0);
    wire coord_credit_held  = (coord_credits != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            result_credits <= RESULT_CREDITS;
            coord_credits  <= COORD_CREDITS;
        end else begin
            result_credits <= result_credits - {3'b000, res_valid} + {3'b000, res_credit_return};
            coord_credits  <= coord_credits - {2'b00, res_new} + {2'b00, slot_credit_return};
        end
    end

    // ------------------------------------------------------------------------
    // Live count and load limit
    // ------------------------------------------------------------------------
    // Both limit checks for the next cycle are prepared from the registered
    // count, and the last accepted insert picks one, to keep the count-to-limit
    // compare out of the result path.
    reg [9:0] live_count;
    reg       full_now;
    reg       full_after_insert;
    reg       inserted_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            live_count        <= 10'd0;
            full_now          <= 1'b0;
            full_after_insert <= 1'b0;
            inserted_last     <= 1'b0;
        end else if (live_clear) begin
            live_count        <= 10'd0;
            full_now          <= (cfg_load_limit == 10'd0);
            full_after_insert <= (cfg_load_limit == 10'd0);
            inserted_last     <= 1'b0;
        end else begin
            live_count        <= live_count + {9'd0, res_new};
            full_now          <= ({1'b0, live_count} >= {1'b0, cfg_load_limit});
            full_after_insert <= ({1'b0, live_count} + 11'd1 >= {1'b0, cfg_load_limit});
            inserted_last     <= res_new;
        end
    end

    wire at_limit   = inserted_last ? full_after_insert : full_now;
    wire refuse_now = at_limit | exhausted;

    // ------------------------------------------------------------------------
    // Candidates: finished entries and this cycle's decisions
    // ------------------------------------------------------------------------
    reg [ENTRIES-1:0] decided_hit;
    reg [ENTRIES-1:0] decided_insert;
    reg [ENTRIES-1:0] decided_full;
    reg               here;

    always @* begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            decided_hit[i]    = 1'b0;
            decided_insert[i] = 1'b0;
            decided_full[i]   = 1'b0;
            for (k = 0; k < 4; k = k + 1) begin
                here              = (decision_entry[k*ENTRY_BITS +: ENTRY_BITS] == i[ENTRY_BITS-1:0]);
                decided_hit[i]    = decided_hit[i] | (here & decision_hit[k]);
                decided_insert[i] = decided_insert[i] | (here & decision_insert[k]);
                decided_full[i]   = decided_full[i] | (here & decision_full[k]);
            end
        end
    end

    wire [ENTRIES-1:0] candidate_hit     = entry_ready_hit | decided_hit;
    wire [ENTRIES-1:0] candidate_new     = entry_ready_new | decided_insert;
    wire [ENTRIES-1:0] candidate_refused = entry_refused | decided_full;
    wire [ENTRIES-1:0] refused_load      = entry_reason_load | decided_full;

    // An insert needs both credits, or none when it is refused.
    wire new_can_leave = refuse_now | (result_credit_held & coord_credit_held);

    wire [ENTRIES-1:0] eligible = (candidate_hit & {ENTRIES{result_credit_held}})
                                | (candidate_new & {ENTRIES{new_can_leave}})
                                | candidate_refused;

    // ------------------------------------------------------------------------
    // Oldest eligible entry
    // ------------------------------------------------------------------------
    reg [ENTRIES-1:0] select;
    reg               blocked;

    always @* begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            blocked = 1'b0;
            for (j = 0; j < ENTRIES; j = j + 1) begin
                blocked = blocked | (eligible[j] & entry_older[j*ENTRIES + i]);
            end
            select[i] = eligible[i] & ~blocked;
        end
    end

    wire leaves_hit     = |(select & candidate_hit);
    wire leaves_new     = |(select & candidate_new);
    wire leaves_refused = |(select & candidate_refused);
    wire leaves_load    = |(select & candidate_refused & refused_load);

    assign res_new            = leaves_new & ~refuse_now;
    assign res_valid          = leaves_hit | res_new;
    assign depart_select      = select;
    assign depart_new         = res_new;
    assign depart_refuse      = leaves_refused | (leaves_new & refuse_now);
    assign depart_reason_load = leaves_load | (leaves_new & at_limit);
    assign depart_wake        = leaves_hit | depart_refuse;

    // ------------------------------------------------------------------------
    // Result fields
    // ------------------------------------------------------------------------
    always @* begin
        res_key      = 30'd0;
        res_in_index = 17'd0;
        res_offset   = 5'd0;
        res_slot     = 17'd0;
        depart_entry = {ENTRY_BITS{1'b0}};
        for (i = 0; i < ENTRIES; i = i + 1) begin
            res_key      = res_key | ({30{select[i]}} & entry_key[i*30 +: 30]);
            res_in_index = res_in_index | ({17{select[i]}} & entry_in_index[i*17 +: 17]);
            res_offset   = res_offset | ({5{select[i]}} & entry_offset[i*5 +: 5]);
            res_slot     = res_slot | ({17{select[i] & entry_ready_hit[i]}} & entry_slot[i*17 +: 17]);
            depart_entry = depart_entry | ({ENTRY_BITS{select[i]}} & i[ENTRY_BITS-1:0]);
        end
        for (k = 0; k < 4; k = k + 1) begin
            res_slot = res_slot | ({17{decision_hit[k] & select[decision_entry[k*ENTRY_BITS +: ENTRY_BITS]]}} & decision_slot[k*17 +: 17]);
        end
    end

    // ------------------------------------------------------------------------
    // Refusal pulses
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            sts_refused_load  <= 1'b0;
            sts_refused_slots <= 1'b0;
        end else begin
            sts_refused_load  <= depart_refuse & depart_reason_load;
            sts_refused_slots <= depart_refuse & ~depart_reason_load;
        end
    end

endmodule
