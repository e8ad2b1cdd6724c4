// ============================================================================
// kmap_hash.v  Seeded key mixer to bank and index
// ============================================================================

module kmap_hash (
    input  wire [29:0] key,
    input  wire [31:0] seed,
    output wire [2:0]  bank,
    output wire [9:0]  index
);

    // PRESENT S-box on every nibble
    function [31:0] substitute;
        input [31:0] value;
        integer n;
        reg [3:0] nibble;
        reg [3:0] result;
        begin
            substitute = 32'd0;
            for (n = 0; n < 8; n = n + 1) begin
                nibble = value[4*n +: 4];
                case (nibble)
                    4'h0: result = 4'hC;
                    4'h1: result = 4'h5;
                    4'h2: result = 4'h6;
                    4'h3: result = 4'hB;
                    4'h4: result = 4'h9;
                    4'h5: result = 4'h0;
                    4'h6: result = 4'hA;
                    4'h7: result = 4'hD;
                    4'h8: result = 4'h3;
                    4'h9: result = 4'hE;
                    4'hA: result = 4'hF;
                    4'hB: result = 4'h8;
                    4'hC: result = 4'h4;
                    4'hD: result = 4'h7;
                    4'hE: result = 4'h1;
                    default: result = 4'h2;
                endcase
                substitute[4*n +: 4] = result;
            end
        end
    endfunction

    // Linear diffusion, x ^ rotl(x, 7) ^ rotl(x, 19)
    function [31:0] diffuse;
        input [31:0] value;
        begin
            diffuse = value ^ {value[24:0], value[31:25]} ^ {value[12:0], value[31:13]};
        end
    endfunction

    wire [31:0] seeded;
    wire [31:0] round_one;
    // Only bits 12:0 select the bank and home index
    // verilator lint_off UNUSEDSIGNAL
    wire [31:0] round_two;
    // verilator lint_on UNUSEDSIGNAL

    assign seeded    = {2'b00, key} ^ seed;
    assign round_one = diffuse(substitute(seeded));
    assign round_two = diffuse(substitute(round_one));

    assign bank  = round_two[2:0];
    assign index = round_two[12:3];

endmodule
