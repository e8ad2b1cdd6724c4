// ============================================================================
// kmap_sweep.v  Table clear sequencer
// ============================================================================

module kmap_sweep (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    output reg        active,
    output reg  [7:0] row
);

    // Row counter
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            row    <= 8'd0;
        end else if (start) begin
            active <= 1'b1;
            row    <= 8'd0;
        end else if (active) begin
            row <= row + 8'd1;
            if (row == 8'd255) begin
                active <= 1'b0;
            end
        end
    end

endmodule
