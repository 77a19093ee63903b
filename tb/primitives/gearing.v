// ECP5 DDR gearing cells
`timescale 1ps/1ps

// 1:4 input gearing, Q0 is the earliest bit
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);
    reg [7:0] history = 8'd0;
    longint   last_rise = -1;
    reg [1:0] slip = 2'd0;
    reg       align_seen = 1'b0;
    integer   base;

    initial {Q0, Q1, Q2, Q3} = 4'b0;

    // Sample on both edge clock edges, newest bit in history[0]
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            history <= 8'd0;
        end else begin
            history <= {history[6:0], D};
            if (ECLK) last_rise <= $time;
        end
    end

    // Present the four bits before this edge, whichever of the two clocks was seen first.
    // Q changes in the SCLK event itself, so fabric registers on SCLK take it one cycle later.
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            slip <= 2'd0;
            align_seen <= 1'b0;
            {Q0, Q1, Q2, Q3} <= 4'b0;
        end else begin
            align_seen <= ALIGNWD;
            if (ALIGNWD && !align_seen) slip <= slip + 2'd1;
            base = (last_rise == $time ? 1 : 0) + slip;
            Q0 <= history[base + 3];
            Q1 <= history[base + 2];
            Q2 <= history[base + 1];
            Q3 <= history[base];
        end
    end
endmodule

// 4:1 output gearing, D0 leaves first
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    output reg  Q
);
    reg [3:0] held = 4'd0;
    reg [3:0] shifting = 4'd0;
    reg       captured = 1'b0;
    reg       consumed = 1'b0;
    reg       first_half = 1'b0;
    longint   last_capture = -1;

    initial Q = 1'b0;

    // Capture the fabric word on the slow clock
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            held <= 4'd0;
            captured <= 1'b0;
        end else begin
            held <= {D3, D2, D1, D0};
            captured <= ~captured;
            last_capture <= $time;
        end
    end

    // Start a word on the first edge clock rise after a capture, then send one bit per edge
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            shifting <= 4'd0;
            consumed <= 1'b0;
            first_half <= 1'b0;
            Q <= 1'b0;
        end else if (ECLK) begin
            if (captured != consumed && last_capture != $time) begin
                shifting <= held;
                consumed <= captured;
                first_half <= 1'b1;
                Q <= held[0];
            end else begin
                first_half <= 1'b0;
                Q <= shifting[2];
            end
        end else begin
            Q <= (first_half ? shifting[1] : shifting[3]);
        end
    end
endmodule

// 2:1 output DDR register, D0 during the high phase
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q
);
    reg second = 1'b0;

    initial Q = 1'b0;

    always @(posedge SCLK or negedge SCLK or posedge RST) begin
        if (RST) begin
            Q <= 1'b0;
            second <= 1'b0;
        end else if (SCLK) begin
            Q <= D0;
            second <= D1;
        end else begin
            Q <= second;
        end
    end
endmodule

// 1:2 input DDR register, Q0 from the rising edge
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);
    reg rising_sample = 1'b0;
    reg falling_sample = 1'b0;

    initial {Q0, Q1} = 2'b0;

    always @(posedge SCLK or negedge SCLK or posedge RST) begin
        if (RST) begin
            rising_sample <= 1'b0;
            falling_sample <= 1'b0;
            {Q0, Q1} <= 2'b0;
        end else if (SCLK) begin
            rising_sample <= D;
            Q0 <= rising_sample;
            Q1 <= falling_sample;
        end else begin
            falling_sample <= D;
        end
    end
endmodule
