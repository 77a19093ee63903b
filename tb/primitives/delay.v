// ECP5 input and output delay cells
`timescale 1ps/1ps

`ifndef TB_DELAY_STEP_PS
`define TB_DELAY_STEP_PS 25
`endif

// Transport delay line shared by both cells
module tb_transport_delay (
    input  wire    A,
    input  longint delay,
    output reg     Z
);
    longint due[$];
    bit     level[$];
    integer pending = 0;

    initial Z = 1'b0;

    // Queue every change so that pulses shorter than the delay still pass
    always @(A) begin
        due.push_back($time + delay);
        level.push_back(A);
        pending = pending + 1;
    end

    always begin
        wait (pending > 0);
        if (due[0] > $time) #(due[0] - $time);
        Z = level[0];
        void'(due.pop_front());
        void'(level.pop_front());
        pending = pending - 1;
    end
endmodule

// Fixed delay, DEL_VALUE steps in USER_DEFINED mode
module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);
    // Other modes compensate clock insertion delay, which this model does not have
    localparam integer STEPS = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

    generate
        if (STEPS == 0) begin : direct
            assign Z = A;
        end else begin : delayed
            tb_transport_delay line (.A(A), .delay(longint'(STEPS * `TB_DELAY_STEP_PS)), .Z(Z));
        end
    endgenerate
endmodule

// Dynamic delay, LOADN low reloads DEL_VALUE, each MOVE rise steps once
module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output wire Z,
    output reg  CFLAG
);
    localparam integer START = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

    integer steps = START;

    initial CFLAG = 1'b0;

    // Step the delay, DIRECTION low adds a step
    always @(posedge MOVE or negedge LOADN) begin
        if (!LOADN) begin
            steps <= START;
            CFLAG <= 1'b0;
        end else if (!DIRECTION) begin
            if (steps < 127) steps <= steps + 1;
            CFLAG <= (steps >= 126);
        end else begin
            if (steps > 0) steps <= steps - 1;
            CFLAG <= (steps <= 1);
        end
    end

    tb_transport_delay line (.A(A), .delay(longint'(steps * `TB_DELAY_STEP_PS)), .Z(Z));
endmodule
