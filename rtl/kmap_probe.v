// ============================================================================
// kmap_probe.v  Per-SRAM probe scheduler, compare and decision
// ============================================================================

module kmap_probe #(
    parameter SRAM_NUMBER      = 0,
    parameter INFLIGHT_ENTRIES = 12,
    parameter ENTRY_BITS       = 4
) (
    input  wire                           clk,
    input  wire                           rst_n,
    input  wire [3:0]                     epoch,

    // Sweep
    input  wire                           sweep_active,
    input  wire [7:0]                     sweep_row,

    // Table write
    input  wire                           write_valid,
    input  wire [7:0]                     write_row,
    input  wire [63:0]                    write_data,

    // Retry queue candidate
    input  wire                           retry_valid,
    input  wire [ENTRY_BITS-1:0]          retry_entry,
    input  wire [9:0]                     retry_index,
    input  wire [29:0]                    retry_key,
    input  wire [9:0]                     retry_start,
    output wire                           retry_taken,

    // Continue from the previous SRAM
    input  wire                           continue_valid,
    input  wire [ENTRY_BITS-1:0]          continue_entry,
    input  wire [9:0]                     continue_index,
    input  wire [29:0]                    continue_key,
    input  wire [9:0]                     continue_start,
    output wire                           continue_taken,

    // New request
    output wire                           free,
    input  wire                           new_valid,
    input  wire [ENTRY_BITS-1:0]          new_entry,
    input  wire [9:0]                     new_index,
    input  wire [29:0]                    new_key,
    input  wire                           new_waiter,

    // In-flight claims
    input  wire [INFLIGHT_ENTRIES-1:0]    claim_valid,
    input  wire [INFLIGHT_ENTRIES*10-1:0] claim_index,

    // SRAM
    output wire                           sram_enable,
    output wire                           sram_write,
    output wire [7:0]                     sram_row,
    output wire [63:0]                    sram_write_data,
    input  wire [63:0]                    sram_read_data,

    // Compare outcome, to the insert check and the result register
    output wire                           compare_active,
    output wire                           compare_hit,
    output wire                           compare_free,
    output wire                           compare_full,
    output reg  [ENTRY_BITS-1:0]          compare_entry,
    output wire [16:0]                    compare_slot,

    // Insert accepted one cycle earlier on this SRAM
    input  wire                           decision_accept,

    // Decision
    output reg                            decision_hit,
    output reg                            decision_continue,
    output reg  [INFLIGHT_ENTRIES-1:0]    decision_select,
    output reg  [ENTRY_BITS-1:0]          decision_entry,
    output reg  [9:0]                     decision_index,
    output reg  [29:0]                    decision_key,
    output reg  [9:0]                     decision_start,
    output reg  [16:0]                    decision_slot,
    output wire [9:0]                     next_index
);

    // Word layout
    localparam VALID_BIT = 51;
    localparam EPOCH_LOW = 47;
    localparam KEY_LOW   = 17;

    localparam [1:0] SRAM_SELECT = SRAM_NUMBER;

    // ------------------------------------------------------------------------
    // Scheduler: sweep, write, retry, continue, new request
    // ------------------------------------------------------------------------
    wire use_write    = ~sweep_active & write_valid;
    wire use_retry    = ~sweep_active & ~write_valid & retry_valid;
    wire use_continue = ~sweep_active & ~write_valid & ~retry_valid & continue_valid;
    wire use_new      = free & new_valid;

    assign free           = ~sweep_active & ~write_valid & ~retry_valid & ~continue_valid;
    assign retry_taken    = use_retry;
    assign continue_taken = use_continue;

    // SRAM access
    reg [7:0] read_row;

    always @* begin
        if (use_retry) begin
            read_row = retry_index[9:2];
        end else if (use_continue) begin
            read_row = continue_index[9:2];
        end else begin
            read_row = new_index[9:2];
        end
    end

    assign sram_enable     = sweep_active | write_valid | retry_valid | continue_valid | use_new;
    assign sram_write      = sweep_active | use_write;
    assign sram_row        = sweep_active ? sweep_row : (use_write ? write_row : read_row);
    assign sram_write_data = sweep_active ? 64'd0 : write_data;

    // ------------------------------------------------------------------------
    // Probe register
    // ------------------------------------------------------------------------
    reg        probe_valid;
    reg        probe_waiter;
    reg [9:0]  probe_index;
    reg [29:0] probe_key;
    reg [9:0]  probe_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            probe_valid  <= 1'b0;
            probe_waiter <= 1'b0;
        end else begin
            probe_valid  <= use_retry | use_continue | use_new;
            probe_waiter <= use_new & new_waiter;
        end
    end

    always @(posedge clk) begin
        if (use_retry) begin
            compare_entry <= retry_entry;
            probe_index   <= retry_index;
            probe_key     <= retry_key;
            probe_start   <= retry_start;
        end else if (use_continue) begin
            compare_entry <= continue_entry;
            probe_index   <= continue_index;
            probe_key     <= continue_key;
            probe_start   <= continue_start;
        end else if (use_new) begin
            compare_entry <= new_entry;
            probe_index   <= new_index;
            probe_key     <= new_key;
            probe_start   <= new_index;
        end
    end

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    // Bypasses from registers, settled while the SRAM is read
    wire row_claimed_last = decision_accept & (decision_index[9:2] == probe_index[9:2]);

    reg index_claimed;

    always @* begin : claim_search
        integer e;
        index_claimed = 1'b0;
        for (e = 0; e < INFLIGHT_ENTRIES; e = e + 1) begin
            index_claimed = index_claimed | (claim_valid[e] & (claim_index[e*10 +: 2] == SRAM_SELECT) & (claim_index[e*10+2 +: 8] == probe_index[9:2]));
        end
    end

    wire occupied = row_claimed_last | index_claimed;
    wire wrapped  = (probe_index + 10'd1) == probe_start;
    wire active   = probe_valid & ~probe_waiter;

    // Word check
    wire live      = sram_read_data[VALID_BIT] & (sram_read_data[EPOCH_LOW +: 4] == epoch);
    wire key_equal = (sram_read_data[KEY_LOW +: 30] == probe_key);
    wire hit       = live & key_equal;
    wire empty     = ~live & ~occupied;

    assign compare_active = active;
    assign compare_hit    = active & hit;
    assign compare_free   = active & ~hit & empty;
    assign compare_full   = active & ~hit & ~empty & wrapped;
    assign compare_slot   = sram_read_data[16:0];

    // ------------------------------------------------------------------------
    // Decision register
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            decision_hit      <= 1'b0;
            decision_continue <= 1'b0;
        end else begin
            decision_hit      <= compare_hit;
            decision_continue <= active & ~hit & ~empty & ~wrapped;
        end
    end

    // One-hot entry, so the in-flight table needs no decoder behind it
    always @(posedge clk) begin : entry_decode
        integer e;
        for (e = 0; e < INFLIGHT_ENTRIES; e = e + 1) begin
            if (!rst_n) begin
                decision_select[e] <= 1'b0;
            end else begin
                decision_select[e] <= active & (compare_entry == e[ENTRY_BITS-1:0]);
            end
        end
    end

    always @(posedge clk) begin
        decision_entry <= compare_entry;
        decision_index <= probe_index;
        decision_key   <= probe_key;
        decision_start <= probe_start;
        decision_slot  <= sram_read_data[16:0];
    end

    assign next_index = decision_index + 10'd1;

endmodule
