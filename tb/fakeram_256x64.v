// ============================================================================
// fakeram_256x64.v  Behavioural simulation model of the table SRAM
// ============================================================================

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg  [63:0] rd_out;
    input  wire [7:0]  addr_in;
    input  wire        we_in;
    input  wire [63:0] wd_in;
    input  wire        clk;
    input  wire        ce_in;

    reg [63:0] memory [0:255];

    integer row;

    // A write replaces the word and returns the old word on rd_out.
    // An unknown enable, write or address corrupts the whole array.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {64{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= memory[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            rd_out          <= memory[addr_in];
            memory[addr_in] <= wd_in;
        end else begin
            rd_out <= {64{1'bx}};
            for (row = 0; row < 256; row = row + 1) begin
                memory[row] <= {64{1'bx}};
            end
        end
    end

endmodule
