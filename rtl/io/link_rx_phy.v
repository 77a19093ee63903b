// Link receive PHY
`default_nettype none

module link_rx_phy (
    // pads, P side of each pair
    input  wire        rx_clk_pad,
    input  wire [2:0]  rx_data_pad,

    // free-running sequencer clock and its reset
    input  wire        sync_clk,
    input  wire        sync_reset,

    output wire        rx_clk,
    output reg  [11:0] rx_nibbles,

    // in sync_clk
    output wire        rx_clock_present,
    output wire        rx_ready
);

    wire       stop;
    wire       gearing_reset;
    wire       eclk;
    wire [2:0] lane_delayed;
    wire [11:0] lane_bits;

    // Take the edge clock from the forwarded clock pin
    ECLKSYNCB edge_sync (
        .ECLKI (rx_clk_pad),
        .STOP  (stop),
        .ECLKO (eclk)
    );

    // Divide the edge clock by two for the word clock
    CLKDIVF #(
        .DIV ("2.0")
    ) word_divider (
        .CLKI    (eclk),
        .RST     (gearing_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (rx_clk)
    );

    // Deserialize each lane 1:4
    // The input delay cancels the edge clock insertion so that the forwarded
    // clock, centred on the data at the pins, stays centred at the IDDRX2F.
    genvar l;
    generate
        for (l = 0; l < 3; l = l + 1) begin : lane
            DELAYG #(
                .DEL_MODE ("ECLK_CENTERED")
            ) input_delay (
                .A (rx_data_pad[l]),
                .Z (lane_delayed[l])
            );

            IDDRX2F deserializer (
                .D       (lane_delayed[l]),
                .SCLK    (rx_clk),
                .ECLK    (eclk),
                .RST     (gearing_reset),
                .ALIGNWD (1'b0),
                .Q0      (lane_bits[4*l+3]),
                .Q1      (lane_bits[4*l+2]),
                .Q2      (lane_bits[4*l+1]),
                .Q3      (lane_bits[4*l])
            );
        end
    endgenerate

    // Register the nibbles, Q0 the earliest bit
    always @(posedge rx_clk)
        rx_nibbles <= lane_bits;

    // Count word clocks for the presence detector
    reg [3:0] beat = 4'd0;

    always @(posedge rx_clk)
        beat <= beat + 4'd1;

    // Watch the beat from sync_clk
    wire      beat_seen;
    reg       beat_last;
    reg [6:0] silence;

    sync_bits #(
        .WIDTH (1)
    ) beat_sync (
        .clk (sync_clk),
        .d   (beat[3]),
        .q   (beat_seen)
    );

    always @(posedge sync_clk or posedge sync_reset)
        if (sync_reset) begin
            beat_last <= 1'b0;
            silence   <= 7'h7f;
        end else begin
            beat_last <= beat_seen;
            if (beat_seen != beat_last)
                silence <= 7'd0;
            else if (silence != 7'h7f)
                silence <= silence + 7'd1;
        end

    assign rx_clock_present = (silence != 7'h7f);

    // Restart the gearing whenever the clock returns
    // Stop the edge clock, reset CLKDIVF and the IDDRX2F cells together,
    // release the reset and start the edge clock again, so that the divider
    // and every deserializer agree on the word boundary.
    localparam WAIT_CLOCK      = 3'd0;
    localparam STOP_CLOCK      = 3'd1;
    localparam RESET_GEARING   = 3'd2;
    localparam RELEASE_GEARING = 3'd3;
    localparam START_CLOCK     = 3'd4;
    localparam READY           = 3'd5;

    reg [2:0] state;
    reg [2:0] step_wait;
    reg       stop_q;
    reg       gearing_reset_q;

    always @(posedge sync_clk or posedge sync_reset)
        if (sync_reset) begin
            state           <= WAIT_CLOCK;
            step_wait       <= 3'd0;
            stop_q          <= 1'b0;
            gearing_reset_q <= 1'b0;
        end else begin
            step_wait <= step_wait + 3'd1;
            case (state)
                WAIT_CLOCK:
                    if (!rx_clock_present)
                        step_wait <= 3'd0;
                    else if (step_wait == 3'd7) begin
                        state  <= STOP_CLOCK;
                        stop_q <= 1'b1;
                    end
                STOP_CLOCK:
                    if (step_wait == 3'd7) begin
                        state           <= RESET_GEARING;
                        gearing_reset_q <= 1'b1;
                    end
                RESET_GEARING:
                    if (step_wait == 3'd7) begin
                        state           <= RELEASE_GEARING;
                        gearing_reset_q <= 1'b0;
                    end
                RELEASE_GEARING:
                    if (step_wait == 3'd7) begin
                        state  <= START_CLOCK;
                        stop_q <= 1'b0;
                    end
                START_CLOCK:
                    if (step_wait == 3'd7)
                        state <= READY;
                default:
                    if (!rx_clock_present) begin
                        state     <= WAIT_CLOCK;
                        step_wait <= 3'd0;
                    end
            endcase
        end

    assign stop          = stop_q;
    assign gearing_reset = gearing_reset_q;
    assign rx_ready      = (state == READY);

endmodule

`default_nettype wire
