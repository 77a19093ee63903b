// ECP5 clocking primitives
`timescale 1ps/1ps

`ifndef TB_PLL_LOCK_PS
`define TB_PLL_LOCK_PS 10000000
`endif

// One PLL output divider, placed by the PLL below
module tb_pll_output #(
    parameter integer DIV = 1,
    parameter integer OFFSET_EIGHTHS = 0
) (
    input  wire        running,
    input  real        vco_period,
    input  longint     reference_time,
    output reg         clock
);
    longint edge_count;
    longint edge_time;
    real    offset;

    initial clock = 1'b0;

    // Compute every edge from the reference so rounding to 1 ps never accumulates
    always begin
        clock = 1'b0;
        wait (running);
        edge_count = 0;
        offset = OFFSET_EIGHTHS / 8.0;
        while (running) begin
            // Round with a 64-bit cast, since $rtoi gives 32 bits and wraps after 2.1 ms
            edge_time = reference_time + longint'((offset + edge_count * DIV / 2.0) * vco_period);
            if (edge_time > $time) #(edge_time - $time);
            if (!running) break;
            clock = (edge_count % 2 == 0);
            edge_count = edge_count + 1;
        end
    end
endmodule

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
    // Select the divider and phase of the fed-back output
    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer FEEDBACK_PHASE =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_CPHASE * 8 + CLKOS_FPHASE  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_CPHASE * 8 + CLKOS2_FPHASE :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_CPHASE * 8 + CLKOS3_FPHASE :
                                                                CLKOP_CPHASE * 8 + CLKOP_FPHASE;

    // Phase of each output against CLKI, in eighths of a VCO cycle, wrapped into one period
    function automatic integer wrap(input integer value, input integer period);
        integer result;
        begin
            result = value % period;
            if (result < 0) result = result + period;
            wrap = result;
        end
    endfunction
    localparam integer OP_OFFSET  = wrap(CLKOP_CPHASE * 8 + CLKOP_FPHASE - FEEDBACK_PHASE, CLKOP_DIV * 8);
    localparam integer OS_OFFSET  = wrap(CLKOS_CPHASE * 8 + CLKOS_FPHASE - FEEDBACK_PHASE, CLKOS_DIV * 8);
    localparam integer OS2_OFFSET = wrap(CLKOS2_CPHASE * 8 + CLKOS2_FPHASE - FEEDBACK_PHASE, CLKOS2_DIV * 8);
    localparam integer OS3_OFFSET = wrap(CLKOS3_CPHASE * 8 + CLKOS3_FPHASE - FEEDBACK_PHASE, CLKOS3_DIV * 8);

    real    vco_period;
    longint reference_time;
    longint last_input_edge;
    longint input_period;
    reg     running;
    reg     locked;
    integer input_edges;

    initial begin
        running = 1'b0;
        locked = 1'b0;
        input_edges = 0;
        vco_period = 1000.0;
        reference_time = 0;
        last_input_edge = 0;
        input_period = 0;
        if (OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB"
            || OUTDIVIDER_MUXC != "DIVC" || OUTDIVIDER_MUXD != "DIVD")
            $display("ERROR: %m: output divider muxes other than DIVx are not modelled");
        if (DPHASE_SOURCE == "ENABLED")
            $display("WARNING: %m: dynamic phase shift is not modelled, static phases used");
        // Refuse phases that the bitstream cannot hold
        // nextpnr writes only the low 3 bits of FPHASE and 7 bits of CPHASE
        // and gives no warning, so the hardware would run another phase.
        if (CLKOP_FPHASE > 7 || CLKOS_FPHASE > 7 || CLKOS2_FPHASE > 7 || CLKOS3_FPHASE > 7
            || CLKOP_CPHASE > 127 || CLKOS_CPHASE > 127 || CLKOS2_CPHASE > 127 || CLKOS3_CPHASE > 127)
            $display("ERROR: %m: a CPHASE above 127 or an FPHASE above 7 does not fit the PLL's configuration");
    end

    wire held = RST | (STDBY_ENABLE == "ENABLED" && STDBY);

    // Measure the input period, then lock after the lock time on an input rising edge
    always @(posedge CLKI or posedge held) begin
        if (held) begin
            running <= 1'b0;
            locked <= 1'b0;
            input_edges <= 0;
        end else begin
            input_edges <= input_edges + 1;
            last_input_edge <= $time;
            if (input_edges >= 1) input_period <= $time - last_input_edge;
            if (input_edges >= 2 && !running
                && input_edges * input_period >= `TB_PLL_LOCK_PS) begin
                vco_period <= real'(input_period) * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
                reference_time <= $time;
                running <= 1'b1;
                locked <= 1'b1;
            end
        end
    end

    wire op, os, os2, os3;
    tb_pll_output #(.DIV(CLKOP_DIV),  .OFFSET_EIGHTHS(OP_OFFSET))  op_output  (running, vco_period, reference_time, op);
    tb_pll_output #(.DIV(CLKOS_DIV),  .OFFSET_EIGHTHS(OS_OFFSET))  os_output  (running, vco_period, reference_time, os);
    tb_pll_output #(.DIV(CLKOS2_DIV), .OFFSET_EIGHTHS(OS2_OFFSET)) os2_output (running, vco_period, reference_time, os2);
    tb_pll_output #(.DIV(CLKOS3_DIV), .OFFSET_EIGHTHS(OS3_OFFSET)) os3_output (running, vco_period, reference_time, os3);

    assign CLKOP    = (CLKOP_ENABLE  == "ENABLED") & op;
    assign CLKOS    = (CLKOS_ENABLE  == "ENABLED") & os;
    assign CLKOS2   = (CLKOS2_ENABLE == "ENABLED") & os2;
    assign CLKOS3   = (CLKOS3_ENABLE == "ENABLED") & os3;
    assign CLKINTFB = (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? os :
                      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? os2 :
                      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? os3 : op;
    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
endmodule

// Edge clock gate, STOP takes effect while the clock is low
module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);
    reg stopped = 1'b0;

    always @(negedge ECLKI) stopped <= STOP;

    assign ECLKO = ECLKI & ~stopped;
endmodule

// Edge clock divider, DIV "2.0" only
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output wire CDIVX
);
    reg divided = 1'b0;
    reg align_seen = 1'b0;
    reg slip = 1'b0;

    initial if (DIV != "2.0") $display("ERROR: %m: CLKDIVF DIV %s is not modelled", DIV);

    // Hold the output for one extra input cycle on each ALIGNWD rising edge
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            divided <= 1'b0;
            align_seen <= 1'b0;
            slip <= 1'b0;
        end else begin
            align_seen <= ALIGNWD;
            if (ALIGNWD && !align_seen) slip <= 1'b1;
            if (slip) slip <= 1'b0;
            else divided <= ~divided;
        end
    end

    assign CDIVX = divided;
endmodule

// Primary clock buffer with enable
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);
    reg enabled = 1'b1;

    always @(negedge CLKI) enabled <= CE;

    assign CLKO = CLKI & enabled;
endmodule

// Dynamic clock select
module DCSC #(
    parameter DCSMODE = "POS"
) (
    input  wire CLK1,
    input  wire CLK0,
    input  wire SEL1,
    input  wire SEL0,
    input  wire MODESEL,
    output wire DCSOUT
);
    assign DCSOUT = SEL1 ? CLK1 : CLK0;
endmodule

// Internal oscillator, 310 MHz divided by DIV
module OSCG #(
    parameter DIV = 128
) (
    output reg OSC
);
    real half_period;
    longint edge_count;

    initial begin
        OSC = 1'b0;
        half_period = 1.0e6 / 310.0 * DIV / 2.0;
        edge_count = 0;
        forever begin
            edge_count = edge_count + 1;
            #(longint'(edge_count * half_period) - $time);
            OSC = ~OSC;
        end
    end
endmodule

// Global set and reset, and power-up reset, have no effect in this model
module GSR (
    input wire GSR
);
endmodule

module SGSR (
    input wire GSR,
    input wire CLK
);
endmodule

module PUR #(
    parameter RST_PULSE = 1
) (
    input wire PUR
);
endmodule

// Configuration clock access, no pin in this model
module USRMCLK (
    input wire USRMCLKI,
    input wire USRMCLKTS
);
endmodule
