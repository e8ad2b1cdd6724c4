// ============================================================================
// kmap_bank_input.v  Bank request FIFO with two-entry dispatch
// ============================================================================

module kmap_bank_input (
    input  wire        clk,
    input  wire        rst_n,

    // Request port
    input  wire        req_valid,
    input  wire [29:0] req_key,
    input  wire [9:0]  req_index,
    input  wire [16:0] req_in_index,
    input  wire [4:0]  req_offset,
    output reg         req_credit,

    // Dispatch
    input  wire [3:0]  sram_free,
    input  wire        dispatch_allowed,
    output wire [29:0] head_key,
    output wire [29:0] second_key,
    output wire        dispatch_valid,
    output wire        dispatch_second,
    output wire [29:0] dispatch_key,
    output wire [9:0]  dispatch_index,
    output wire [16:0] dispatch_in_index,
    output wire [4:0]  dispatch_offset,
    output wire        empty
);

    localparam DEPTH = 8;
    localparam WIDTH = 62;

    // Entry layout
    localparam KEY_LOW      = 0;
    localparam INDEX_LOW    = 30;
    localparam IN_INDEX_LOW = 40;
    localparam OFFSET_LOW   = 57;

    reg [WIDTH-1:0] entry [0:DEPTH-1];
    reg [3:0]       count;

    integer i;

    wire [WIDTH-1:0] request = {req_offset, req_in_index, req_index, req_key};

    // Dispatch choice
    wire [1:0] head_sram    = entry[0][INDEX_LOW +: 2];
    wire [1:0] second_sram  = entry[1][INDEX_LOW +: 2];
    wire       head_ready   = (count != 4'd0) & sram_free[head_sram];
    wire       second_ready = (count > 4'd1) & sram_free[second_sram];
    wire       take_head    = dispatch_allowed & head_ready;
    wire       take_second  = dispatch_allowed & ~head_ready & second_ready;
    wire       take         = take_head | take_second;

    wire [WIDTH-1:0] chosen = take_second ? entry[1] : entry[0];

    // Shift and fill
    wire [3:0] write_slot = count - {3'b000, take};

    always @(posedge clk) begin
        for (i = 0; i < DEPTH - 1; i = i + 1) begin
            if (req_valid && write_slot == i[3:0]) begin
                entry[i] <= request;
            end else if (take && (take_head || i > 0)) begin
                entry[i] <= entry[i + 1];
            end
        end
        if (req_valid && write_slot == DEPTH - 1) begin
            entry[DEPTH - 1] <= request;
        end
    end

    // Occupancy and credit
    always @(posedge clk) begin
        if (!rst_n) begin
            count      <= 4'd0;
            req_credit <= 1'b0;
        end else begin
            count      <= count + {3'b000, req_valid} - {3'b000, take};
            req_credit <= take;
        end
    end

    assign head_key          = entry[0][KEY_LOW +: 30];
    assign second_key        = entry[1][KEY_LOW +: 30];
    assign dispatch_valid    = take;
    assign dispatch_second   = take_second;
    assign dispatch_key      = chosen[KEY_LOW +: 30];
    assign dispatch_index    = chosen[INDEX_LOW +: 10];
    assign dispatch_in_index = chosen[IN_INDEX_LOW +: 17];
    assign dispatch_offset   = chosen[OFFSET_LOW +: 5];
    assign empty             = (count == 4'd0);

endmodule
