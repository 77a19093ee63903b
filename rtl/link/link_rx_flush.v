// Receive FIFO reset handshake
`default_nettype none

module link_rx_flush (
    input  wire rx_clk,
    input  wire rx_reset,
    output wire rx_fifo_reset,
    output wire rx_fifo_open,

    input  wire clk,
    input  wire reset,
    output wire fifo_reset
);

    // A reset of either side resets the pointers of both. The link side
    // resets first and releases last, so neither side ever sees the other's
    // pointers jump while it runs. The link side waits, empty, while the
    // receive clock is stopped.
    localparam [1:0] RUN     = 2'd0;
    localparam [1:0] REQUEST = 2'd1;
    localparam [1:0] RELEASE = 2'd2;

    reg  [1:0] state;
    wire       acknowledge_sync;
    wire       rx_request_sync;

    always @(posedge clk) begin
        if (reset)
            state <= REQUEST;
        else case (state)
            RUN:     if (rx_request_sync) state <= REQUEST;
            REQUEST: if (acknowledge_sync) state <= RELEASE;
            default: if (!acknowledge_sync) state <= RUN;
        endcase
    end

    assign fifo_reset = reset || state != RUN;

    wire flush_request = state == REQUEST;
    wire flush_request_sync;

    sync_bits #(.WIDTH(1)) request_to_rx (
        .clk(rx_clk),
        .d  (flush_request),
        .q  (flush_request_sync)
    );

    // Hold a receive reset until the link side has answered it
    reg rx_request;
    reg acknowledge;

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset)
            rx_request <= 1'b1;
        else if (flush_request_sync)
            rx_request <= 1'b0;

    always @(posedge rx_clk)
        acknowledge <= flush_request_sync;

    assign rx_fifo_reset = flush_request_sync;
    assign rx_fifo_open  = !flush_request_sync && !rx_request;

    sync_bits #(.WIDTH(2)) to_link (
        .clk(clk),
        .d  ({acknowledge, rx_request}),
        .q  ({acknowledge_sync, rx_request_sync})
    );

endmodule

`default_nettype wire
