// ============================================================================
// kmap_coord_out.v  Coordinate FIFOs, collector and output stage
// ============================================================================

module kmap_coord_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         port_enable,

    // New keys and their slots from the allocator, one per bank
    input  wire [7:0]   in_valid,
    input  wire [239:0] in_key,
    input  wire [135:0] in_slot,
    output wire [7:0]   slot_credit,

    // Coordinate port
    output wire         coord_valid,
    input  wire         coord_ready,
    output wire [29:0]  coord_key,
    output wire [16:0]  coord_slot,

    output wire         sent,
    output wire         idle
);

    localparam       COORD_CREDITS = 4;
    localparam [2:0] EXTRA_ENTRIES = 3'd4;
    localparam       DEPTH         = COORD_CREDITS + EXTRA_ENTRIES;
    localparam       WIDTH         = 30 + 17;

    function [7:0] first_one8;
        input [7:0] value;
        integer i;
        reg found;
        begin
            first_one8 = 8'd0;
            found      = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                if (value[i] && !found) begin
                    first_one8[i] = 1'b1;
                    found         = 1'b1;
                end
            end
        end
    endfunction

    function [7:0] banks_above;
        input [7:0] winner;
        integer i;
        begin
            banks_above[0] = 1'b0;
            for (i = 1; i < 8; i = i + 1) begin
                banks_above[i] = banks_above[i-1] | winner[i-1];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Coordinate FIFOs
    // ------------------------------------------------------------------------

    wire [7:0]   head_valid;
    wire [375:0] head_data;
    wire [7:0]   pick;
    wire [7:0]   credit;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            reg  [2:0] owed;
            reg  [2:0] advanced;

            kmap_fifo #(
                .WIDTH        (WIDTH),
                .DEPTH        (DEPTH),
                .POINTER_BITS (3)
            ) u_fifo (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (in_valid[b]),
                .push_data  ({in_key[30*b +: 30], in_slot[17*b +: 17]}),
                .pop        (pick[b]),
                .head_valid (head_valid[b]),
                .head_data  (head_data[WIDTH*b +: WIDTH])
            );

            // A credit returns before its entry leaves while the extra
            // entries can still take every coordinate the bank may send, so
            // a backed-up stream does not hold the bank's inserts. Owed counts
            // stored entries whose credit is held here, advanced those whose
            // credit has already returned.
            assign credit[b] = ((owed != 3'd0) | in_valid[b]) &
                               (pick[b] | (advanced != EXTRA_ENTRIES));

            always @(posedge clk) begin
                if (!rst_n) begin
                    owed     <= 3'd0;
                    advanced <= 3'd0;
                end else begin
                    owed     <= owed + {2'b00, in_valid[b]} - {2'b00, credit[b]};
                    advanced <= advanced - {2'b00, pick[b]} + {2'b00, credit[b]};
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Round-robin collector
    // ------------------------------------------------------------------------

    reg              main_valid;
    reg  [WIDTH-1:0] main_data;
    reg              skid_valid;
    reg  [WIDTH-1:0] skid_data;
    reg              hold_valid;
    reg  [WIDTH-1:0] hold_data;
    reg  [7:0]       turn;
    reg  [7:0]       credit_pulse;
    reg              sent_pulse;
    reg  [WIDTH-1:0] collected;

    wire             room;
    wire             hold_room;
    wire [7:0]       masked;
    wire [7:0]       choice;
    wire             collect_valid;
    wire             stage_valid;
    wire             ready_effective;
    wire             take;
    wire             hold_clk;
    wire             main_clk;
    wire             skid_clk;

    assign room      = ~skid_valid;
    assign hold_room = ~hold_valid | room;
    assign masked    = head_valid & turn;
    assign choice    = (masked != 8'd0) ? first_one8(masked) : first_one8(head_valid);
    assign pick      = choice & {8{hold_room}};

    integer k;
    always @(*) begin
        collected = {WIDTH{1'b0}};
        for (k = 0; k < 8; k = k + 1) begin
            if (choice[k]) begin
                collected = collected | head_data[WIDTH*k +: WIDTH];
            end
        end
    end

    assign collect_valid = |pick;

    always @(posedge clk) begin
        if (!rst_n) begin
            turn <= 8'hFF;
        end else if (collect_valid) begin
            turn <= banks_above(pick);
        end
    end

    // Hold register at the centre. The collector's choice and data select
    // end here, so only a register drives the run to the coordinate pins.
    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (hold_room) begin
            hold_valid <= collect_valid;
        end
    end

    kmap_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (hold_room),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_data <= collected;
    end

    assign stage_valid = hold_valid & room;

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    assign ready_effective = coord_ready & port_enable;
    assign take            = ~main_valid | ready_effective;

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

    kmap_clock_gate u_main_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (main_clk)
    );

    kmap_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (~skid_valid),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge main_clk) begin
        main_data <= skid_valid ? skid_data : hold_data;
    end

    always @(posedge skid_clk) begin
        skid_data <= hold_data;
    end

    // Credit and sent pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_pulse <= 8'd0;
            sent_pulse   <= 1'b0;
        end else begin
            credit_pulse <= credit;
            sent_pulse   <= main_valid & ready_effective;
        end
    end

    assign slot_credit = credit_pulse;
    assign sent        = sent_pulse;

    assign coord_valid = main_valid & port_enable;
    assign coord_key   = main_data[46:17];
    assign coord_slot  = main_data[16:0];

    assign idle = ~(|head_valid) & ~hold_valid & ~main_valid & ~skid_valid;

endmodule
