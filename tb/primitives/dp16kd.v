// ECP5 block RAM model
`timescale 1ps/1ps

module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0,
    parameter INIT_DATA = "STATIC"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    localparam [20479:0] INITVAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C,
        INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34,
        INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C,
        INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24,
        INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C,
        INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14,
        INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C,
        INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04,
        INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    // Load the initial contents, 18 bits in each 20-bit slot of INITVAL
    reg [17:0] memory [0:1023];
    integer    w;

    initial
        for (w = 0; w < 1024; w = w + 1)
            memory[w] = INITVAL[20 * w +: 18];

    // Refuse the modes that this model does not hold
    localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

    initial begin
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD model: output register modes %s and %s are not modelled", REGMODE_A, REGMODE_B);
        if (WIDE && REGMODE_A != REGMODE_B)
            $fatal(1, "DP16KD model: a 36-bit read takes one output register mode for both halves");
        if (WIDE ? DATA_WIDTH_A != DATA_WIDTH_B : !valid_width(DATA_WIDTH_A) || !valid_width(DATA_WIDTH_B))
            $fatal(1, "DP16KD model: data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    end

    function valid_width(input integer width);
        valid_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
    endfunction

    // Place a narrow access inside its 18-bit word, nine bits to a byte
    function integer offset(input [13:0] address, input integer width);
        case (width)
            18:      offset = 0;
            9:       offset = 9 * address[3];
            4:       offset = 9 * address[3] + 4 * address[2];
            2:       offset = 9 * address[3] + 2 * address[2:1];
            default: offset = 9 * address[3] + address[2:0];
        endcase
    endfunction

    // Bits of the word that a write changes; in x18 ADx1 and ADx0 are the byte enables
    function [17:0] write_mask(input [13:0] address, input integer width);
        if (width == 18)
            write_mask = {{9{address[1]}}, {9{address[0]}}};
        else
            write_mask = ((18'd1 << width) - 18'd1) << offset(address, width);
    endfunction

    function [17:0] extract(input [17:0] word, input [13:0] address, input integer width);
        extract = (word >> offset(address, width)) & ((18'd1 << width) - 18'd1);
    endfunction

    // Chip select against the CSDECODE string, "0b" and three digits, CS2 first
    function [2:0] decode(input [39:0] text);
        decode = {text[16 +: 8] == "1", text[8 +: 8] == "1", text[0 +: 8] == "1"};
    endfunction

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire        clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
    wire        selected_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire        async_reset_a = RESETMODE == "ASYNC" && RSTA;
    reg  [17:0] read_a = 18'd0;

    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire        clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
    wire        selected_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
    wire        async_reset_b = RESETMODE == "ASYNC" && RSTB;
    reg  [17:0] read_b = 18'd0;

    // Pass each read through the output register when REGMODE is OUTREG, which
    // its own port clock, OCE and reset drive
    reg  [17:0] held_a = 18'd0;
    reg  [17:0] held_b = 18'd0;
    wire        held_clock_a = WIDE ? clock_b : clock_a;
    wire        held_enable_a = WIDE ? OCEB : OCEA;
    wire        held_reset_a = WIDE ? RSTB : RSTA;
    wire        held_async_a = WIDE ? async_reset_b : async_reset_a;

    always @(posedge held_clock_a or posedge held_async_a)
        if (held_async_a || held_reset_a)
            held_a <= 18'd0;
        else if (held_enable_a)
            held_a <= read_a;

    always @(posedge clock_b or posedge async_reset_b)
        if (async_reset_b || RSTB)
            held_b <= 18'd0;
        else if (OCEB)
            held_b <= read_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? held_a : read_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? held_b : read_b;

    generate
        if (WIDE) begin : pseudo_dual_port

            // Write 36 bits through port A, DIB above DIA, with ADA3 to ADA0 as byte enables
            wire [35:0] byte_mask = {{9{ADA3}}, {9{ADA2}}, {9{ADA1}}, {9{ADA0}}};
            wire [9:0]  write_low = {address_a[13:5], 1'b0};
            wire [9:0]  write_high = {address_a[13:5], 1'b1};

            always @(posedge clock_a)
                if (CEA && WEA && selected_a) begin
                    memory[write_low]  <= (memory[write_low] & ~byte_mask[17:0]) | (data_a & byte_mask[17:0]);
                    memory[write_high] <= (memory[write_high] & ~byte_mask[35:18]) | (data_b & byte_mask[35:18]);
                end

            // Read 36 bits through port B, the low half on DOA
            always @(posedge clock_b or posedge async_reset_b)
                if (async_reset_b || RSTB) begin
                    read_a <= 18'd0;
                    read_b <= 18'd0;
                end else if (CEB && selected_b) begin
                    read_a <= memory[{address_b[13:5], 1'b0}];
                    read_b <= memory[{address_b[13:5], 1'b1}];
                end

        end else begin : true_dual_port
            reg [17:0] old_a, new_a, mask_a;
            reg [17:0] old_b, new_b, mask_b;

            // A synchronous reset clears the output and blocks the write of that edge
            always @(posedge clock_a or posedge async_reset_a)
                if (async_reset_a || RSTA) begin
                    read_a <= 18'd0;
                end else if (CEA && selected_a) begin
                    old_a  = memory[address_a[13:4]];
                    mask_a = write_mask(address_a, DATA_WIDTH_A);
                    new_a  = (old_a & ~mask_a) | ((data_a << offset(address_a, DATA_WIDTH_A)) & mask_a);
                    if (WEA)
                        memory[address_a[13:4]] <= new_a;
                    if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                        read_a <= extract(old_a, address_a, DATA_WIDTH_A);
                    else if (WRITEMODE_A == "WRITETHROUGH")
                        read_a <= extract(new_a, address_a, DATA_WIDTH_A);
                end

            always @(posedge clock_b or posedge async_reset_b)
                if (async_reset_b || RSTB) begin
                    read_b <= 18'd0;
                end else if (CEB && selected_b) begin
                    old_b  = memory[address_b[13:4]];
                    mask_b = write_mask(address_b, DATA_WIDTH_B);
                    new_b  = (old_b & ~mask_b) | ((data_b << offset(address_b, DATA_WIDTH_B)) & mask_b);
                    if (WEB)
                        memory[address_b[13:4]] <= new_b;
                    if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                        read_b <= extract(old_b, address_b, DATA_WIDTH_B);
                    else if (WRITEMODE_B == "WRITETHROUGH")
                        read_b <= extract(new_b, address_b, DATA_WIDTH_B);
                end

        end
    endgenerate
endmodule
