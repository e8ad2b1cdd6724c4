// ============================================================================
// kmap_inflight.v  In-flight request table of one bank
// ============================================================================

module kmap_inflight #(
    parameter INFLIGHT_ENTRIES = 16,
    parameter ENTRY_BITS       = 4
) (
    input  wire                             clk,
    input  wire                             rst_n,

    // Dispatch
    input  wire                             dispatch_valid,
    input  wire                             dispatch_second,
    input  wire [29:0]                      head_key,
    input  wire [29:0]                      second_key,
    input  wire [29:0]                      dispatch_key,
    input  wire [9:0]                       dispatch_index,
    input  wire [16:0]                      dispatch_in_index,
    input  wire [4:0]                       dispatch_offset,
    output wire                             dispatch_ready,
    output reg  [ENTRY_BITS-1:0]            dispatch_entry,
    output wire                             dispatch_waiter,

    // Decisions of the four SRAMs
    input  wire [3:0]                       decision_hit,
    input  wire [3:0]                       decision_insert,
    input  wire [3:0]                       decision_full,
    input  wire [4*ENTRY_BITS-1:0]          decision_entry,
    input  wire [39:0]                      decision_index,
    input  wire [67:0]                      decision_slot,

    // Result departure
    input  wire [INFLIGHT_ENTRIES-1:0]      depart_select,
    input  wire                             depart_new,
    input  wire                             depart_wake,
    input  wire                             depart_refuse,
    input  wire                             depart_reason_load,
    input  wire [16:0]                      depart_slot,

    // Slot return and table write
    input  wire                             slot_return_valid,
    input  wire [ENTRY_BITS-1:0]            slot_return_entry,
    input  wire [16:0]                      slot_return_value,
    input  wire                             write_done_valid,
    input  wire [ENTRY_BITS-1:0]            write_done_entry,

    // Entry state
    output wire [INFLIGHT_ENTRIES-1:0]      entry_valid,
    output wire [INFLIGHT_ENTRIES-1:0]      entry_ready_hit,
    output wire [INFLIGHT_ENTRIES-1:0]      entry_ready_new,
    output wire [INFLIGHT_ENTRIES-1:0]      entry_refused,
    output wire [INFLIGHT_ENTRIES-1:0]      entry_reason_load,
    output wire [INFLIGHT_ENTRIES-1:0]      entry_claim,
    output wire [INFLIGHT_ENTRIES*17-1:0]   entry_slot,
    output wire [INFLIGHT_ENTRIES*30-1:0]   entry_key,
    output wire [INFLIGHT_ENTRIES*17-1:0]   entry_in_index,
    output wire [INFLIGHT_ENTRIES*5-1:0]    entry_offset,
    output wire [INFLIGHT_ENTRIES*10-1:0]   entry_index,
    output reg  [INFLIGHT_ENTRIES*INFLIGHT_ENTRIES-1:0] entry_older
);

    localparam ENTRIES = INFLIGHT_ENTRIES;

    // Probing entries never exceed the retry queue depth, so every continuing
    // probe finds a free retry slot.
    localparam PROBE_LIMIT = 8;

    // Entry states
    localparam [2:0] PROBE  = 3'd0;
    localparam [2:0] WAIT   = 3'd1;
    localparam [2:0] HIT    = 3'd2;
    localparam [2:0] NEW    = 3'd3;
    localparam [2:0] SLOT   = 3'd4;
    localparam [2:0] WRITE  = 3'd5;
    localparam [2:0] REFUSE = 3'd6;
    localparam [2:0] DONE   = 3'd7;

    // Control
    reg                  valid       [0:ENTRIES-1];
    reg                  owner       [0:ENTRIES-1];
    reg [2:0]            state       [0:ENTRIES-1];
    reg                  known       [0:ENTRIES-1];
    reg                  denied      [0:ENTRIES-1];
    reg                  reason_load [0:ENTRIES-1];

    // Payload
    reg [29:0]           key         [0:ENTRIES-1];
    reg [16:0]           in_index    [0:ENTRIES-1];
    reg [4:0]            offset      [0:ENTRIES-1];
    reg [9:0]            index       [0:ENTRIES-1];
    reg [16:0]           slot        [0:ENTRIES-1];
    reg [ENTRY_BITS-1:0] owner_entry [0:ENTRIES-1];

    integer i;
    integer j;
    integer k;

    // ------------------------------------------------------------------------
    // Same-key check against both FIFO heads
    // ------------------------------------------------------------------------
    reg [ENTRIES-1:0] head_match;
    reg [ENTRIES-1:0] second_match;

    always @* begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            head_match[i]   = valid[i] & owner[i] & (key[i] == head_key);
            second_match[i] = valid[i] & owner[i] & (key[i] == second_key);
        end
    end

    wire [ENTRIES-1:0] match = dispatch_valid ? (dispatch_second ? second_match : head_match) : {ENTRIES{1'b0}};
    wire               waiter = |match;

    // Owner outcome seen by a new waiter
    reg                  owner_known;
    reg                  owner_denied;
    reg                  owner_reason_load;
    reg [16:0]           owner_slot;
    reg                  owner_departs;
    reg                  owner_slot_returns;
    reg [ENTRY_BITS-1:0] match_entry;

    always @* begin
        owner_known        = 1'b0;
        owner_denied       = 1'b0;
        owner_reason_load  = 1'b0;
        owner_slot         = 17'd0;
        owner_departs      = 1'b0;
        owner_slot_returns = 1'b0;
        match_entry        = {ENTRY_BITS{1'b0}};
        for (i = 0; i < ENTRIES; i = i + 1) begin
            owner_known        = owner_known | (match[i] & known[i]);
            owner_denied       = owner_denied | (match[i] & denied[i]);
            owner_reason_load  = owner_reason_load | (match[i] & reason_load[i]);
            owner_slot         = owner_slot | ({17{match[i]}} & slot[i]);
            owner_departs      = owner_departs | (match[i] & depart_select[i]);
            owner_slot_returns = owner_slot_returns | (match[i] & (slot_return_entry == i[ENTRY_BITS-1:0]));
            match_entry        = match_entry | ({ENTRY_BITS{match[i]}} & i[ENTRY_BITS-1:0]);
        end
    end

    // State of the new entry. The owner may publish its outcome in this same
    // cycle, so the departure and the slot return are bypassed.
    reg [2:0]  start_state;
    reg [16:0] start_slot;
    reg        start_reason_load;

    always @* begin
        start_slot        = owner_slot;
        start_reason_load = owner_reason_load;
        if (!waiter) begin
            start_state = PROBE;
        end else if (owner_departs && depart_wake) begin
            start_state       = depart_refuse ? REFUSE : HIT;
            start_slot        = depart_slot;
            start_reason_load = depart_reason_load;
        end else if (owner_slot_returns && slot_return_valid) begin
            start_state = HIT;
            start_slot  = slot_return_value;
        end else if (owner_known) begin
            start_state = HIT;
        end else if (owner_denied) begin
            start_state = REFUSE;
        end else begin
            start_state = WAIT;
        end
    end

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------
    reg [ENTRIES-1:0] allocate;
    reg               free_found;
    reg [4:0]         probing_count;

    always @* begin
        allocate       = {ENTRIES{1'b0}};
        free_found     = 1'b0;
        dispatch_entry = {ENTRY_BITS{1'b0}};
        probing_count  = 5'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (!valid[i] && !free_found) begin
                allocate[i]    = 1'b1;
                free_found     = 1'b1;
                dispatch_entry = i[ENTRY_BITS-1:0];
            end
            probing_count = probing_count + {4'd0, valid[i] & (state[i] == PROBE)};
        end
    end

    wire [ENTRIES-1:0] allocate_now = allocate & {ENTRIES{dispatch_valid}};

    assign dispatch_ready  = free_found & (probing_count < PROBE_LIMIT);
    assign dispatch_waiter = waiter;

    // ------------------------------------------------------------------------
    // Decisions per entry
    // ------------------------------------------------------------------------
    reg [ENTRIES-1:0]    decided_hit;
    reg [ENTRIES-1:0]    decided_insert;
    reg [ENTRIES-1:0]    decided_full;
    reg [ENTRIES*17-1:0] decided_slot;
    reg [ENTRIES*10-1:0] decided_index;
    reg                  here;

    always @* begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            decided_hit[i]            = 1'b0;
            decided_insert[i]         = 1'b0;
            decided_full[i]           = 1'b0;
            decided_slot[i*17 +: 17]  = 17'd0;
            decided_index[i*10 +: 10] = 10'd0;
            for (k = 0; k < 4; k = k + 1) begin
                here                      = (decision_entry[k*ENTRY_BITS +: ENTRY_BITS] == i[ENTRY_BITS-1:0]);
                decided_hit[i]            = decided_hit[i] | (here & decision_hit[k]);
                decided_insert[i]         = decided_insert[i] | (here & decision_insert[k]);
                decided_full[i]           = decided_full[i] | (here & decision_full[k]);
                decided_slot[i*17 +: 17]  = decided_slot[i*17 +: 17] | ({17{here & decision_hit[k]}} & decision_slot[k*17 +: 17]);
                decided_index[i*10 +: 10] = decided_index[i*10 +: 10] | ({10{here & decision_insert[k]}} & decision_index[k*10 +: 10]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------
    reg [ENTRIES-1:0]    valid_next;
    reg [ENTRIES*3-1:0]  state_next;
    reg [ENTRIES-1:0]    known_next;
    reg [ENTRIES-1:0]    denied_next;
    reg [ENTRIES-1:0]    reason_next;
    reg [ENTRIES-1:0]    finish;
    reg [ENTRIES-1:0]    slot_load;
    reg [ENTRIES*17-1:0] slot_next;
    reg                  wake_depart;
    reg                  wake_slot;

    always @* begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            valid_next[i]          = valid[i];
            state_next[i*3 +: 3]   = state[i];
            known_next[i]          = known[i];
            denied_next[i]         = denied[i];
            reason_next[i]         = reason_load[i];
            finish[i]              = 1'b0;
            slot_load[i]           = 1'b0;
            slot_next[i*17 +: 17]  = slot_return_value;
            wake_depart            = depart_wake & depart_select[owner_entry[i]];
            wake_slot              = slot_return_valid & (slot_return_entry == owner_entry[i]);

            if (valid[i]) begin
                case (state[i])
                    PROBE: begin
                        if (decided_hit[i]) begin
                            state_next[i*3 +: 3]  = HIT;
                            known_next[i]         = 1'b1;
                            slot_load[i]          = 1'b1;
                            slot_next[i*17 +: 17] = decided_slot[i*17 +: 17];
                            finish[i]             = depart_select[i];
                        end else if (decided_insert[i]) begin
                            state_next[i*3 +: 3] = (depart_select[i] & depart_new) ? SLOT : NEW;
                            if (depart_select[i] && depart_refuse) begin
                                finish[i]      = 1'b1;
                                denied_next[i] = 1'b1;
                                reason_next[i] = depart_reason_load;
                            end
                        end else if (decided_full[i]) begin
                            state_next[i*3 +: 3] = REFUSE;
                            reason_next[i]       = 1'b1;
                            if (depart_select[i]) begin
                                finish[i]      = 1'b1;
                                denied_next[i] = 1'b1;
                            end
                        end
                    end

                    WAIT: begin
                        if (wake_depart) begin
                            state_next[i*3 +: 3]  = depart_refuse ? REFUSE : HIT;
                            reason_next[i]        = depart_reason_load;
                            slot_load[i]          = 1'b1;
                            slot_next[i*17 +: 17] = depart_slot;
                        end else if (wake_slot) begin
                            state_next[i*3 +: 3] = HIT;
                            slot_load[i]         = 1'b1;
                        end
                    end

                    HIT: begin
                        finish[i] = depart_select[i];
                    end

                    NEW: begin
                        if (depart_select[i] && depart_new) begin
                            state_next[i*3 +: 3] = SLOT;
                        end else if (depart_select[i]) begin
                            finish[i]      = 1'b1;
                            denied_next[i] = 1'b1;
                            reason_next[i] = depart_reason_load;
                        end
                    end

                    SLOT: begin
                        if (slot_return_valid && slot_return_entry == i[ENTRY_BITS-1:0]) begin
                            state_next[i*3 +: 3] = WRITE;
                            known_next[i]        = 1'b1;
                            slot_load[i]         = 1'b1;
                        end
                    end

                    WRITE: begin
                        finish[i] = write_done_valid & (write_done_entry == i[ENTRY_BITS-1:0]);
                    end

                    REFUSE: begin
                        if (depart_select[i]) begin
                            finish[i]      = 1'b1;
                            denied_next[i] = 1'b1;
                        end
                    end

                    default: begin
                        finish[i] = 1'b1;
                    end
                endcase
            end

            // An entry that a dispatch check matches stays one more cycle.
            if (finish[i]) begin
                if (match[i]) begin
                    state_next[i*3 +: 3] = DONE;
                end else begin
                    valid_next[i] = 1'b0;
                end
            end

            if (allocate_now[i]) begin
                valid_next[i]         = 1'b1;
                state_next[i*3 +: 3]  = start_state;
                known_next[i]         = 1'b0;
                denied_next[i]        = 1'b0;
                reason_next[i]        = start_reason_load;
                slot_load[i]          = 1'b1;
                slot_next[i*17 +: 17] = start_slot;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (!rst_n) begin
                valid[i]       <= 1'b0;
                owner[i]       <= 1'b0;
                state[i]       <= PROBE;
                known[i]       <= 1'b0;
                denied[i]      <= 1'b0;
                reason_load[i] <= 1'b0;
            end else begin
                valid[i]       <= valid_next[i];
                state[i]       <= state_next[i*3 +: 3];
                known[i]       <= known_next[i];
                denied[i]      <= denied_next[i];
                reason_load[i] <= reason_next[i];
                if (allocate_now[i]) begin
                    owner[i] <= ~waiter;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (allocate_now[i]) begin
                key[i]         <= dispatch_key;
                in_index[i]    <= dispatch_in_index;
                offset[i]      <= dispatch_offset;
                index[i]       <= dispatch_index;
                owner_entry[i] <= match_entry;
            end else if (decided_insert[i]) begin
                index[i] <= decided_index[i*10 +: 10];
            end
            if (slot_load[i]) begin
                slot[i] <= slot_next[i*17 +: 17];
            end
        end
    end

    // Age order, row i older than column j
    always @(posedge clk) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            for (j = 0; j < ENTRIES; j = j + 1) begin
                if (!rst_n || i == j) begin
                    entry_older[i*ENTRIES + j] <= 1'b0;
                end else if (allocate_now[j]) begin
                    entry_older[i*ENTRIES + j] <= valid[i];
                end else if (allocate_now[i]) begin
                    entry_older[i*ENTRIES + j] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    genvar g;

    generate
        for (g = 0; g < ENTRIES; g = g + 1) begin : g_entry
            assign entry_valid[g]              = valid[g];
            assign entry_ready_hit[g]          = valid[g] & (state[g] == HIT);
            assign entry_ready_new[g]          = valid[g] & (state[g] == NEW);
            assign entry_refused[g]            = valid[g] & (state[g] == REFUSE);
            assign entry_reason_load[g]        = reason_load[g];
            assign entry_claim[g]              = valid[g] & ((state[g] == NEW) | (state[g] == SLOT) | (state[g] == WRITE));
            assign entry_slot[g*17 +: 17]      = slot[g];
            assign entry_key[g*30 +: 30]       = key[g];
            assign entry_in_index[g*17 +: 17]  = in_index[g];
            assign entry_offset[g*5 +: 5]      = offset[g];
            assign entry_index[g*10 +: 10]     = index[g];
        end
    endgenerate

endmodule
