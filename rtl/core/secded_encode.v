// SECDED encoder
`default_nettype none

module secded_encode (
    input  wire [143:0] data,
    output wire [8:0]   check
);

    // Select the data bits covered by check bit k, or by the overall parity for k = 0
    function [143:0] coverage;
        input integer k;
        integer position;
        integer index;
        integer b;
        integer covered;
        begin
            coverage = 144'd0;
            index = 0;
            for (position = 3; position <= 152; position = position + 1) begin
                if ((position & (position - 1)) != 0) begin
                    covered = 0;
                    for (b = 0; b < 8; b = b + 1)
                        covered = covered + ((position >> b) & 1);
                    if (k == 0)
                        // Fold the check bits into the overall parity so that it is one flat tree.
                        coverage[index] = (covered % 2) == 0;
                    else
                        coverage[index] = ((position >> (k - 1)) & 1) == 1;
                    index = index + 1;
                end
            end
        end
    endfunction

    genvar k;
    generate
        for (k = 0; k <= 8; k = k + 1) begin : check_bit
            localparam [143:0] COVERAGE = coverage(k);
            assign check[k] = ^(data & COVERAGE);
        end
    endgenerate

endmodule

`default_nettype wire
