// ============================================================================
// kmap_reset_sync.v  Reset synchronizer with port gating flop
// ============================================================================

module kmap_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire sync_n,
    output wire reset_n
);

    reg meta;
    reg stable;
    reg gate;

    // Asynchronous assertion, synchronous release
    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= 1'b1;
            stable <= meta;
        end
    end

    // The plain flop moves port gating onto a clock edge, so valid and ready
    // outputs never fall in the middle of a cycle.
    always @(posedge clk) begin
        gate <= stable;
    end

    assign sync_n  = stable;
    assign reset_n = gate;

endmodule
