// ============================================================================
// kmap_xbar.v  Lane key FIFOs and 8x8 bank crossbar
// ============================================================================

module kmap_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Hashed keys from the lane engines
    input  wire [7:0]   in_valid,
    input  wire [79:0]  in_index,
    input  wire [23:0]  in_bank,
    input  wire [2:0]   in_tag,
    input  wire [39:0]  in_offset,
    output wire         in_room,

    // Oldest entry of each lane
    output wire [7:0]   head_valid,
    output wire [23:0]  head_tag,

    // Voxel table read, one port per bank
    output wire [23:0]  read_tag,
    input  wire [239:0] read_coord,
    input  wire [135:0] read_index,

    // Bank request ports
    output wire [7:0]   req_valid,
    output wire [239:0] req_key,
    output wire [79:0]  req_index,
    output wire [135:0] req_in_index,
    output wire [39:0]  req_offset,
    input  wire [7:0]   req_credit,

    output wire         idle
);

    localparam DEPTH         = 18;
    localparam WINDOW        = 5;
    localparam PAYLOAD_WIDTH = 21;
    localparam LAUNCH_WIDTH  = 18;
    localparam CREDITS       = 4'd8;

    // Voxel coordinate shifted by offset number o = dx + 3 dy + 9 dz + 13
    function [29:0] shifted_key;
        input [29:0] coord;
        input [4:0]  offset;
        reg   [4:0]  third;
        reg   [4:0]  step_x;
        reg   [4:0]  step_y;
        reg   [4:0]  step_z;
        reg   [11:0] x;
        reg   [11:0] y;
        reg   [5:0]  z;
        begin
            third  = offset / 5'd3;
            step_x = offset - 5'd3 * third;
            step_y = third - 5'd3 * (third / 5'd3);
            step_z = offset / 5'd9;
            x      = coord[11:0];
            y      = coord[23:12];
            z      = coord[29:24];
            if (step_x == 5'd0) begin
                x = x - 12'd1;
            end else if (step_x == 5'd2) begin
                x = x + 12'd1;
            end
            if (step_y == 5'd0) begin
                y = y - 12'd1;
            end else if (step_y == 5'd2) begin
                y = y + 12'd1;
            end
            if (step_z == 5'd0) begin
                z = z - 6'd1;
            end else if (step_z == 5'd2) begin
                z = z + 6'd1;
            end
            shifted_key = {z, y, x};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Matching signals
    // ------------------------------------------------------------------------

    // Lane-major 8x8 vectors, bit 8*lane + bank
    wire [63:0]  lane_request;
    wire [63:0]  first_grant;
    wire [63:0]  first_accept;
    wire [63:0]  second_grant;
    wire [63:0]  second_accept;
    wire [63:0]  matched;

    wire [63:0]  taken_elsewhere;
    wire [7:0]   lane_sent;
    wire [7:0]   bank_sent;
    wire [7:0]   credit_ok;

    reg  [7:0]   launch_valid;
    reg  [63:0]  launch_bank;
    wire [143:0] launch_payload;
    wire [7:0]   lane_room;
    wire [7:0]   lane_empty;

    // ------------------------------------------------------------------------
    // Lane key FIFOs and lane side of the matching
    // ------------------------------------------------------------------------

    // Entries can leave from any window position. The entry matched in one
    // cycle is marked launched and removed at the next edge, while its payload
    // crosses to the bank request register, so the compaction never waits on
    // the matching logic.
    genvar l;
    genvar p;
    genvar b;
    genvar c;
    genvar e;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_lane
            reg  [DEPTH-1:0]         vacant;
            reg  [WINDOW-1:0]        eligible;

            reg  [3:0]               launch_select;

            wire                     removing;
            wire [DEPTH-1:0]         filled;
            wire [DEPTH-2:0]         removed_below;
            wire [DEPTH-1:0]         remaining;
            wire [DEPTH-1:0]         write_here;
            wire [DEPTH-1:0]         occupied_next;
            wire [PAYLOAD_WIDTH-1:0] incoming;
            wire [7:0]               incoming_bank;
            wire [PAYLOAD_WIDTH-1:0] payload [0:DEPTH-1];
            wire [7:0]               bank_onehot [0:WINDOW-1];

            wire [8*WINDOW-1:0]      entry_bank;
            wire [8*WINDOW-1:0]      seen_before;
            wire [8*WINDOW-1:0]      first_of_bank;
            wire [63:0]              older;
            wire [WINDOW-1:0]        chosen;
            wire [3:0]               launched_next;
            wire [3:0]               launched_after;
            reg  [LAUNCH_WIDTH-1:0]  launched_payload;

            assign removing      = launch_valid[l];
            assign incoming      = {in_tag, in_offset[5*l +: 5], in_index[10*l +: 10], in_bank[3*l +: 3]};
            assign incoming_bank = 8'd1 << in_bank[3*l +: 3];

            // Compaction controls
            assign removed_below = {{(DEPTH-5){|launch_select}}, |launch_select[3:0],
                                    |launch_select[2:0], |launch_select[1:0], launch_select[0]};
            assign filled        = ~vacant;
            assign remaining     = removing ? {1'b0, filled[DEPTH-1:1]} : filled;
            assign write_here    = {DEPTH{in_valid[l]}} & ~remaining & {remaining[DEPTH-2:0], 1'b1};

            // Entries with compaction, each behind its own clock gate. The
            // entry moving into the last window position has its bank decoded
            // on the way.
            for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
                reg  [PAYLOAD_WIDTH-1:0] payload_register;

                wire                     load;
                wire                     entry_clk;
                wire [PAYLOAD_WIDTH-1:0] next_payload;

                if (e == DEPTH - 1) begin : g_last
                    assign load         = write_here[e];
                    assign next_payload = incoming;
                end else begin : g_shift
                    assign load         = write_here[e] | (removing & removed_below[e]);
                    assign next_payload = write_here[e] ? incoming : payload[e+1];
                end

                kmap_clock_gate u_clock_gate (
                    .clk       (clk),
                    .enable    (load),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clk)
                );

                always @(posedge entry_clk) begin
                    payload_register <= next_payload;
                end

                assign payload[e] = payload_register;

                if (e < WINDOW) begin : g_window
                    reg  [7:0] bank_register;

                    wire [7:0] next_bank;

                    if (e == WINDOW - 1) begin : g_edge
                        assign next_bank = write_here[e] ? incoming_bank : 8'd1 << payload[WINDOW][2:0];
                    end else begin : g_inner
                        assign next_bank = write_here[e] ? incoming_bank : bank_onehot[e+1];
                    end

                    always @(posedge entry_clk) begin
                        bank_register <= next_bank;
                    end

                    assign bank_onehot[e] = bank_register;
                end
            end

            // Window of four live entries
            for (p = 0; p < WINDOW; p = p + 1) begin : g_position
                assign entry_bank[8*p +: 8] = {8{eligible[p]}} & bank_onehot[p];

                if (p == 0) begin : g_head
                    assign seen_before[7:0] = 8'd0;
                end else begin : g_body
                    assign seen_before[8*p +: 8] = seen_before[8*(p-1) +: 8] | entry_bank[8*(p-1) +: 8];
                end

                assign first_of_bank[8*p +: 8] = entry_bank[8*p +: 8] & ~seen_before[8*p +: 8];
            end

            // Requests, one bit per bank
            assign lane_request[8*l +: 8] = credit_ok & (entry_bank[7:0] | entry_bank[15:8] | entry_bank[23:16] |
                                                         entry_bank[31:24] | entry_bank[39:32]);

            // Bank order, bit 8*bank + other set when the other comes first
            for (b = 0; b < 8; b = b + 1) begin : g_order
                for (c = 0; c < 8; c = c + 1) begin : g_other
                    if (c == b) begin : g_self
                        assign older[8*b + c] = 1'b0;
                    end else if (c < b) begin : g_lower
                        assign older[8*b + c] = |{first_of_bank[8*4 + c] & ~seen_before[8*4 + b],
                                                  first_of_bank[8*3 + c] & ~seen_before[8*3 + b],
                                                  first_of_bank[8*2 + c] & ~seen_before[8*2 + b],
                                                  first_of_bank[8*1 + c] & ~seen_before[8*1 + b],
                                                  first_of_bank[c]};
                    end else begin : g_upper
                        assign older[8*b + c] = ~older[8*c + b];
                    end
                end
            end

            // Banks taken in round one by other lanes. A bank taken by this
            // lane can only repeat that match in round two, so it is left
            // out, which gives every lane its own term with a small load.
            for (b = 0; b < 8; b = b + 1) begin : g_taken
                wire [7:0] column;

                for (c = 0; c < 8; c = c + 1) begin : g_lane_bit
                    if (c == l) begin : g_self
                        assign column[c] = 1'b0;
                    end else begin : g_other
                        assign column[c] = first_accept[8*c + b];
                    end
                end

                assign taken_elsewhere[8*l + b] = |column;
            end

            // Oldest-entry accept
            wire [7:0] second_open;

            assign second_open = second_grant[8*l +: 8] & ~taken_elsewhere[8*l +: 8];

            for (b = 0; b < 8; b = b + 1) begin : g_accept
                assign first_accept[8*l + b]  = first_grant[8*l + b] &
                                                ~|(first_grant[8*l +: 8] & older[8*b +: 8]);
                assign second_accept[8*l + b] = second_open[b] &
                                                ~|(second_open & older[8*b +: 8]);
            end

            assign matched[8*l +: 8] = first_accept[8*l +: 8] | second_accept[8*l +: 8];
            assign lane_sent[l]      = |matched[8*l +: 8];

            // Matched window position
            for (p = 0; p < WINDOW; p = p + 1) begin : g_chosen
                assign chosen[p] = |(first_of_bank[8*p +: 8] & matched[8*l +: 8]);
            end

            // Launched entry after this edge's removal
            assign launched_next = {removed_below[3] ? chosen[4] : chosen[3],
                                    removed_below[2] ? chosen[3] : chosen[2],
                                    removed_below[1] ? chosen[2] : chosen[1],
                                    removed_below[0] ? chosen[1] : chosen[0]};

            // Next window. Eligible (occupied and not launched) is registered
            // so that the requests start at flip-flops.
            assign occupied_next  = remaining | write_here;
            assign launched_after = removing ? launched_next : chosen[3:0];

            always @(posedge clk) begin
                if (!rst_n) begin
                    vacant   <= {DEPTH{1'b1}};
                    eligible <= {WINDOW{1'b0}};
                end else begin
                    vacant   <= ~occupied_next;
                    eligible <= {occupied_next[4] & lane_sent[l],
                                 occupied_next[3:0] & ~launched_after};
                end
            end

            // Launched entry for the payload multiplexers. It has no reset
            // because launch_valid qualifies every use.
            always @(posedge clk) begin
                launch_select <= launched_after;
            end

            // Payload of the launched entry
            integer k;
            always @(*) begin
                launched_payload = {LAUNCH_WIDTH{1'b0}};
                for (k = 0; k < 4; k = k + 1) begin
                    if (launch_select[k]) begin
                        launched_payload = launched_payload | payload[k][PAYLOAD_WIDTH-1:3];
                    end
                end
            end

            assign launch_payload[LAUNCH_WIDTH*l +: LAUNCH_WIDTH] = launched_payload;

            assign lane_room[l]  = vacant[DEPTH-1] | removing;
            assign lane_empty[l] = vacant[0];

            assign head_valid[l]      = ~vacant[0];
            assign head_tag[3*l +: 3] = payload[0][20:18];
        end
    endgenerate

    assign in_room = &lane_room;

    always @(posedge clk) begin
        if (!rst_n) begin
            launch_valid <= 8'd0;
        end else begin
            launch_valid <= lane_sent;
        end
    end

    always @(posedge clk) begin
        launch_bank <= matched;
    end

    // ------------------------------------------------------------------------
    // Bank side of the matching, credits and request register
    // ------------------------------------------------------------------------

    reg [7:0] credit_return;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 8'd0;
        end else begin
            credit_return <= req_credit;
        end
    end

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            reg  [3:0]               credits;
            reg                      available;
            reg                      sent;
            reg                      keep_pointer;
            reg  [6:0]               winner;
            reg  [6:0]               last_winner;
            reg  [LAUNCH_WIDTH-1:0]  selected;
            reg                      selected_valid;
            reg                      valid_register;
            reg  [29:0]              key_register;
            reg  [9:0]               index_register;
            reg  [16:0]              in_index_register;
            reg  [4:0]               offset_register;

            wire [3:0]               credits_now;
            wire [6:0]               pointer;
            wire [7:0]               first_column;
            wire [7:0]               second_column;
            wire [7:0]               winner_column;
            wire [63:0]              ahead;

            // Request columns. Round two leaves out the lanes granted by
            // another bank in round one. A lane granted only by this bank has
            // accepted it, so the bank is out of round two anyway, and one
            // shared net no longer loads all 64 arbiter inputs.
            for (c = 0; c < 8; c = c + 1) begin : g_column
                wire [7:0] other_banks;

                assign other_banks      = 8'hFF ^ (8'd1 << b);
                assign first_column[c]  = lane_request[8*c + b];
                assign second_column[c] = lane_request[8*c + b] & ~|(first_grant[8*c +: 8] & other_banks);
                assign winner_column[c] = matched[8*c + b];
            end

            // Round-robin order, bit 8*lane + other set when the other lane
            // goes first. Lane 7 as last winner is the all-zero pointer. The
            // order is decoded from both pointer candidates and then selected
            // by keep_pointer, a separate inverse of sent that carries the
            // 56 select loads.
            assign pointer = sent ? winner : last_winner;

            for (l = 0; l < 8; l = l + 1) begin : g_priority
                for (c = 0; c < 8; c = c + 1) begin : g_other
                    if (c == l) begin : g_self
                        assign ahead[8*l + c] = 1'b0;
                    end else if (c < l) begin : g_lower
                        assign ahead[8*l + c] = keep_pointer ? ~|last_winner[l-1:c] : ~|winner[l-1:c];
                    end else begin : g_upper
                        assign ahead[8*l + c] = keep_pointer ? |last_winner[c-1:l] : |winner[c-1:l];
                    end
                end
            end

            // Grants of both rounds. Round two is arbitrated before round one
            // settles, and the lanes drop grants of banks taken in round one.
            for (l = 0; l < 8; l = l + 1) begin : g_grant
                assign first_grant[8*l + b]  = first_column[l] & ~|(first_column & ahead[8*l +: 8]);
                assign second_grant[8*l + b] = second_column[l] & ~|(second_column & ahead[8*l +: 8]);
            end

            assign bank_sent[b] = |winner_column;

            // Credit count and pointer. A match is registered before it
            // enters the count and the pointer, so the loop ends at the
            // available flag, which is prepared for both outcomes.
            assign credits_now = credits + {3'd0, credit_return[b]} - {3'd0, sent};

            always @(posedge clk) begin
                if (!rst_n) begin
                    credits      <= CREDITS;
                    available    <= 1'b1;
                    sent         <= 1'b0;
                    keep_pointer <= 1'b1;
                    winner       <= 7'd0;
                    last_winner  <= 7'd0;
                end else begin
                    credits      <= credits_now;
                    available    <= bank_sent[b] ? (credits_now > 4'd1) : (credits_now != 4'd0);
                    sent         <= bank_sent[b];
                    keep_pointer <= ~bank_sent[b];
                    winner       <= winner_column[6:0];
                    last_winner  <= pointer;
                end
            end

            assign credit_ok[b] = available;

            // Crossbar from the launched entries
            integer k;
            always @(*) begin
                selected       = {LAUNCH_WIDTH{1'b0}};
                selected_valid = 1'b0;
                for (k = 0; k < 8; k = k + 1) begin
                    if (launch_valid[k] && launch_bank[8*k + b]) begin
                        selected       = selected | launch_payload[LAUNCH_WIDTH*k +: LAUNCH_WIDTH];
                        selected_valid = 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_register <= 1'b0;
                end else begin
                    valid_register <= selected_valid;
                end
            end

            // Key rebuilt from the voxel table
            assign read_tag[3*b +: 3] = selected[17:15];

            // The fields load in every cycle without an enable, because the
            // bank reads them only with req_valid.
            always @(posedge clk) begin
                key_register      <= shifted_key(read_coord[30*b +: 30], selected[14:10]);
                index_register    <= selected[9:0];
                in_index_register <= read_index[17*b +: 17];
                offset_register   <= selected[14:10];
            end

            assign req_valid[b]             = valid_register;
            assign req_key[30*b +: 30]      = key_register;
            assign req_index[10*b +: 10]    = index_register;
            assign req_in_index[17*b +: 17] = in_index_register;
            assign req_offset[5*b +: 5]     = offset_register;
        end
    endgenerate

    assign idle = (&lane_empty) & ~(|launch_valid) & ~(|req_valid);

endmodule
