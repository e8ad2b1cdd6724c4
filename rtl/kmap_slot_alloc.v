// ============================================================================
// kmap_slot_alloc.v  Dense output slot allocator and slot return
// ============================================================================

module kmap_slot_alloc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,

    // Bank result ports
    input  wire [7:0]   res_valid,
    input  wire [7:0]   res_new,
    input  wire [239:0] res_key,
    input  wire [135:0] res_in_index,
    input  wire [39:0]  res_offset,
    input  wire [135:0] res_slot,

    // Allocated results, one per bank
    output wire [7:0]   out_valid,
    output wire [7:0]   out_new,
    output wire [239:0] out_key,
    output wire [135:0] out_in_index,
    output wire [39:0]  out_offset,
    output wire [135:0] out_slot,

    // Slot return to the banks
    output wire [7:0]   slot_valid,
    output wire [135:0] slot_value,

    output wire         slot_exhausted,
    output wire [16:0]  slot_count,
    output wire         idle
);

    localparam INFLIGHT_ENTRIES = 12;
    localparam [16:0] EXHAUSTED_ABOVE = 17'h1FFFF - 8 * INFLIGHT_ENTRIES + 1;

    // Columns 0 and 3 sit farthest from the spine centre
    localparam [7:0] FAR_BANKS = 8'b1100_0011;

    localparam RESULT_WIDTH = 30 + 17 + 5 + 17;

    function [3:0] popcount8;
        input [7:0] value;
        integer i;
        begin
            popcount8 = 4'd0;
            for (i = 0; i < 8; i = i + 1) begin
                popcount8 = popcount8 + {3'd0, value[i]};
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // First-insert flags at the allocator
    // ------------------------------------------------------------------------

    wire [7:0]   flag_valid;
    wire [7:0]   flag_new;
    wire [551:0] flag_result;
    wire [7:0]   transfer_busy;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_flag
            reg                     valid_register;
            reg                     new_register;
            reg  [RESULT_WIDTH-1:0] result_register;

            wire                    source_valid;
            wire                    source_new;
            wire [RESULT_WIDTH-1:0] source_result;

            if (FAR_BANKS[b]) begin : g_far
                reg                    transfer_valid;
                reg                    transfer_new;
                reg [RESULT_WIDTH-1:0] transfer_result;

                // Transfer stage across the outer column
                always @(posedge clk) begin
                    if (!rst_n) begin
                        transfer_valid <= 1'b0;
                        transfer_new   <= 1'b0;
                    end else begin
                        transfer_valid <= res_valid[b];
                        transfer_new   <= res_valid[b] & res_new[b];
                    end
                end

                always @(posedge clk) begin
                    if (res_valid[b]) begin
                        transfer_result <= {res_key[30*b +: 30], res_in_index[17*b +: 17],
                                            res_offset[5*b +: 5], res_slot[17*b +: 17]};
                    end
                end

                assign source_valid     = transfer_valid;
                assign source_new       = transfer_new;
                assign source_result    = transfer_result;
                assign transfer_busy[b] = transfer_valid;
            end else begin : g_near
                assign source_valid     = res_valid[b];
                assign source_new       = res_valid[b] & res_new[b];
                assign source_result    = {res_key[30*b +: 30], res_in_index[17*b +: 17],
                                           res_offset[5*b +: 5], res_slot[17*b +: 17]};
                assign transfer_busy[b] = 1'b0;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_register <= 1'b0;
                    new_register   <= 1'b0;
                end else begin
                    valid_register <= source_valid;
                    new_register   <= source_new;
                end
            end

            always @(posedge clk) begin
                if (source_valid) begin
                    result_register <= source_result;
                end
            end

            assign flag_valid[b]                            = valid_register;
            assign flag_new[b]                              = new_register;
            assign flag_result[RESULT_WIDTH*b +: RESULT_WIDTH] = result_register;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slot counter loop
    // ------------------------------------------------------------------------

    reg  [16:0] counter;
    reg         exhausted;

    wire [3:0]  total;
    wire [16:0] counter_next;

    assign total        = popcount8(flag_new);
    assign counter_next = clear ? 17'd0 : counter + {13'd0, total};

    always @(posedge clk) begin
        if (!rst_n) begin
            counter   <= 17'd0;
            exhausted <= 1'b0;
        end else begin
            counter   <= counter_next;
            exhausted <= ~clear & (exhausted | (counter_next > EXHAUSTED_ABOVE));
        end
    end

    // ------------------------------------------------------------------------
    // Allocated result and slot return
    // ------------------------------------------------------------------------

    wire [7:0] return_busy;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_allocate
            reg         valid_register;
            reg         new_register;
            reg  [29:0] key_register;
            reg  [16:0] in_index_register;
            reg  [4:0]  offset_register;
            reg  [16:0] slot_register;

            wire [RESULT_WIDTH-1:0] result;
            wire [3:0]              lower;
            wire [16:0]             given;

            assign result = flag_result[RESULT_WIDTH*b +: RESULT_WIDTH];

            // Lane order within the cycle
            if (b == 0) begin : g_first
                assign lower = 4'd0;
            end else begin : g_rest
                assign lower = popcount8({{(8-b){1'b0}}, flag_new[b-1:0]});
            end

            assign given = counter + {13'd0, lower};

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_register <= 1'b0;
                    new_register   <= 1'b0;
                end else begin
                    valid_register <= flag_valid[b];
                    new_register   <= flag_new[b];
                end
            end

            always @(posedge clk) begin
                if (flag_valid[b]) begin
                    key_register      <= result[68:39];
                    in_index_register <= result[38:22];
                    offset_register   <= result[21:17];
                    slot_register     <= flag_new[b] ? given : result[16:0];
                end
            end

            assign out_valid[b]             = valid_register;
            assign out_new[b]               = new_register;
            assign out_key[30*b +: 30]      = key_register;
            assign out_in_index[17*b +: 17] = in_index_register;
            assign out_offset[5*b +: 5]     = offset_register;
            assign out_slot[17*b +: 17]     = slot_register;

            // Slot return, one more stage to the outer columns
            if (FAR_BANKS[b]) begin : g_far_return
                reg        return_valid;
                reg [16:0] return_value;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        return_valid <= 1'b0;
                    end else begin
                        return_valid <= new_register;
                    end
                end

                always @(posedge clk) begin
                    if (new_register) begin
                        return_value <= slot_register;
                    end
                end

                assign slot_valid[b]          = return_valid;
                assign slot_value[17*b +: 17] = return_value;
                assign return_busy[b]         = return_valid;
            end else begin : g_near_return
                assign slot_valid[b]          = new_register;
                assign slot_value[17*b +: 17] = slot_register;
                assign return_busy[b]         = 1'b0;
            end
        end
    endgenerate

    assign slot_exhausted = exhausted;
    assign slot_count     = counter;

    assign idle = ~(|transfer_busy) & ~(|flag_valid) & ~(|out_valid) & ~(|return_busy);

endmodule
