// ============================================================================
// kmap_clock_gate.v  Integrated clock gate with test enable
// ============================================================================

module kmap_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    ICGx2_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (enable),
        .SE   (scan_en),
        .CLK  (clk)
    );

endmodule
