// CRC-8 step over one word
`default_nettype none

module crc8 #(
    parameter WIDTH = 16
) (
    input  wire [7:0]       crc,
    input  wire [WIDTH-1:0] data,
    output wire [7:0]       next
);

    // Shift in the word MSB first, polynomial 0x2F
    function [7:0] step(input [7:0] seed, input [WIDTH-1:0] value);
        integer i;
        begin
            step = seed;
            for (i = WIDTH - 1; i >= 0; i = i - 1)
                step = {step[6:0], 1'b0} ^ ((step[7] ^ value[i]) ? 8'h2F : 8'h00);
        end
    endfunction

    // Flatten into one parity tree per bit
    genvar j, b;
    generate
        for (j = 0; j < 8; j = j + 1) begin : bit_out
            wire [7:0]       crc_terms;
            wire [WIDTH-1:0] data_terms;
            for (b = 0; b < 8; b = b + 1) begin : crc_term
                localparam [7:0] UNIT = 8'd1 << b;
                localparam [7:0] COLUMN = step(UNIT, {WIDTH{1'b0}});
                assign crc_terms[b] = COLUMN[j] & crc[b];
            end
            for (b = 0; b < WIDTH; b = b + 1) begin : data_term
                localparam [WIDTH-1:0] UNIT = {{(WIDTH-1){1'b0}}, 1'b1} << b;
                localparam [7:0] COLUMN = step(8'd0, UNIT);
                assign data_terms[b] = COLUMN[j] & data[b];
            end
            assign next[j] = ^{crc_terms, data_terms};
        end
    endgenerate

endmodule

`default_nettype wire
