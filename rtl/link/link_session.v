// Link session state
`default_nettype none

module link_session (
    input  wire       clk,
    input  wire       reset,
    input  wire       power_on_reset,

    input  wire       link_init_request,
    input  wire       aligned,
    input  wire       link_down,
    input  wire       core_in_reset,
    input  wire       grant,
    input  wire [5:0] grant_epoch,

    output reg        up_toggle,
    output reg        down_toggle,
    output wire       in_session,
    output reg        receive_open,
    output reg        link_init_owed,
    input  wire       link_init_sent,
    output reg  [5:0] epoch,

    output reg        count_link_init_request,
    output reg        count_down
);

    // Requests for 2 us after a start are those the host sent before it saw
    // the link init frame, so they do not end the new session.
    localparam [8:0] START_GUARD = 9'd300;

    // Keep the session level beside the toggles
    reg active;

    assign in_session = active;

    // Let the epoch settle behind grant
    reg grant_held;
    always @(posedge clk)
        grant_held <= grant;

    wire grant_ready = grant && grant_held;

    // Retain the handshake across a link reset, because the core keeps its
    // side of it
    reg grant_low_seen;

    reg [8:0] guard;
    reg       guarded;

    wire start = !reset && !in_session && link_init_request && aligned &&
                 !core_in_reset && grant_ready && grant_low_seen;
    wire stop  = in_session &&
                 (reset || core_in_reset || link_down || (link_init_request && !guarded));

    always @(posedge clk) begin
        if (power_on_reset) begin
            up_toggle      <= 1'b0;
            down_toggle    <= 1'b0;
            active         <= 1'b0;
            grant_low_seen <= 1'b1;
        end else begin
            active <= (active || start) && !stop;
            if (start) begin
                up_toggle      <= ~up_toggle;
                grant_low_seen <= 1'b0;
            end else if (!grant) begin
                grant_low_seen <= 1'b1;
            end
            if (stop)
                down_toggle <= ~down_toggle;
        end
    end

    // Owe the link init frame, then open the receiver once it is staged
    always @(posedge clk) begin
        if (reset || stop || !in_session) begin
            link_init_owed <= start;
            receive_open   <= 1'b0;
        end else if (link_init_sent) begin
            link_init_owed <= 1'b0;
            receive_open   <= 1'b1;
        end
    end

    // Keep the epoch of the last session through a link reset
    always @(posedge clk)
        if (power_on_reset)
            epoch <= 6'd0;
        else if (start)
            epoch <= grant_epoch;

    always @(posedge clk) begin
        if (reset) begin
            guard   <= 9'd0;
            guarded <= 1'b0;
        end else if (start) begin
            guard   <= START_GUARD;
            guarded <= 1'b1;
        end else if (guarded) begin
            guard   <= guard - 1'b1;
            guarded <= guard != 9'd1;
        end
    end

    // Count every request and every session end, those of a reset included
    always @(posedge clk) begin
        count_link_init_request <= link_init_request;
        count_down              <= stop;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!power_on_reset && active != (up_toggle ^ down_toggle)) begin
            $display("ERROR: %m session level and toggles disagree");
            $stop;
        end
`endif

endmodule

`default_nettype wire
