// ============================================================================
// kmap_slot_alloc.v  Dense output slot allocator and slot return
// ============================================================================

module kmap_slot_alloc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,

    // First inserts from the banks
    input  wire [7:0]   res_valid,
    input  wire [7:0]   res_new,
    input  wire [239:0] res_key,

    // New keys to the coordinate FIFOs, one per bank
    output wire [7:0]   coord_push,
    output wire [239:0] coord_key,
    output wire [135:0] coord_slot,

    // Slot return to the banks and their lanes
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

    wire [7:0]   flag_new;
    wire [239:0] flag_key;
    wire [7:0]   transfer_busy;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_flag
            reg         new_register;
            reg  [29:0] key_register;

            wire        source_new;
            wire [29:0] source_key;

            if (FAR_BANKS[b]) begin : g_far
                reg        transfer_new;
                reg [29:0] transfer_key;

                // Transfer stage across the outer column
                always @(posedge clk) begin
                    if (!rst_n) begin
                        transfer_new <= 1'b0;
                    end else begin
                        transfer_new <= res_valid[b] & res_new[b];
                    end
                end

                always @(posedge clk) begin
                    transfer_key <= res_key[30*b +: 30];
                end

                assign source_new       = transfer_new;
                assign source_key       = transfer_key;
                assign transfer_busy[b] = transfer_new;
            end else begin : g_near
                assign source_new       = res_valid[b] & res_new[b];
                assign source_key       = res_key[30*b +: 30];
                assign transfer_busy[b] = 1'b0;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    new_register <= 1'b0;
                end else begin
                    new_register <= source_new;
                end
            end

            // Keys and slots load without an enable, as their valid flags
            // qualify every use
            always @(posedge clk) begin
                key_register <= source_key;
            end

            assign flag_new[b]          = new_register;
            assign flag_key[30*b +: 30] = key_register;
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
    // Slot assignment and return
    // ------------------------------------------------------------------------

    wire [7:0] assigned_busy;
    wire [7:0] return_busy;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_assign
            reg         assigned_valid;
            reg  [16:0] assigned_slot;

            wire [3:0]  lower;
            wire [16:0] given;

            // Lane order within the cycle
            if (b == 0) begin : g_first
                assign lower = 4'd0;
            end else begin : g_rest
                assign lower = popcount8({{(8-b){1'b0}}, flag_new[b-1:0]});
            end

            assign given = counter + {13'd0, lower};

            // The coordinate FIFO takes the new key in the cycle its slot is
            // given, one cycle ahead of the pair.
            assign coord_push[b]          = flag_new[b];
            assign coord_key[30*b +: 30]  = flag_key[30*b +: 30];
            assign coord_slot[17*b +: 17] = given;

            always @(posedge clk) begin
                if (!rst_n) begin
                    assigned_valid <= 1'b0;
                end else begin
                    assigned_valid <= flag_new[b];
                end
            end

            always @(posedge clk) begin
                assigned_slot <= given;
            end

            assign assigned_busy[b] = assigned_valid;

            // Slot return, one more stage to the outer columns
            if (FAR_BANKS[b]) begin : g_far_return
                reg        return_valid;
                reg [16:0] return_value;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        return_valid <= 1'b0;
                    end else begin
                        return_valid <= assigned_valid;
                    end
                end

                always @(posedge clk) begin
                    return_value <= assigned_slot;
                end

                assign slot_valid[b]          = return_valid;
                assign slot_value[17*b +: 17] = return_value;
                assign return_busy[b]         = return_valid;
            end else begin : g_near_return
                assign slot_valid[b]          = assigned_valid;
                assign slot_value[17*b +: 17] = assigned_slot;
                assign return_busy[b]         = 1'b0;
            end
        end
    endgenerate

    assign slot_exhausted = exhausted;
    assign slot_count     = counter;

    assign idle = ~(|transfer_busy) & ~(|flag_new) & ~(|assigned_busy) & ~(|return_busy);

endmodule
