// Primitive model checks
`timescale 1ps/1ps
`define TB_PLL_LOCK_PS 2000000

module primitives_test;
    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
            $display("PASS %s", what);
        end else begin
            failed = failed + 1;
            $display("FAIL %s", what);
        end
    endtask

    // Drive a 25 MHz oscillator
    reg osc = 1'b0;
    always #20000 osc = ~osc;

    // Build a link PLL: 300 MHz, 150 MHz, 50 MHz and 300 MHz at 90 degrees
    wire clk300, clk150, clk50, clk300_90, lock;
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(1), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(12), .CLKOS2_CPHASE(1), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(2), .CLKOS3_CPHASE(1), .CLKOS3_FPHASE(4)
    ) pll (
        .CLKI(osc), .CLKFB(clk300), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
        .CLKOP(clk300), .CLKOS(clk150), .CLKOS2(clk50), .CLKOS3(clk300_90), .LOCK(lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Count edges and record the last rising edge of each clock
    longint rises300 = 0, rises150 = 0, rises50 = 0;
    longint last300 = 0, last150 = 0, last90 = 0, last_osc = 0;
    always @(posedge clk300) begin rises300++; last300 = $time; end
    always @(posedge clk150) begin rises150++; last150 = $time; end
    always @(posedge clk50) rises50++;
    always @(posedge clk300_90) last90 = $time;
    always @(posedge osc) last_osc = $time;

    // Serialize with the 300 MHz edge clock, receive with the 90 degree one
    reg [3:0] sent_word = 4'd0;
    reg stop_rx = 1'b0;
    wire eclk_tx, eclk_rx, sclk_rx, line, line_delayed;
    reg align = 1'b0;
    ECLKSYNCB tx_sync (.ECLKI(clk300), .STOP(1'b0), .ECLKO(eclk_tx));
    ECLKSYNCB rx_sync (.ECLKI(clk300_90), .STOP(stop_rx), .ECLKO(eclk_rx));
    CLKDIVF #(.DIV("2.0")) rx_div (.CLKI(eclk_rx), .RST(!lock), .ALIGNWD(1'b0), .CDIVX(sclk_rx));
    ODDRX2F serializer (.SCLK(clk150), .ECLK(eclk_tx), .RST(!lock),
        .D0(sent_word[0]), .D1(sent_word[1]), .D2(sent_word[2]), .D3(sent_word[3]), .Q(line));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(8)) delay (.A(line), .Z(line_delayed));
    wire q0, q1, q2, q3;
    IDDRX2F deserializer (.D(line), .SCLK(sclk_rx), .ECLK(eclk_rx), .RST(!lock), .ALIGNWD(align),
        .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

    // Keep the sent and received bit streams, earliest bit in the lowest index
    reg [255:0] sent_bits = 0;
    reg [255:0] received_bits = 0;
    integer words_sent = 0;
    integer words_received = 0;
    always @(posedge clk150) begin
        sent_word <= $urandom;
        sent_bits <= {sent_word[3], sent_word[2], sent_word[1], sent_word[0], sent_bits[255:4]};
        words_sent <= words_sent + 1;
    end
    always @(posedge sclk_rx) begin
        received_bits <= {q3, q2, q1, q0, received_bits[255:4]};
        words_received <= words_received + 1;
    end

    // Find the bit lag between the two streams over the last 96 bits
    function automatic integer find_lag();
        integer lag;
        find_lag = -1;
        for (lag = 0; lag < 64; lag++)
            if (find_lag < 0 && received_bits[255 -: 96] == sent_bits[255 - lag -: 96]) find_lag = lag;
    endfunction

    // Measure the delay cell
    longint delay_in = 0, delay_out = 0;
    always @(posedge line or negedge line) delay_in = $time;
    always @(posedge line_delayed or negedge line_delayed) delay_out = $time;

    // Forward a clock through the 2:1 output register
    wire forwarded;
    ODDRX1F forward (.SCLK(clk150), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(forwarded));
    longint forwarded_rise = 0;
    always @(posedge forwarded) forwarded_rise = $time;

    integer lag_before, lag_after;
    longint start_time, start300, start150, start50;
    longint stopped_edges;

    initial begin
        wait (lock);
        #1;
        check(last300 == last_osc, "CLKOP rises on the CLKI rising edge at lock");

        // Check the frequencies over 10 us
        #100000;
        start300 = rises300; start150 = rises150; start50 = rises50;
        #10000000;
        check(rises300 - start300 == 3000, $sformatf("CLKOP 300 MHz (%0d rises in 10 us)", rises300 - start300));
        check(rises150 - start150 == 1500, $sformatf("CLKOS 150 MHz (%0d rises in 10 us)", rises150 - start150));
        check(rises50 - start50 == 500, $sformatf("CLKOS2 50 MHz (%0d rises in 10 us)", rises50 - start50));

        // Check phases at a common edge
        @(posedge clk150);
        #1;
        check(last150 == last300, "CLKOS rises with CLKOP");
        @(posedge clk300_90);
        #1;
        check(last90 - last300 == 833 || last90 - last300 == 834,
              $sformatf("CLKOS3 FPHASE 4 lags CLKOP by 833 ps (%0d ps)", last90 - last300));

        // Check the gearing round trip
        lag_before = find_lag();
        check(lag_before >= 0, $sformatf("IDDRX2F returns the ODDRX2F stream (lag %0d bits)", lag_before));
        #200000;
        check(find_lag() == lag_before, "lag holds over 200 ns");

        // Slip one bit with ALIGNWD
        @(posedge sclk_rx) align <= 1'b1;
        @(posedge sclk_rx) align <= 1'b0;
        #200000;
        lag_after = find_lag();
        check(lag_after >= 0 && (lag_after - lag_before + 4) % 4 == 1,
              $sformatf("ALIGNWD moves the word boundary by one bit (lag %0d to %0d)", lag_before, lag_after));

        // Check the delay cell
        @(line);
        #300;
        check(delay_out - delay_in == 200, $sformatf("DELAYG 8 steps delays by 200 ps (%0d ps)", delay_out - delay_in));

        // Check the forwarded clock
        @(posedge clk150);
        #1000;
        check(forwarded_rise == last150, $sformatf("ODDRX1F forwards the clock in phase (%0d ps)", forwarded_rise - last150));

        // Stop the edge clock and see no edges
        stop_rx = 1'b1;
        #20000;
        stopped_edges = words_received;
        #100000;
        check(words_received == stopped_edges, "ECLKSYNCB STOP holds the edge clock");
        stop_rx = 1'b0;

        // Check the frequency again past 2^31 ps, where 32-bit time arithmetic wraps
        wait ($time > 64'd2200000000);
        start300 = rises300;
        #1000000;
        check(rises300 - start300 == 300, $sformatf("CLKOP still 300 MHz after 2.2 ms (%0d rises in 1 us)", rises300 - start300));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "primitive checks failed");
        $finish;
    end
endmodule
