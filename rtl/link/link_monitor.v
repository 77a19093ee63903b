// Link monitor
`default_nettype none

module link_monitor (
    input  wire clk,
    input  wire reset,
    input  wire clock_toggle,
    input  wire aligned,
    output wire clock_seen,
    output reg  link_down
);

    // 100 us at 150 MHz
    localparam [13:0] DOWN_CYCLES = 14'd15000;

    // The receive clock is seen while its toggle keeps changing. It changes
    // every four receive cycles, so 16 link cycles without one is a stop.
    reg       toggle_last;
    reg [4:0] quiet;

    always @(posedge clk) begin
        toggle_last <= clock_toggle;
        if (reset || toggle_last != clock_toggle)
            quiet <= 5'd0;
        else if (!quiet[4])
            quiet <= quiet + 1'b1;
    end

    assign clock_seen = !quiet[4];

    // Declare the link down after 100 us without clock or alignment
    reg [13:0] bad_time;

    always @(posedge clk) begin
        if (reset || (clock_seen && aligned)) begin
            bad_time  <= 14'd0;
            link_down <= 1'b0;
        end else if (bad_time != DOWN_CYCLES) begin
            bad_time  <= bad_time + 1'b1;
        end else begin
            link_down <= 1'b1;
        end
    end

endmodule

`default_nettype wire
