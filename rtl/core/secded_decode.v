// SECDED decoder
`default_nettype none

module secded_decode (
    input  wire         clk,
    input  wire         reset,
    input  wire         in_valid,
    input  wire [152:0] in_word,
    output reg          out_valid,
    output reg  [143:0] out_data,
    output reg          out_corrected,
    output reg          out_uncorrectable
);

    // Give the Hamming position of data bit index
    function [7:0] data_position;
        input integer index;
        integer position;
        integer count;
        begin
            count = 0;
            data_position = 8'd0;
            for (position = 3; position <= 152; position = position + 1) begin
                if ((position & (position - 1)) != 0) begin
                    if (count == index)
                        data_position = position[7:0];
                    count = count + 1;
                end
            end
        end
    endfunction

    // The overall parity of the read word is taken whole, so the recomputed one is not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] recomputed;
    /* verilator lint_on UNUSEDSIGNAL */

    secded_encode encode (
        .data  (in_word[143:0]),
        .check (recomputed)
    );

    // Register syndrome and overall parity
    reg         syndrome_valid;
    reg [143:0] syndrome_data;
    reg [8:1]   syndrome;
    reg         parity_error;

    always @(posedge clk) begin
        syndrome_valid <= in_valid && !reset;
        syndrome_data  <= in_word[143:0];
        syndrome       <= recomputed[8:1] ^ in_word[152:145];
        parity_error   <= ^in_word;
    end

    // Flip the located data bit
    wire [143:0] corrected_data;

    genvar i;
    generate
        for (i = 0; i < 144; i = i + 1) begin : correct_bit
            localparam [7:0] POSITION = data_position(i);
            assign corrected_data[i] = syndrome_data[i] ^ (parity_error && syndrome == POSITION);
        end
    endgenerate

    // A syndrome beyond position 152 with odd parity is at least three errors.
    wire single_error   = parity_error && syndrome <= 8'd152;
    wire multiple_error = (!parity_error && syndrome != 8'd0) || (parity_error && syndrome > 8'd152);

    always @(posedge clk) begin
        out_valid         <= syndrome_valid && !reset;
        out_data          <= corrected_data;
        out_corrected     <= syndrome_valid && single_error;
        out_uncorrectable <= syndrome_valid && multiple_error;
    end

endmodule

`default_nettype wire
