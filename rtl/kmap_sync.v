// ============================================================================
// kmap_sync.v  Two-flop level synchronizer
// ============================================================================

module kmap_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire level_in,
    output wire level_out
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        if (!rst_n) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= level_in;
            stable <= meta;
        end
    end

    assign level_out = stable;

endmodule
