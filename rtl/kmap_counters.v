// ============================================================================
// kmap_counters.v  Event counters and snapshot hold registers
// ============================================================================

module kmap_counters (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Events
    input  wire         voxel_event,
    input  wire [7:0]   pair_events,
    input  wire         coord_event,
    input  wire [7:0]   refused_load_events,
    input  wire [7:0]   refused_slots_events,
    input  wire         exhausted,
    input  wire         sticky_clear,
    input  wire [16:0]  slot_count,

    // Snapshot handshake, core side
    input  wire         snapshot_request,
    output wire         snapshot_ack,
    output wire [178:0] hold
);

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
    // Event registers on the free clock
    // ------------------------------------------------------------------------

    reg       voxel_seen;
    reg [7:0] pair_seen;
    reg       coord_seen;
    reg [7:0] load_seen;
    reg [7:0] slots_seen;
    reg       exhausted_seen;
    reg       clear_seen;
    reg       reset_seen;
    reg       ack_register;

    wire      capture;

    always @(posedge clk) begin
        if (!rst_n) begin
            voxel_seen     <= 1'b0;
            pair_seen      <= 8'd0;
            coord_seen     <= 1'b0;
            load_seen      <= 8'd0;
            slots_seen     <= 8'd0;
            exhausted_seen <= 1'b0;
            clear_seen     <= 1'b0;
        end else begin
            voxel_seen     <= voxel_event;
            pair_seen      <= pair_events;
            coord_seen     <= coord_event;
            load_seen      <= refused_load_events;
            slots_seen     <= refused_slots_events;
            exhausted_seen <= exhausted;
            clear_seen     <= sticky_clear;
        end
    end

    // Reset held in a local flop. The gated clock runs through reset for the
    // synchronous clear, and the reset tree stays out of the gate's enable.
    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= 1'b0;
        end
    end

    // Snapshot acknowledge. It and the request's synchronizer have no core
    // reset, so a core reset never lowers it under the ring side's copy. It
    // settles once the ring's reset has cleared the request.
    assign capture = snapshot_request & ~ack_register & ~reset_seen;

    always @(posedge clk) begin
        if (capture) begin
            ack_register <= 1'b1;
        end else if (!snapshot_request) begin
            ack_register <= 1'b0;
        end
    end

    assign snapshot_ack = ack_register;

    // ------------------------------------------------------------------------
    // Gated counter clock
    // ------------------------------------------------------------------------

    wire counter_clk;
    wire counter_enable;

    assign counter_enable = reset_seen | voxel_seen | (|pair_seen) | coord_seen |
                            (|load_seen) | (|slots_seen) | exhausted_seen |
                            clear_seen;

    kmap_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (counter_enable),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
    );

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    reg [31:0] voxels;
    reg [31:0] pairs;
    reg [31:0] coords;
    reg [31:0] refused_load;
    reg [31:0] refused_slots;
    reg [1:0]  sticky;
    reg [178:0] hold_register;

    always @(posedge counter_clk) begin
        if (!rst_n) begin
            voxels        <= 32'd0;
            pairs         <= 32'd0;
            coords        <= 32'd0;
            refused_load  <= 32'd0;
            refused_slots <= 32'd0;
            sticky        <= 2'b00;
        end else begin
            voxels        <= voxels + {31'd0, voxel_seen};
            pairs         <= pairs + {28'd0, popcount8(pair_seen)};
            coords        <= coords + {31'd0, coord_seen};
            refused_load  <= refused_load + {28'd0, popcount8(load_seen)};
            refused_slots <= refused_slots + {28'd0, popcount8(slots_seen)};
            if (clear_seen) begin
                sticky <= 2'b00;
            end else begin
                sticky <= sticky | {(|slots_seen) | exhausted_seen, |load_seen};
            end
        end
    end

    // Hold registers, still while the acknowledge is high
    wire hold_clk;

    kmap_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_register <= {sticky, slot_count, refused_slots, refused_load, coords, pairs, voxels};
    end

    assign hold = hold_register;

endmodule
