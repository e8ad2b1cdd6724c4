// ============================================================================
// kmap_pair_out.v  Lane result FIFOs and pair output stages
// ============================================================================

module kmap_pair_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_enable,

    // Results from the allocator, lane b carries bank b
    input  wire [7:0]   in_valid,
    input  wire [135:0] in_in_index,
    input  wire [135:0] in_slot,
    input  wire [39:0]  in_offset,
    output wire [7:0]   res_credit,

    // Pair port
    output wire [7:0]   pair_valid,
    input  wire         pair_ready,
    output wire [135:0] pair_in_index,
    output wire [135:0] pair_out_slot,
    output wire [39:0]  pair_offset,

    output wire [7:0]   sent,
    output wire         idle
);

    localparam RESULT_CREDITS = 8;
    localparam WIDTH          = 17 + 17 + 5;

    wire       ready_effective;
    wire [7:0] lane_idle;

    assign ready_effective = pair_ready & port_enable;

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_lane
            reg              main_valid;
            reg  [WIDTH-1:0] main_data;
            reg              skid_valid;
            reg  [WIDTH-1:0] skid_data;
            reg              credit_pulse;
            reg              sent_pulse;

            wire             head_valid;
            wire [WIDTH-1:0] head_data;
            wire [WIDTH-1:0] in_data;
            wire             room;
            wire             bypass;
            wire             pop;
            wire             push;
            wire             stage_valid;
            wire [WIDTH-1:0] stage_data;
            wire             take;

            assign in_data = {in_in_index[17*l +: 17], in_slot[17*l +: 17], in_offset[5*l +: 5]};

            // Lane FIFO, bypassed when empty
            assign room   = ~skid_valid;
            assign bypass = in_valid[l] & ~head_valid & room;
            assign pop    = head_valid & room;
            assign push   = in_valid[l] & ~bypass;

            kmap_fifo #(
                .WIDTH        (WIDTH),
                .DEPTH        (RESULT_CREDITS),
                .POINTER_BITS (3)
            ) u_fifo (
                .clk        (clk),
                .rst_n      (rst_n),
                .push       (push),
                .push_data  (in_data),
                .pop        (pop),
                .head_valid (head_valid),
                .head_data  (head_data)
            );

            assign stage_valid = pop | bypass;
            assign stage_data  = pop ? head_data : in_data;

            // Output stage, main entry loads straight from the ready pin
            assign take = ~main_valid | ready_effective;

            always @(posedge clk) begin
                if (!rst_n) begin
                    main_valid <= 1'b0;
                    skid_valid <= 1'b0;
                end else if (take) begin
                    main_valid <= skid_valid | stage_valid;
                    skid_valid <= 1'b0;
                end else if (stage_valid) begin
                    skid_valid <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (take) begin
                    main_data <= skid_valid ? skid_data : stage_data;
                end
            end

            always @(posedge clk) begin
                if (!skid_valid) begin
                    skid_data <= stage_data;
                end
            end

            // Credit and sent pulses
            always @(posedge clk) begin
                if (!rst_n) begin
                    credit_pulse <= 1'b0;
                    sent_pulse   <= 1'b0;
                end else begin
                    credit_pulse <= stage_valid;
                    sent_pulse   <= main_valid & ready_effective;
                end
            end

            assign res_credit[l] = credit_pulse;
            assign sent[l]       = sent_pulse;

            assign pair_valid[l]            = main_valid & port_enable;
            assign pair_in_index[17*l +: 17] = main_data[38:22];
            assign pair_out_slot[17*l +: 17] = main_data[21:5];
            assign pair_offset[5*l +: 5]     = main_data[4:0];

            assign lane_idle[l] = ~head_valid & ~main_valid & ~skid_valid;
        end
    endgenerate

    assign idle = &lane_idle;

endmodule
