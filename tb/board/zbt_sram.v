// Pipelined no-turnaround SRAM, 512K x 36
`timescale 1ps/1ps

module zbt_sram #(
    parameter integer ADDRESS_BITS = 19,
    parameter integer CLOCK_TO_OUT_PS = 3000,
    parameter integer OUTPUT_HOLD_PS = 1300
) (
    input  wire                    clk,
    input  wire                    cen_n,
    input  wire                    ce1_n,
    input  wire                    adv_ld,
    input  wire                    we_n,
    input  wire                    oe_n,
    input  wire                    zz,
    input  wire [3:0]              bw_n,
    input  wire [ADDRESS_BITS-1:0] address,
    inout  wire [35:0]             dq,
    output wire                    data_edge_next
);
    reg [35:0] memory [0:(1 << ADDRESS_BITS) - 1];

    // Operation issued at each enabled edge: 0 none, 1 read, 2 write
    reg [1:0]              issued [0:2];
    reg [ADDRESS_BITS-1:0] issued_address [0:2];
    reg [3:0]              issued_bytes [0:2];
    reg [1:0]              last_kind = 2'd0;
    reg [ADDRESS_BITS-1:0] burst_base = 0;
    reg [1:0]              burst_count = 2'd0;

    reg [35:0] driven = 36'd0;
    reg        driving = 1'b0;
    integer    i;

    initial begin
        for (i = 0; i < 3; i = i + 1) begin
            issued[i] = 2'd0;
            issued_address[i] = 0;
            issued_bytes[i] = 4'hF;
        end
    end

    assign dq = (driving && !oe_n) ? driven : 36'bz;
    assign data_edge_next = issued[1] == 2'd2;

    // Take a new command, or advance the linear burst of the last one
    function automatic [ADDRESS_BITS-1:0] burst_address(input [ADDRESS_BITS-1:0] base, input [1:0] count);
        burst_address = {base[ADDRESS_BITS-1:2], base[1:0] + count};
    endfunction

    always @(posedge clk) begin
        if (!cen_n && !zz) begin
            // Write the data of the command issued two edges ago
            if (issued[1] == 2'd2) begin
                if (!issued_bytes[1][0]) memory[issued_address[1]][8:0]   = dq[8:0];
                if (!issued_bytes[1][1]) memory[issued_address[1]][17:9]  = dq[17:9];
                if (!issued_bytes[1][2]) memory[issued_address[1]][26:18] = dq[26:18];
                if (!issued_bytes[1][3]) memory[issued_address[1]][35:27] = dq[35:27];
            end

            issued[1] = issued[0];
            issued_address[1] = issued_address[0];
            issued_bytes[1] = issued_bytes[0];
            if (!adv_ld) begin
                burst_base = address;
                burst_count = 2'd0;
                last_kind = ce1_n ? 2'd0 : (we_n ? 2'd1 : 2'd2);
            end else begin
                burst_count = burst_count + 2'd1;
            end
            issued[0] = last_kind;
            issued_address[0] = burst_address(burst_base, burst_count);
            issued_bytes[0] = bw_n;

            // Release the bus after the output hold, then drive read data after the clock-to-out time
            #(OUTPUT_HOLD_PS);
            if (issued[1] != 2'd1) driving = 1'b0;
            #(CLOCK_TO_OUT_PS - OUTPUT_HOLD_PS);
            if (issued[1] == 2'd1) begin
                driven = memory[issued_address[1]];
                driving = 1'b1;
            end
        end
    end
endmodule
