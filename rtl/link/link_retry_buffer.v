// Retry buffer
`default_nettype none

module link_retry_buffer (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [15:0] write_data,
    input  wire [7:0]  read_address,
    output wire [15:0] read_data
);

    // Sixteen frames of up to sixteen words, addressed by sequence number
    // and word, in one block RAM of 1,024 x 18. The read passes the RAM's
    // own output register, because its clock-to-output without it takes
    // most of a 200 MHz cycle before any route. The read data is therefore
    // two cycles behind the address. A word is never read in the cycle it
    // is written.
    wire [17:0] write_word = {2'b00, write_data};
    wire [13:0] write_port = {2'b00, write_address, 4'b0011};
    wire [13:0] read_port  = {2'b00, read_address, 4'b0000};

    // Leave the two spare bits of each word unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign read_data = read_word[15:0];

    DP16KD #(
        .DATA_WIDTH_A(18),
        .DATA_WIDTH_B(18),
        .REGMODE_A   ("NOREG"),
        .REGMODE_B   ("OUTREG"),
        .RESETMODE   ("SYNC"),
        .WRITEMODE_A ("NORMAL"),
        .WRITEMODE_B ("NORMAL"),
        .CSDECODE_A  ("0b000"),
        .CSDECODE_B  ("0b000"),
        .GSR         ("DISABLED")
    ) memory (
        .CLKA (clk),
        .CEA  (1'b1),
        .OCEA (1'b1),
        .WEA  (write_enable),
        .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADA13(write_port[13]), .ADA12(write_port[12]), .ADA11(write_port[11]), .ADA10(write_port[10]),
        .ADA9 (write_port[9]),  .ADA8 (write_port[8]),  .ADA7 (write_port[7]),  .ADA6 (write_port[6]),
        .ADA5 (write_port[5]),  .ADA4 (write_port[4]),  .ADA3 (write_port[3]),  .ADA2 (write_port[2]),
        .ADA1 (write_port[1]),  .ADA0 (write_port[0]),
        .DIA17(write_word[17]), .DIA16(write_word[16]), .DIA15(write_word[15]), .DIA14(write_word[14]),
        .DIA13(write_word[13]), .DIA12(write_word[12]), .DIA11(write_word[11]), .DIA10(write_word[10]),
        .DIA9 (write_word[9]),  .DIA8 (write_word[8]),  .DIA7 (write_word[7]),  .DIA6 (write_word[6]),
        .DIA5 (write_word[5]),  .DIA4 (write_word[4]),  .DIA3 (write_word[3]),  .DIA2 (write_word[2]),
        .DIA1 (write_word[1]),  .DIA0 (write_word[0]),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
        .DOA8 (), .DOA7 (), .DOA6 (), .DOA5 (), .DOA4 (), .DOA3 (), .DOA2 (), .DOA1 (), .DOA0 (),

        .CLKB (clk),
        .CEB  (1'b1),
        .OCEB (1'b1),
        .WEB  (1'b0),
        .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .ADB13(read_port[13]), .ADB12(read_port[12]), .ADB11(read_port[11]), .ADB10(read_port[10]),
        .ADB9 (read_port[9]),  .ADB8 (read_port[8]),  .ADB7 (read_port[7]),  .ADB6 (read_port[6]),
        .ADB5 (read_port[5]),  .ADB4 (read_port[4]),  .ADB3 (read_port[3]),  .ADB2 (read_port[2]),
        .ADB1 (read_port[1]),  .ADB0 (read_port[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
        .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
        .DOB17(read_word[17]), .DOB16(read_word[16]), .DOB15(read_word[15]), .DOB14(read_word[14]),
        .DOB13(read_word[13]), .DOB12(read_word[12]), .DOB11(read_word[11]), .DOB10(read_word[10]),
        .DOB9 (read_word[9]),  .DOB8 (read_word[8]),  .DOB7 (read_word[7]),  .DOB6 (read_word[6]),
        .DOB5 (read_word[5]),  .DOB4 (read_word[4]),  .DOB3 (read_word[3]),  .DOB2 (read_word[2]),
        .DOB1 (read_word[1]),  .DOB0 (read_word[0])
    );

endmodule

`default_nettype wire
