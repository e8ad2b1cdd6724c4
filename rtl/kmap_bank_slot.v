// ============================================================================
// kmap_bank_slot.v  Slot return order and table write
// ============================================================================

module kmap_bank_slot #(
    parameter INFLIGHT_ENTRIES = 12,
    parameter ENTRY_BITS       = 4
) (
    input  wire                           clk,
    input  wire                           rst_n,
    input  wire [3:0]                     epoch,

    // First inserts in result order
    input  wire                           depart_new,
    input  wire [ENTRY_BITS-1:0]          depart_entry,

    // Slot return port
    input  wire                           slot_valid,
    input  wire [16:0]                    slot_value,

    // Owner fields
    input  wire [INFLIGHT_ENTRIES*30-1:0] entry_key,
    input  wire [INFLIGHT_ENTRIES*10-1:0] entry_index,

    // Slot return to the owner
    output wire                           return_valid,
    output wire [ENTRY_BITS-1:0]          return_entry,
    output wire [16:0]                    return_value,

    // Table write, issued in the next cycle
    output reg                            write_valid,
    output reg  [ENTRY_BITS-1:0]          write_entry,
    output reg  [9:0]                     write_index,
    output reg  [63:0]                    write_data
);

    localparam ORDER_DEPTH = 1 << ENTRY_BITS;

    integer i;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    reg        slot_arrived;
    reg [16:0] slot_arrived_value;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_arrived <= 1'b0;
        end else begin
            slot_arrived <= slot_valid;
        end
    end

    always @(posedge clk) begin
        slot_arrived_value <= slot_value;
    end

    // ------------------------------------------------------------------------
    // Order of first inserts
    // ------------------------------------------------------------------------
    reg [ENTRY_BITS-1:0] order [0:ORDER_DEPTH-1];
    reg [ENTRY_BITS:0]   order_write;
    reg [ENTRY_BITS:0]   order_read;

    wire order_empty = (order_write == order_read);

    assign return_valid = slot_arrived & ~order_empty;
    assign return_entry = order[order_read[ENTRY_BITS-1:0]];
    assign return_value = slot_arrived_value;

    always @(posedge clk) begin
        if (!rst_n) begin
            order_write <= {(ENTRY_BITS+1){1'b0}};
            order_read  <= {(ENTRY_BITS+1){1'b0}};
        end else begin
            if (depart_new) begin
                order_write <= order_write + 1'b1;
            end
            if (return_valid) begin
                order_read <= order_read + 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (depart_new) begin
            order[order_write[ENTRY_BITS-1:0]] <= depart_entry;
        end
    end

    // ------------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------------
    reg [29:0] owner_key;
    reg [9:0]  owner_index;

    always @* begin
        owner_key   = 30'd0;
        owner_index = 10'd0;
        for (i = 0; i < INFLIGHT_ENTRIES; i = i + 1) begin
            if (return_entry == i[ENTRY_BITS-1:0]) begin
                owner_key   = entry_key[i*30 +: 30];
                owner_index = entry_index[i*10 +: 10];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= return_valid;
        end
    end

    always @(posedge clk) begin
        if (return_valid) begin
            write_entry <= return_entry;
            write_index <= owner_index;
            write_data  <= {12'd0, 1'b1, epoch, owner_key, slot_arrived_value};
        end
    end

endmodule
