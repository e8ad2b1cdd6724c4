// ============================================================================
// kmap_bank.v  Hash bank partition top
// ============================================================================

module kmap_bank #(
    parameter INFLIGHT_ENTRIES = 12
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        req_valid,
    input  wire [29:0] req_key,
    input  wire [9:0]  req_index,
    input  wire [16:0] req_in_index,
    input  wire [4:0]  req_offset,
    output wire        req_credit,
    output wire        res_valid,
    output wire        res_new,
    output wire [29:0] res_key,
    output wire [16:0] res_in_index,
    output wire [4:0]  res_offset,
    output wire [16:0] res_slot,
    input  wire        res_credit,
    input  wire        slot_valid,
    input  wire [16:0] slot_value,
    input  wire        slot_credit,
    input  wire        slot_exhausted,
    input  wire [3:0]  cfg_epoch,
    input  wire [9:0]  cfg_load_limit,
    input  wire        cfg_sweep,
    output reg         sts_idle,
    output wire        sts_sweeping,
    output wire        sts_refused_load,
    output wire        sts_refused_slots,
    // verilator lint_off UNUSEDSIGNAL
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]  scan_out
);

    localparam ENTRIES    = INFLIGHT_ENTRIES;
    localparam ENTRY_BITS = (INFLIGHT_ENTRIES > 16) ? 5 : 4;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    reg [3:0] epoch;

    always @(posedge clk) begin
        if (!rst_n) begin
            epoch <= 4'd0;
        end else begin
            epoch <= cfg_epoch;
        end
    end

    wire live_clear = cfg_sweep | (cfg_epoch != epoch);

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------
    wire       sweep_active;
    wire [7:0] sweep_row;

    kmap_sweep u_sweep (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (cfg_sweep),
        .active (sweep_active),
        .row    (sweep_row)
    );

    assign sts_sweeping = sweep_active;

    // ------------------------------------------------------------------------
    // Request FIFO
    // ------------------------------------------------------------------------
    wire [3:0]  sram_free;
    wire        dispatch_ready;
    wire [29:0] head_key;
    wire [29:0] second_key;
    wire        dispatch_valid;
    wire        dispatch_second;
    wire [29:0] dispatch_key;
    wire [9:0]  dispatch_index;
    wire [16:0] dispatch_in_index;
    wire [4:0]  dispatch_offset;
    wire        input_empty;

    kmap_bank_input u_input (
        .clk               (clk),
        .rst_n             (rst_n),
        .req_valid         (req_valid),
        .req_key           (req_key),
        .req_index         (req_index),
        .req_in_index      (req_in_index),
        .req_offset        (req_offset),
        .req_credit        (req_credit),
        .sram_free         (sram_free),
        .dispatch_allowed  (dispatch_ready),
        .head_key          (head_key),
        .second_key        (second_key),
        .dispatch_valid    (dispatch_valid),
        .dispatch_second   (dispatch_second),
        .dispatch_key      (dispatch_key),
        .dispatch_index    (dispatch_index),
        .dispatch_in_index (dispatch_in_index),
        .dispatch_offset   (dispatch_offset),
        .empty             (input_empty)
    );

    // ------------------------------------------------------------------------
    // In-flight table
    // ------------------------------------------------------------------------
    wire [ENTRY_BITS-1:0]      dispatch_entry;
    wire                       dispatch_waiter;

    wire [3:0]                 compare_active;
    wire [3:0]                 compare_hit;
    wire [3:0]                 compare_free;
    wire [3:0]                 compare_full;
    wire [4*ENTRY_BITS-1:0]    compare_entry;
    wire [67:0]                compare_slot;

    wire [3:0]                 decision_hit;
    wire [3:0]                 decision_continue;
    wire [3:0]                 decision_accept;
    wire [3:0]                 decision_stall;
    wire [3:0]                 decision_refuse;
    wire [4*ENTRIES-1:0]       decision_select;
    wire [4*ENTRY_BITS-1:0]    decision_entry;
    wire [39:0]                decision_index;
    wire [119:0]               decision_key;
    wire [39:0]                decision_start;
    wire [67:0]                decision_slot;
    wire [39:0]                next_index;
    wire                       coord_credit_held;

    wire [ENTRIES-1:0]         depart_select;
    wire [ENTRY_BITS-1:0]      depart_entry;
    wire                       refusal_pending;

    wire                       return_valid;
    wire [ENTRY_BITS-1:0]      return_entry;
    wire [16:0]                return_value;
    wire                       write_valid;
    wire [ENTRY_BITS-1:0]      write_entry;
    wire [9:0]                 write_index;
    wire [63:0]                write_data;

    wire [ENTRIES-1:0]         entry_valid;
    wire [ENTRIES-1:0]         entry_ready_hit;
    wire [ENTRIES-1:0]         entry_ready_new;
    wire [ENTRIES-1:0]         entry_claim;
    wire [ENTRIES*17-1:0]      entry_slot;
    wire [ENTRIES*30-1:0]      entry_key;
    wire [ENTRIES*17-1:0]      entry_in_index;
    wire [ENTRIES*5-1:0]       entry_offset;
    wire [ENTRIES*10-1:0]      entry_index;
    wire [ENTRIES*ENTRIES-1:0] entry_older;

    kmap_inflight #(
        .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES),
        .ENTRY_BITS       (ENTRY_BITS)
    ) u_inflight (
        .clk               (clk),
        .rst_n             (rst_n),
        .dispatch_valid    (dispatch_valid),
        .dispatch_second   (dispatch_second),
        .head_key          (head_key),
        .second_key        (second_key),
        .dispatch_key      (dispatch_key),
        .dispatch_index    (dispatch_index),
        .dispatch_in_index (dispatch_in_index),
        .dispatch_offset   (dispatch_offset),
        .dispatch_ready    (dispatch_ready),
        .dispatch_entry    (dispatch_entry),
        .dispatch_waiter   (dispatch_waiter),
        .decision_hit      (decision_hit),
        .decision_accept   (decision_accept),
        .decision_refuse   (decision_refuse),
        .decision_select   (decision_select),
        .decision_index    (decision_index),
        .decision_slot     (decision_slot),
        .depart_select     (depart_select),
        .depart_valid      (res_valid),
        .depart_new        (res_new),
        .depart_slot       (res_slot),
        .slot_return_valid (return_valid),
        .slot_return_entry (return_entry),
        .slot_return_value (return_value),
        .write_done_valid  (write_valid),
        .write_done_entry  (write_entry),
        .entry_valid       (entry_valid),
        .entry_ready_hit   (entry_ready_hit),
        .entry_ready_new   (entry_ready_new),
        .entry_claim       (entry_claim),
        .entry_slot        (entry_slot),
        .entry_key         (entry_key),
        .entry_in_index    (entry_in_index),
        .entry_offset      (entry_offset),
        .entry_index       (entry_index),
        .entry_older       (entry_older)
    );

    // ------------------------------------------------------------------------
    // Insert check and result register
    // ------------------------------------------------------------------------
    kmap_bank_result #(
        .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES),
        .ENTRY_BITS       (ENTRY_BITS)
    ) u_result (
        .clk                  (clk),
        .rst_n                (rst_n),
        .compare_active       (compare_active),
        .compare_hit          (compare_hit),
        .compare_free         (compare_free),
        .compare_full         (compare_full),
        .compare_entry        (compare_entry),
        .compare_slot         (compare_slot),
        .entry_ready_hit      (entry_ready_hit),
        .entry_ready_new      (entry_ready_new),
        .entry_slot           (entry_slot),
        .entry_key            (entry_key),
        .entry_in_index       (entry_in_index),
        .entry_offset         (entry_offset),
        .entry_older          (entry_older),
        .res_credit           (res_credit),
        .slot_credit          (slot_credit),
        .slot_exhausted       (slot_exhausted),
        .cfg_load_limit       (cfg_load_limit),
        .live_clear           (live_clear),
        .decision_accept      (decision_accept),
        .decision_stall       (decision_stall),
        .decision_refuse      (decision_refuse),
        .coord_credit_held    (coord_credit_held),
        .res_valid            (res_valid),
        .res_new              (res_new),
        .res_key              (res_key),
        .res_in_index         (res_in_index),
        .res_offset           (res_offset),
        .res_slot             (res_slot),
        .depart_select        (depart_select),
        .depart_entry         (depart_entry),
        .sts_refused_load     (sts_refused_load),
        .sts_refused_slots    (sts_refused_slots),
        .refusal_pending      (refusal_pending)
    );

    // ------------------------------------------------------------------------
    // Slot return and table write
    // ------------------------------------------------------------------------
    kmap_bank_slot #(
        .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES),
        .ENTRY_BITS       (ENTRY_BITS)
    ) u_slot (
        .clk          (clk),
        .rst_n        (rst_n),
        .epoch        (epoch),
        .depart_new   (res_new),
        .depart_entry (depart_entry),
        .slot_valid   (slot_valid),
        .slot_value   (slot_value),
        .entry_key    (entry_key),
        .entry_index  (entry_index),
        .return_valid (return_valid),
        .return_entry (return_entry),
        .return_value (return_value),
        .write_valid  (write_valid),
        .write_entry  (write_entry),
        .write_index  (write_index),
        .write_data   (write_data)
    );

    // ------------------------------------------------------------------------
    // Retry queue
    // ------------------------------------------------------------------------
    wire [3:0]              continue_taken;
    wire [3:0]              retry_push;
    wire [39:0]             retry_push_index;
    wire [3:0]              retry_valid;
    wire [4*ENTRY_BITS-1:0] retry_entry;
    wire [39:0]             retry_index;
    wire [119:0]            retry_key;
    wire [39:0]             retry_start;
    wire [3:0]              retry_taken;

    kmap_retry #(
        .ENTRY_BITS (ENTRY_BITS)
    ) u_retry (
        .clk             (clk),
        .rst_n           (rst_n),
        .push_valid      (retry_push),
        .push_entry      (decision_entry),
        .push_index      (retry_push_index),
        .push_key        (decision_key),
        .push_start      (decision_start),
        .push_hold       (decision_stall),
        .credit_held     (coord_credit_held),
        .candidate_valid (retry_valid),
        .candidate_entry (retry_entry),
        .candidate_index (retry_index),
        .candidate_key   (retry_key),
        .candidate_start (retry_start),
        .taken           (retry_taken)
    );

    // ------------------------------------------------------------------------
    // Probe lanes and SRAMs
    // ------------------------------------------------------------------------
    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_lane
            localparam PREVIOUS  = (g + 3) % 4;
            localparam FOLLOWING = (g + 1) % 4;

            wire        sram_enable;
            wire        sram_write;
            wire [7:0]  sram_row;
            wire [63:0] sram_write_data;
            wire [63:0] sram_read_data;

            // A continue that its SRAM cannot take waits in the retry queue.
            // A free position found without a coordinate credit is read again
            // from the retry queue once a credit is held.
            assign retry_push[g]                = (decision_continue[g] & ~continue_taken[FOLLOWING]) | decision_stall[g];
            assign retry_push_index[g*10 +: 10] = decision_stall[g] ? decision_index[g*10 +: 10] : next_index[g*10 +: 10];

            kmap_probe #(
                .SRAM_NUMBER      (g),
                .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES),
                .ENTRY_BITS       (ENTRY_BITS)
            ) u_probe (
                .clk               (clk),
                .rst_n             (rst_n),
                .epoch             (epoch),
                .sweep_active      (sweep_active),
                .sweep_row         (sweep_row),
                .write_valid       (write_valid & (write_index[1:0] == g)),
                .write_row         (write_index[9:2]),
                .write_data        (write_data),
                .retry_valid       (retry_valid[g]),
                .retry_entry       (retry_entry[g*ENTRY_BITS +: ENTRY_BITS]),
                .retry_index       (retry_index[g*10 +: 10]),
                .retry_key         (retry_key[g*30 +: 30]),
                .retry_start       (retry_start[g*10 +: 10]),
                .retry_taken       (retry_taken[g]),
                .continue_valid    (decision_continue[PREVIOUS]),
                .continue_entry    (decision_entry[PREVIOUS*ENTRY_BITS +: ENTRY_BITS]),
                .continue_index    (next_index[PREVIOUS*10 +: 10]),
                .continue_key      (decision_key[PREVIOUS*30 +: 30]),
                .continue_start    (decision_start[PREVIOUS*10 +: 10]),
                .continue_taken    (continue_taken[g]),
                .free              (sram_free[g]),
                .new_valid         (dispatch_valid & (dispatch_index[1:0] == g)),
                .new_entry         (dispatch_entry),
                .new_index         (dispatch_index),
                .new_key           (dispatch_key),
                .new_waiter        (dispatch_waiter),
                .claim_valid       (entry_claim),
                .claim_index       (entry_index),
                .sram_enable       (sram_enable),
                .sram_write        (sram_write),
                .sram_row          (sram_row),
                .sram_write_data   (sram_write_data),
                .sram_read_data    (sram_read_data),
                .compare_active    (compare_active[g]),
                .compare_hit       (compare_hit[g]),
                .compare_free      (compare_free[g]),
                .compare_full      (compare_full[g]),
                .compare_entry     (compare_entry[g*ENTRY_BITS +: ENTRY_BITS]),
                .compare_slot      (compare_slot[g*17 +: 17]),
                .decision_accept   (decision_accept[g]),
                .decision_hit      (decision_hit[g]),
                .decision_continue (decision_continue[g]),
                .decision_select   (decision_select[g*ENTRIES +: ENTRIES]),
                .decision_entry    (decision_entry[g*ENTRY_BITS +: ENTRY_BITS]),
                .decision_index    (decision_index[g*10 +: 10]),
                .decision_key      (decision_key[g*30 +: 30]),
                .decision_start    (decision_start[g*10 +: 10]),
                .decision_slot     (decision_slot[g*17 +: 17]),
                .next_index        (next_index[g*10 +: 10])
            );

            kmap_sram u_sram (
                .clk        (clk),
                .enable     (sram_enable),
                .write      (sram_write),
                .row        (sram_row),
                .write_data (sram_write_data),
                .read_data  (sram_read_data)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            sts_idle <= 1'b0;
        end else begin
            sts_idle <= ~req_valid & input_empty & ~(|entry_valid) & ~sweep_active & ~cfg_sweep & ~refusal_pending;
        end
    end

    // Scan chains are stitched after placement.
    assign scan_out = 4'b0000;

endmodule
