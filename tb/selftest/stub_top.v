// Stand-in device for testbench self-tests
`timescale 1ps/1ps

module mudgee_top (
    input  wire        osc_25m,
    input  wire        board_reset_n,
    input  wire [3:0]  link_rx_clk,
    input  wire [11:0] link_rx_data,
    output wire [3:0]  link_tx_clk,
    output wire [15:0] link_tx_data,
    output wire        sram_clk,
    output wire [18:0] sram_addr,
    inout  wire [35:0] sram_dq,
    output wire [3:0]  sram_bw_n,
    output wire        sram_we_n,
    output wire        sram_ce1_n,
    output wire        sram_adv_ld,
    output wire        sram_oe_n,
    output wire        sram_cen_n,
    output wire        sram_zz,
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    output wire        irq_n,
    output wire [3:0]  status
);
    import "DPI-C" function void stub_rx_nibbles(input int link, input int nibbles);
    import "DPI-C" function int stub_tx_word(input int link);
    import "DPI-C" function int stub_status();

    // Link PLL: 300 MHz edge clock, 150 MHz link clock
    wire clk_300, clk_link, link_lock;
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(2), .CLKOP_CPHASE(1),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(1)
    ) link_pll (
        .CLKI(osc_25m), .CLKFB(clk_300), .RST(1'b0), .STDBY(1'b0),
        .CLKOP(clk_300), .CLKOS(clk_link), .LOCK(link_lock)
    );

    // SRAM PLL: 133.33 MHz, with the forwarded clock inverted
    wire clk_sram, sram_lock;
    EHXPLLL #(
        .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(6), .CLKOP_CPHASE(5)
    ) sram_pll (
        .CLKI(osc_25m), .CLKFB(clk_sram), .RST(1'b0), .STDBY(1'b0),
        .CLKOP(clk_sram), .LOCK(sram_lock)
    );

    // Bad-device switches for the self-tests of the pin checks
    reg edge_aligned = 1'b0;
    reg sram_clock_in_phase = 1'b0;
    initial begin
        edge_aligned = $test$plusargs("edge_aligned_clock");
        sram_clock_in_phase = $test$plusargs("sram_clock_in_phase");
    end

    wire eclk_tx;
    ECLKSYNCB tx_sync (.ECLKI(clk_300), .STOP(1'b0), .ECLKO(eclk_tx));

    // Hold the link fabric in reset until the PLL locks
    reg [2:0] reset_chain = 3'b111;
    always @(posedge clk_link or negedge board_reset_n)
        if (!board_reset_n) reset_chain <= 3'b111;
        else reset_chain <= {reset_chain[1:0], !link_lock};
    wire link_reset = reset_chain[2];

    reg [15:0] tx_word [0:3];

    genvar n, l;
    generate
        for (n = 0; n < 4; n = n + 1) begin : links
            // Receive: forwarded clock to edge clock and divided clock
            wire rx_clk_pin, eclk_rx, sclk_rx;
            IB rx_clock_buffer (.I(link_rx_clk[n]), .O(rx_clk_pin));
            ECLKSYNCB rx_sync (.ECLKI(rx_clk_pin), .STOP(1'b0), .ECLKO(eclk_rx));
            CLKDIVF #(.DIV("2.0")) rx_divider (.CLKI(eclk_rx), .RST(link_reset), .ALIGNWD(1'b0), .CDIVX(sclk_rx));

            wire [11:0] nibbles;
            for (l = 0; l < 3; l = l + 1) begin : rx_lanes
                wire pin, delayed;
                IB lane_buffer (.I(link_rx_data[3 * n + l]), .O(pin));
                DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) lane_delay (.A(pin), .Z(delayed));
                IDDRX2F gearing (.D(delayed), .SCLK(sclk_rx), .ECLK(eclk_rx), .RST(link_reset), .ALIGNWD(1'b0),
                    .Q0(nibbles[4 * l + 3]), .Q1(nibbles[4 * l + 2]), .Q2(nibbles[4 * l + 1]), .Q3(nibbles[4 * l]));
            end

            always @(posedge sclk_rx)
                if (!link_reset) stub_rx_nibbles(n, {20'd0, nibbles});

            // Transmit: one word per link clock, four lanes and a centred clock
            integer next_word;
            always @(posedge clk_link) begin
                if (link_reset) begin
                    tx_word[n] <= 16'hCCCC;
                end else begin
                    next_word = stub_tx_word(n);
                    tx_word[n] <= next_word[15:0];
                end
            end

            for (l = 0; l < 4; l = l + 1) begin : tx_lanes
                wire lane;
                ODDRX2F gearing (.SCLK(clk_link), .ECLK(eclk_tx), .RST(link_reset),
                    .D0(tx_word[n][4 * l + 3]), .D1(tx_word[n][4 * l + 2]), .D2(tx_word[n][4 * l + 1]), .D3(tx_word[n][4 * l]),
                    .Q(lane));
                OB lane_buffer (.I(lane), .O(link_tx_data[4 * n + l]));
            end

            // Delay the forwarded clock by a quarter period, 33 steps of 25 ps, unless asked to send it edge-aligned
            wire clock_out, clock_delayed;
            ODDRX2F clock_gearing (.SCLK(clk_link), .ECLK(eclk_tx), .RST(link_reset),
                .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(clock_out));
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(33)) clock_delay (.A(clock_out), .Z(clock_delayed));
            OB clock_buffer (.I(edge_aligned ? clock_out : clock_delayed), .O(link_tx_clk[n]));
        end
    endgenerate

    // Forward the SRAM clock inverted and step the address, with the SRAM deselected
    ODDRX1F sram_clock_out (.SCLK(clk_sram), .RST(1'b0), .D0(sram_clock_in_phase), .D1(!sram_clock_in_phase), .Q(sram_clk));
    reg [18:0] sram_step = 19'd0;
    always @(posedge clk_sram) sram_step <= sram_step + 19'd1;
    assign sram_addr = sram_step;
    assign sram_bw_n = 4'hF;
    assign sram_we_n = 1'b1;
    assign sram_ce1_n = 1'b1;
    assign sram_adv_ld = 1'b0;
    assign sram_oe_n = 1'b1;
    assign sram_cen_n = 1'b0;
    assign sram_zz = 1'b0;
    assign sram_dq = 36'bz;

    reg [3:0] status_bits = 4'd0;
    integer status_now;
    always @(posedge clk_link) begin
        status_now = stub_status();
        status_bits <= status_now[3:0];
    end
    assign status = status_bits;
    assign irq_n = 1'b1;
endmodule
