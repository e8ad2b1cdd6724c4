// ============================================================================
// kmap_inflight.v  In-flight request table of one bank
// ============================================================================

module kmap_inflight #(
    parameter INFLIGHT_ENTRIES = 12,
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
    input  wire [3:0]                       decision_accept,
    input  wire [3:0]                       decision_refuse,
    input  wire [4*INFLIGHT_ENTRIES-1:0]    decision_select,
    input  wire [39:0]                      decision_index,
    input  wire [67:0]                      decision_slot,

    // Result departure, registered with the result port
    input  wire [INFLIGHT_ENTRIES-1:0]      depart_select,
    input  wire                             depart_valid,
    input  wire                             depart_new,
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

    // Payload
    reg [29:0]           key         [0:ENTRIES-1];
    reg [16:0]           in_index    [0:ENTRIES-1];
    reg [4:0]            offset      [0:ENTRIES-1];
    reg [9:0]            index       [0:ENTRIES-1];
    reg [16:0]           slot        [0:ENTRIES-1];
    reg [ENTRY_BITS-1:0] owner_entry [0:ENTRIES-1];

    wire [ENTRIES-1:0] departed = depart_select & {ENTRIES{depart_valid}};

    // ------------------------------------------------------------------------
    // Same-key check against both FIFO heads
    // ------------------------------------------------------------------------
    reg [ENTRIES-1:0] head_match;
    reg [ENTRIES-1:0] second_match;

    always @* begin : key_check
        integer i;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            head_match[i]   = valid[i] & owner[i] & (key[i] == head_key);
            second_match[i] = valid[i] & owner[i] & (key[i] == second_key);
        end
    end

    wire [ENTRIES-1:0] match  = dispatch_valid ? (dispatch_second ? second_match : head_match) : {ENTRIES{1'b0}};
    wire               waiter = |match;

    // Owner outcome seen by a new waiter
    reg                  owner_known;
    reg                  owner_denied;
    reg [16:0]           owner_slot;
    reg                  owner_departs;
    reg                  owner_slot_returns;
    reg [ENTRY_BITS-1:0] match_entry;

    always @* begin : owner_lookup
        integer i;
        owner_known        = 1'b0;
        owner_denied       = 1'b0;
        owner_slot         = 17'd0;
        owner_departs      = 1'b0;
        owner_slot_returns = 1'b0;
        match_entry        = {ENTRY_BITS{1'b0}};
        for (i = 0; i < ENTRIES; i = i + 1) begin
            owner_known        = owner_known | (match[i] & known[i]);
            owner_denied       = owner_denied | (match[i] & denied[i]);
            owner_slot         = owner_slot | ({17{match[i]}} & slot[i]);
            owner_departs      = owner_departs | (match[i] & departed[i]);
            owner_slot_returns = owner_slot_returns | (match[i] & (slot_return_entry == i[ENTRY_BITS-1:0]));
            match_entry        = match_entry | ({ENTRY_BITS{match[i]}} & i[ENTRY_BITS-1:0]);
        end
    end

    // State of the new entry. The owner may publish its outcome in this same
    // cycle, so the departure and the slot return are bypassed.
    reg [2:0]  start_state;
    reg [16:0] start_slot;

    always @* begin
        start_slot = owner_slot;
        if (!waiter) begin
            start_state = PROBE;
        end else if (owner_departs && !depart_new) begin
            start_state = HIT;
            start_slot  = depart_slot;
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

    always @* begin : allocation
        integer i;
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
    reg [ENTRIES-1:0]    decided_accept;
    reg [ENTRIES-1:0]    decided_refuse;
    reg [ENTRIES*17-1:0] decided_slot;
    reg [ENTRIES*10-1:0] decided_index;

    always @* begin : decision_decode
        integer i;
        integer k;
        reg     here;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            decided_hit[i]            = 1'b0;
            decided_accept[i]         = 1'b0;
            decided_refuse[i]         = 1'b0;
            decided_slot[i*17 +: 17]  = 17'd0;
            decided_index[i*10 +: 10] = 10'd0;
            for (k = 0; k < 4; k = k + 1) begin
                here                      = decision_select[k*ENTRIES + i];
                decided_hit[i]            = decided_hit[i] | (here & decision_hit[k]);
                decided_accept[i]         = decided_accept[i] | (here & decision_accept[k]);
                decided_refuse[i]         = decided_refuse[i] | (here & decision_refuse[k]);
                decided_slot[i*17 +: 17]  = decided_slot[i*17 +: 17] | ({17{here}} & decision_slot[k*17 +: 17]);
                decided_index[i*10 +: 10] = decided_index[i*10 +: 10] | ({10{here}} & decision_index[k*10 +: 10]);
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
    reg [ENTRIES-1:0]    finish;
    reg [ENTRIES-1:0]    slot_load;
    reg [ENTRIES*17-1:0] slot_next;

    always @* begin : next_state
        integer i;
        integer m;
        reg     owner_left;
        reg     owner_refused;
        reg     owner_slot_back;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            valid_next[i]         = valid[i];
            state_next[i*3 +: 3]  = state[i];
            known_next[i]         = known[i];
            denied_next[i]        = denied[i];
            finish[i]             = 1'b0;
            slot_load[i]          = 1'b0;
            slot_next[i*17 +: 17] = slot_return_value;

            owner_left      = 1'b0;
            owner_refused   = 1'b0;
            for (m = 0; m < ENTRIES; m = m + 1) begin
                owner_left    = owner_left | ((owner_entry[i] == m[ENTRY_BITS-1:0]) & departed[m]);
                owner_refused = owner_refused | ((owner_entry[i] == m[ENTRY_BITS-1:0]) & valid[m] & denied[m]);
            end
            owner_slot_back = slot_return_valid & (slot_return_entry == owner_entry[i]);

            if (valid[i]) begin
                case (state[i])
                    PROBE: begin
                        if (decided_hit[i]) begin
                            state_next[i*3 +: 3]  = HIT;
                            known_next[i]         = 1'b1;
                            slot_load[i]          = 1'b1;
                            slot_next[i*17 +: 17] = decided_slot[i*17 +: 17];
                            finish[i]             = departed[i];
                        end else if (decided_accept[i]) begin
                            state_next[i*3 +: 3] = departed[i] ? SLOT : NEW;
                        end else if (decided_refuse[i]) begin
                            state_next[i*3 +: 3] = REFUSE;
                            denied_next[i]       = 1'b1;
                        end
                    end

                    WAIT: begin
                        if (owner_left && !depart_new) begin
                            state_next[i*3 +: 3]  = HIT;
                            slot_load[i]          = 1'b1;
                            slot_next[i*17 +: 17] = depart_slot;
                        end else if (owner_slot_back) begin
                            state_next[i*3 +: 3] = HIT;
                            slot_load[i]         = 1'b1;
                        end else if (owner_refused) begin
                            state_next[i*3 +: 3] = REFUSE;
                        end
                    end

                    HIT: begin
                        finish[i] = departed[i];
                    end

                    NEW: begin
                        if (departed[i]) begin
                            state_next[i*3 +: 3] = SLOT;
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

                    // A refused entry stays one cycle so that its waiters see it.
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
                slot_load[i]          = 1'b1;
                slot_next[i*17 +: 17] = start_slot;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin : control_registers
        integer i;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (!rst_n) begin
                valid[i]  <= 1'b0;
                owner[i]  <= 1'b0;
                state[i]  <= PROBE;
                known[i]  <= 1'b0;
                denied[i] <= 1'b0;
            end else begin
                valid[i]  <= valid_next[i];
                state[i]  <= state_next[i*3 +: 3];
                known[i]  <= known_next[i];
                denied[i] <= denied_next[i];
                if (allocate_now[i]) begin
                    owner[i] <= ~waiter;
                end
            end
        end
    end

    always @(posedge clk) begin : payload_registers
        integer i;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (allocate_now[i]) begin
                key[i]         <= dispatch_key;
                in_index[i]    <= dispatch_in_index;
                offset[i]      <= dispatch_offset;
                index[i]       <= dispatch_index;
                owner_entry[i] <= match_entry;
            end else if (decided_accept[i]) begin
                index[i] <= decided_index[i*10 +: 10];
            end
            if (slot_load[i]) begin
                slot[i] <= slot_next[i*17 +: 17];
            end
        end
    end

    // Age order, row i older than column j
    always @(posedge clk) begin : age_order
        integer i;
        integer j;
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
            assign entry_valid[g]             = valid[g];
            assign entry_ready_hit[g]         = valid[g] & (state[g] == HIT);
            assign entry_ready_new[g]         = valid[g] & (state[g] == NEW);
            assign entry_claim[g]             = valid[g] & ((state[g] == NEW) | (state[g] == SLOT) | (state[g] == WRITE));
            assign entry_slot[g*17 +: 17]     = slot[g];
            assign entry_key[g*30 +: 30]      = key[g];
            assign entry_in_index[g*17 +: 17] = in_index[g];
            assign entry_offset[g*5 +: 5]     = offset[g];
            assign entry_index[g*10 +: 10]    = index[g];
        end
    endgenerate

endmodule
