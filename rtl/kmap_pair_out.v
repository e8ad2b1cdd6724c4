// ============================================================================
// kmap_pair_out.v  Lane result FIFOs and pair output stages
// ============================================================================

module kmap_pair_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         port_enable,

    // Bank result ports, lane b carries bank b
    input  wire [7:0]   res_valid,
    input  wire [7:0]   res_new,
    input  wire [135:0] res_in_index,
    input  wire [39:0]  res_offset,
    input  wire [135:0] res_slot,
    output wire [7:0]   res_credit,

    // Slots of first inserts, in the order of each bank's res_new results
    input  wire [7:0]   slot_valid,
    input  wire [135:0] slot_value,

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
    genvar e;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_lane
            reg  [RESULT_CREDITS-1:0]   pending;
            reg  [2:0]                  write_pointer;
            reg  [2:0]                  read_pointer;
            reg  [3:0]                  occupancy;

            reg                         main_valid;
            reg  [WIDTH-1:0]            main_data;
            reg                         skid_valid;
            reg  [WIDTH-1:0]            skid_data;
            reg                         credit_pulse;
            reg                         sent_pulse;

            wire [WIDTH-1:0]            entry_data [0:RESULT_CREDITS-1];
            // verilator lint_off UNUSEDSIGNAL
            wire [2*RESULT_CREDITS-1:0] rotated_pair;
            wire [2*RESULT_CREDITS-1:0] restored_pair;
            // verilator lint_on UNUSEDSIGNAL
            wire [RESULT_CREDITS-1:0]   rotated;
            wire [RESULT_CREDITS-1:0]   rotated_first;
            wire [RESULT_CREDITS-1:0]   fill_select;

            wire [16:0]                 arriving_slot;
            wire                        head_valid;
            wire                        head_pending;
            wire                        head_ready;
            wire [WIDTH-1:0]            head_entry;
            wire [WIDTH-1:0]            head_data;
            wire [WIDTH-1:0]            in_data;
            wire                        room;
            wire                        bypass;
            wire                        pop;
            wire                        push;
            wire                        stage_valid;
            wire [WIDTH-1:0]            stage_data;
            wire                        take;
            wire                        main_clk;
            wire                        skid_clk;

            assign arriving_slot = slot_value[17*l +: 17];
            assign in_data       = {res_in_index[17*l +: 17], res_slot[17*l +: 17], res_offset[5*l +: 5]};

            // Lane FIFO. A first insert waits as pending until its slot
            // returns, and the head may leave with the slot that arrives in
            // the same cycle. Slots return in order, so each fills the
            // oldest pending entry.
            assign head_valid   = (occupancy != 4'd0);
            assign head_pending = pending[read_pointer];
            assign head_ready   = head_valid & (~head_pending | slot_valid[l]);
            assign head_entry   = entry_data[read_pointer];
            assign head_data    = head_pending ? {head_entry[38:22], arriving_slot, head_entry[4:0]} : head_entry;

            assign room   = ~skid_valid;
            assign bypass = res_valid[l] & ~res_new[l] & ~head_valid & room;
            assign pop    = head_ready & room;
            assign push   = res_valid[l] & ~bypass;

            // Oldest pending entry, counted from the read pointer
            assign rotated_pair  = {pending, pending} >> read_pointer;
            assign rotated       = rotated_pair[7:0];
            assign rotated_first = rotated & ~(rotated - 8'd1);
            assign restored_pair = {rotated_first, rotated_first} << read_pointer;
            assign fill_select   = restored_pair[15:8];

            // Pointers and count
            always @(posedge clk) begin
                if (!rst_n) begin
                    write_pointer <= 3'd0;
                    read_pointer  <= 3'd0;
                    occupancy     <= 4'd0;
                end else begin
                    write_pointer <= write_pointer + {2'd0, push};
                    read_pointer  <= read_pointer + {2'd0, pop};
                    occupancy     <= occupancy + {3'd0, push} - {3'd0, pop};
                end
            end

            // Entries, a push wins over a slot fill. The slot field has a
            // clock gate of its own, as a fill loads only that field.
            for (e = 0; e < RESULT_CREDITS; e = e + 1) begin : g_entry
                reg  [16:0]      in_index_field;
                reg  [16:0]      slot_field;
                reg  [4:0]       offset_field;

                wire             write_entry;
                wire             fill_entry;
                wire             entry_clk;
                wire             slot_clk;

                assign write_entry = push & (write_pointer == e);
                assign fill_entry  = slot_valid[l] & fill_select[e];

                always @(posedge clk) begin
                    if (!rst_n) begin
                        pending[e] <= 1'b0;
                    end else if (write_entry) begin
                        pending[e] <= res_new[l];
                    end else if (fill_entry) begin
                        pending[e] <= 1'b0;
                    end
                end

                kmap_clock_gate u_entry_gate (
                    .clk       (clk),
                    .enable    (write_entry),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clk)
                );

                kmap_clock_gate u_slot_gate (
                    .clk       (clk),
                    .enable    (write_entry | fill_entry),
                    .scan_en   (scan_en),
                    .gated_clk (slot_clk)
                );

                always @(posedge entry_clk) begin
                    in_index_field <= in_data[38:22];
                    offset_field   <= in_data[4:0];
                end

                always @(posedge slot_clk) begin
                    slot_field <= write_entry ? in_data[21:5] : arriving_slot;
                end

                assign entry_data[e] = {in_index_field, slot_field, offset_field};
            end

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
                main_data <= skid_valid ? skid_data : stage_data;
            end

            always @(posedge skid_clk) begin
                skid_data <= stage_data;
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

            assign pair_valid[l]             = main_valid & port_enable;
            assign pair_in_index[17*l +: 17] = main_data[38:22];
            assign pair_out_slot[17*l +: 17] = main_data[21:5];
            assign pair_offset[5*l +: 5]     = main_data[4:0];

            assign lane_idle[l] = ~head_valid & ~main_valid & ~skid_valid;
        end
    endgenerate

    assign idle = &lane_idle;

endmodule
