// ============================================================================
// kmap_fifo.v  Register FIFO with occupancy count
// ============================================================================

module kmap_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter POINTER_BITS = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data
);

    localparam [POINTER_BITS-1:0] LAST = DEPTH - 1;

    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [POINTER_BITS:0]   occupancy;

    wire [WIDTH-1:0]        storage [0:DEPTH-1];

    // Pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer  <= {POINTER_BITS{1'b0}};
            occupancy     <= {(POINTER_BITS+1){1'b0}};
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == LAST) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
            end
            if (push && !pop) begin
                occupancy <= occupancy + 1'b1;
            end else if (pop && !push) begin
                occupancy <= occupancy - 1'b1;
            end
        end
    end

    // Storage. Each entry has its own clock gate, because the library has no
    // flop with an enable and a hold multiplexer per bit costs more.
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            localparam [POINTER_BITS-1:0] INDEX = e;

            reg  [WIDTH-1:0] data;

            wire             entry_clk;

            kmap_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (push & (write_pointer == INDEX)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign storage[e] = data;
        end
    endgenerate

    assign head_valid = (occupancy != {(POINTER_BITS+1){1'b0}});
    assign head_data  = storage[read_pointer];

endmodule
