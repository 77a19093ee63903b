// Pulse synchronizer
`default_nettype none

module pulse_sync (
    input  wire source_clk,
    input  wire source_reset,
    input  wire source_pulse,
    input  wire destination_clk,
    input  wire destination_reset,
    output reg  destination_pulse
);

    // The toggle takes its value at configuration and is never cleared, so
    // a reset on one side alone cannot show as a pulse on the other.
    reg toggle;

    initial toggle = 1'b0;

    always @(posedge source_clk)
        if (!source_reset && source_pulse)
            toggle <= ~toggle;

    wire toggle_sync;
    sync_bits #(.WIDTH(1)) toggle_synchronizer (
        .clk(destination_clk),
        .d  (toggle),
        .q  (toggle_sync)
    );

    // Track the toggle silently while in reset
    reg toggle_seen;

    initial toggle_seen = 1'b0;

    always @(posedge destination_clk) begin
        toggle_seen       <= toggle_sync;
        destination_pulse <= !destination_reset && (toggle_sync != toggle_seen);
    end

endmodule

`default_nettype wire
