// ============================================================================
// kmap_sram.v  Wrapper for one 256x64 table SRAM
// ============================================================================

module kmap_sram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  row,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // The macro output is undefined in a cycle after enable was low, so
    // read_data is only used in the cycle after a read.
    fakeram_256x64 u_macro (
        .rd_out  (read_data),
        .addr_in (row),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
