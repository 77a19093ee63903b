// Link transmit PHY, two links of one side
`default_nettype none

module link_tx_phy (
    input  wire        clk_link,
    input  wire        link_power_on_reset,

    // PLL outputs ahead of the edge clock synchronizers
    input  wire        eclk_tx_pll,
    input  wire        eclk_tx90_pll,

    // link a at [15:0], link b at [31:16]; lane l at [4l+3:4l], 4l+3 first
    input  wire [31:0] tx_word,
    output wire        tx_ready,

    // pads, P side of each pair
    output wire [1:0]  tx_clk_pad,
    output wire [7:0]  tx_data_pad
);

    wire stop;
    wire gearing_reset;
    wire eclk_data;
    wire eclk_clock;

    // Gate the edge clocks of the data and clock lanes
    // The clock lanes run on their own edge clock, 90 degrees behind the
    // data lanes, so that each clock edge sits in the middle of a bit.
    ECLKSYNCB data_sync (
        .ECLKI (eclk_tx_pll),
        .STOP  (stop),
        .ECLKO (eclk_data)
    );

    ECLKSYNCB clock_sync (
        .ECLKI (eclk_tx90_pll),
        .STOP  (stop),
        .ECLKO (eclk_clock)
    );

    // Register the words ahead of the serializers
    reg [31:0] tx_word_q;

    always @(posedge clk_link)
        tx_word_q <= tx_word;

    // Serialize each lane 4:1, D0 first
    genvar k, l;
    generate
        for (k = 0; k < 2; k = k + 1) begin : link
            for (l = 0; l < 4; l = l + 1) begin : lane
                ODDRX2F serializer (
                    .SCLK (clk_link),
                    .ECLK (eclk_data),
                    .RST  (gearing_reset),
                    .D0   (tx_word_q[16*k+4*l+3]),
                    .D1   (tx_word_q[16*k+4*l+2]),
                    .D2   (tx_word_q[16*k+4*l+1]),
                    .D3   (tx_word_q[16*k+4*l]),
                    .Q    (tx_data_pad[4*k+l])
                );
            end

            // Forward a 300 MHz clock, rising at the middle of bit 0
            ODDRX2F clock_lane (
                .SCLK (clk_link),
                .ECLK (eclk_clock),
                .RST  (gearing_reset),
                .D0   (1'b1),
                .D1   (1'b0),
                .D2   (1'b1),
                .D3   (1'b0),
                .Q    (tx_clk_pad[k])
            );
        end
    endgenerate

    // Start the gearing after power-on
    // Stop both edge clocks, reset every ODDRX2F, release the reset and start
    // the edge clocks again, so that all lanes load words on the same edge.
    localparam STOP_CLOCK      = 3'd0;
    localparam RESET_GEARING   = 3'd1;
    localparam RELEASE_GEARING = 3'd2;
    localparam START_CLOCK     = 3'd3;
    localparam READY           = 3'd4;

    reg [2:0] state;
    reg [2:0] step_wait;
    reg       stop_q;
    reg       gearing_reset_q;

    always @(posedge clk_link or posedge link_power_on_reset)
        if (link_power_on_reset) begin
            state           <= STOP_CLOCK;
            step_wait       <= 3'd0;
            stop_q          <= 1'b1;
            gearing_reset_q <= 1'b0;
        end else if (state != READY) begin
            step_wait <= step_wait + 3'd1;
            if (step_wait == 3'd7)
                case (state)
                    STOP_CLOCK: begin
                        state           <= RESET_GEARING;
                        gearing_reset_q <= 1'b1;
                    end
                    RESET_GEARING: begin
                        state           <= RELEASE_GEARING;
                        gearing_reset_q <= 1'b0;
                    end
                    RELEASE_GEARING: begin
                        state  <= START_CLOCK;
                        stop_q <= 1'b0;
                    end
                    default:
                        state <= READY;
                endcase
        end

    assign stop          = stop_q;
    assign gearing_reset = gearing_reset_q;
    assign tx_ready      = (state == READY);

endmodule

`default_nettype wire
