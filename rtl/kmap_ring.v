// ============================================================================
// kmap_ring.v  Register ring node
// ============================================================================

module kmap_ring (
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    // Ring ports
    input  wire        ring_in_valid,
    input  wire        ring_in_write,
    input  wire [11:0] ring_in_addr,
    input  wire [31:0] ring_in_data,
    output wire        ring_out_valid,
    output wire        ring_out_write,
    output wire [11:0] ring_out_addr,
    output wire [31:0] ring_out_data,

    // Register access
    output wire        write_valid,
    output wire [5:0]  write_address,
    output wire [31:0] write_data,
    output wire [5:0]  read_address,
    input  wire [31:0] read_data
);

    // Window 0x100 to 0x13F
    localparam [5:0] WINDOW_BASE = 6'b000100;

    reg        packet_valid;
    reg        packet_write;
    reg [11:0] packet_address;
    reg [31:0] packet_data;

    wire       in_window;

    // Packet register, closed during ring reset
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            packet_valid <= 1'b0;
            packet_write <= 1'b0;
        end else begin
            packet_valid <= ring_in_valid;
            packet_write <= ring_in_write;
        end
    end

    always @(posedge ring_clk) begin
        packet_address <= ring_in_addr;
        packet_data    <= ring_in_data;
    end

    assign in_window = (packet_address[11:6] == WINDOW_BASE);

    // Writes in the window are consumed, reads are answered in place
    assign write_valid   = packet_valid & packet_write & in_window;
    assign write_address = packet_address[5:0];
    assign write_data    = packet_data;
    assign read_address  = packet_address[5:0];

    assign ring_out_valid = packet_valid & ~(packet_write & in_window) & ring_rst_n;
    assign ring_out_write = packet_write;
    assign ring_out_addr  = packet_address;
    assign ring_out_data  = (in_window & ~packet_write) ? read_data : packet_data;

endmodule
