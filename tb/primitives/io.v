// ECP5 I/O buffers and I/O registers
`timescale 1ps/1ps

// Input buffers, LVDS inputs are modelled on the true pin alone
module IB (input wire I, output wire O);
    assign O = I;
endmodule

module IBPU (input wire I, output wire O);
    assign O = I;
endmodule

module IBPD (input wire I, output wire O);
    assign O = I;
endmodule

module ILVDS (input wire A, input wire AN, output wire Z);
    assign Z = A;
endmodule

// Output buffers
module OB (input wire I, output wire O);
    assign O = I;
endmodule

module OBZ (input wire I, input wire T, output wire O);
    assign O = T ? 1'bz : I;
endmodule

module OBCO (input wire I, output wire OT, output wire OC);
    assign OT = I;
    assign OC = ~I;
endmodule

module OLVDS (input wire A, output wire Z, output wire ZN);
    assign Z = A;
    assign ZN = ~A;
endmodule

// Bidirectional buffers, T high releases the pin
module BB (input wire I, input wire T, output wire O, inout wire B);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule

module BBPU (input wire I, input wire T, output wire O, inout wire B);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule

module BBPD (input wire I, input wire T, output wire O, inout wire B);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule

module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);
    generate
        if (DIR == "INPUT") begin : input_only
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_only
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : both
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate
endmodule

// Input registers: DX async clear, BX async preset, IX sync clear, JX sync preset
module IFS1P3DX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, CD, output reg Q);
    initial Q = 1'b0;
    always @(posedge SCLK or posedge CD)
        if (CD) Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module IFS1P3BX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, PD, output reg Q);
    initial Q = 1'b1;
    always @(posedge SCLK or posedge PD)
        if (PD) Q <= 1'b1;
        else if (SP) Q <= D;
endmodule

module IFS1P3IX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, CD, output reg Q);
    initial Q = 1'b0;
    always @(posedge SCLK)
        if (CD) Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module IFS1P3JX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, PD, output reg Q);
    initial Q = 1'b1;
    always @(posedge SCLK)
        if (PD) Q <= 1'b1;
        else if (SP) Q <= D;
endmodule

// Output registers, same four kinds
module OFS1P3DX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, CD, output reg Q);
    initial Q = 1'b0;
    always @(posedge SCLK or posedge CD)
        if (CD) Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module OFS1P3BX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, PD, output reg Q);
    initial Q = 1'b1;
    always @(posedge SCLK or posedge PD)
        if (PD) Q <= 1'b1;
        else if (SP) Q <= D;
endmodule

module OFS1P3IX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, CD, output reg Q);
    initial Q = 1'b0;
    always @(posedge SCLK)
        if (CD) Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module OFS1P3JX #(parameter GSR = "ENABLED") (input wire D, SP, SCLK, PD, output reg Q);
    initial Q = 1'b1;
    always @(posedge SCLK)
        if (PD) Q <= 1'b1;
        else if (SP) Q <= D;
endmodule
