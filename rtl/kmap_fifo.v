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
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data
);

    localparam [POINTER_BITS-1:0] LAST = DEPTH - 1;

    reg [WIDTH-1:0]        storage [0:DEPTH-1];
    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS:0]   occupancy;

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

    // Storage
    always @(posedge clk) begin
        if (push) begin
            storage[write_pointer] <= push_data;
        end
    end

    assign head_valid = (occupancy != {(POINTER_BITS+1){1'b0}});
    assign head_data  = storage[read_pointer];

endmodule
