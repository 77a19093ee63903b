// Device I/O ring behind the word-level stand-in, for testbench self-tests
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

    wire        clk_mgmt, mgmt_reset, mgmt_power_on_reset;
    wire        clk_core, core_reset, core_power_on_reset;
    wire        clk_sram, sram_reset, sram_power_on_reset;
    wire        clk_link_left, link_left_reset, link_left_power_on_reset;
    wire        clk_link_right, link_right_reset, link_right_power_on_reset;
    wire [3:0]  pll_locked;
    wire [3:0]  clk_rx, rx_reset, rx_power_on_reset, rx_clock_present;
    wire [47:0] rx_nibbles;
    reg  [63:0] tx_word = {4{16'hCCCC}};
    wire [1:0]  tx_ready;
    wire [35:0] ram_rd_data;
    wire        qspi_sck_in, qspi_cs_n_in;
    wire [3:0]  qspi_io_in;
    reg  [3:0]  status_out = 4'd0;

    reg  [18:0] ram_addr = 19'd0;
    reg         ram_we_n = 1'b1;
    reg         ram_ce1_n = 1'b1;
    reg  [35:0] ram_dq_out = 36'd0;
    reg         ram_dq_oe = 1'b0;

    io_ring ring (
        .osc_25m (osc_25m), .board_reset_n (board_reset_n),
        .link_rx_clk (link_rx_clk), .link_rx_data (link_rx_data),
        .link_tx_clk (link_tx_clk), .link_tx_data (link_tx_data),
        .sram_clk (sram_clk), .sram_addr (sram_addr), .sram_dq (sram_dq), .sram_bw_n (sram_bw_n),
        .sram_we_n (sram_we_n), .sram_ce1_n (sram_ce1_n), .sram_adv_ld (sram_adv_ld), .sram_oe_n (sram_oe_n),
        .sram_cen_n (sram_cen_n), .sram_zz (sram_zz),
        .qspi_sck (qspi_sck), .qspi_cs_n (qspi_cs_n), .qspi_io (qspi_io), .irq_n (irq_n), .status (status),
        .soft_reset_mgmt (1'b0), .soft_reset_core (1'b0), .soft_reset_sram (1'b0), .soft_reset_link (1'b0),
        .soft_reset_rx (4'd0),
        .clk_mgmt (clk_mgmt), .mgmt_reset (mgmt_reset), .mgmt_power_on_reset (mgmt_power_on_reset),
        .clk_core (clk_core), .core_reset (core_reset), .core_power_on_reset (core_power_on_reset),
        .clk_sram (clk_sram), .sram_reset (sram_reset), .sram_power_on_reset (sram_power_on_reset),
        .clk_link_left (clk_link_left), .link_left_reset (link_left_reset),
        .link_left_power_on_reset (link_left_power_on_reset),
        .clk_link_right (clk_link_right), .link_right_reset (link_right_reset),
        .link_right_power_on_reset (link_right_power_on_reset),
        .pll_locked (pll_locked),
        .clk_rx (clk_rx), .rx_reset (rx_reset), .rx_power_on_reset (rx_power_on_reset),
        .rx_nibbles (rx_nibbles), .rx_clock_present (rx_clock_present),
        .tx_word (tx_word), .tx_ready (tx_ready),
        .ram_addr (ram_addr), .ram_we_n (ram_we_n), .ram_adv_ld (1'b0), .ram_ce1_n (ram_ce1_n),
        .ram_bw_n (4'h0), .ram_oe_n (1'b0), .ram_cen_n (1'b0), .ram_zz (1'b0),
        .ram_dq_out (ram_dq_out), .ram_dq_oe (ram_dq_oe), .ram_rd_data (ram_rd_data),
        .qspi_sck_in (qspi_sck_in), .qspi_cs_n_in (qspi_cs_n_in), .qspi_io_in (qspi_io_in),
        .qspi_io_out (4'd0), .qspi_io_oe (1'b0), .irq_n_out (1'b1), .status_out (status_out)
    );

    // Hand received nibbles to the stand-in and take its transmit words
    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : links
            always @(posedge clk_rx[n])
                if (!rx_reset[n]) stub_rx_nibbles(n, {20'd0, rx_nibbles[12*n+11:12*n]});

            wire clk_link = (n < 2) ? clk_link_left : clk_link_right;
            wire link_reset = (n < 2) ? link_left_reset : link_right_reset;
            wire ready = (n < 2) ? tx_ready[0] : tx_ready[1];
            integer next_word;
            always @(posedge clk_link) begin
                if (link_reset || !ready) begin
                    tx_word[16*n+15:16*n] <= 16'hCCCC;
                end else begin
                    next_word = stub_tx_word(n);
                    tx_word[16*n+15:16*n] <= next_word[15:0];
                end
            end
        end
    endgenerate

    integer status_now;
    always @(posedge clk_link_left) begin
        status_now = stub_status();
        status_out <= status_now[3:0];
    end

    // Write a pattern to the first 256 SRAM words, read it back and compare in order.
    // The read latency is measured rather than assumed, and reported.
    localparam integer WORDS = 256;
    reg [9:0]  step = 10'd0;
    reg        write_pending = 1'b0;
    reg [35:0] write_data = 36'd0;
    integer    cycle = 0;
    integer    first_read_cycle = -1;
    integer    checked = 0;
    integer    mismatches = 0;
    reg        reported = 1'b0;

    function automatic [35:0] pattern(input [18:0] address);
        pattern = {address[17:0] ^ 18'h2A5A5, ~address[17:0]};
    endfunction

    always @(posedge clk_sram) begin
        if (sram_reset) begin
            step <= 10'd0;
            ram_we_n <= 1'b1;
            ram_ce1_n <= 1'b1;
            ram_dq_oe <= 1'b0;
        end else begin
            cycle = cycle + 1;

            // Issue the command of this step, write data one cycle after its command
            ram_dq_oe <= write_pending;
            ram_dq_out <= write_data;
            write_pending <= 1'b0;
            if (step < WORDS) begin
                ram_addr <= {9'd0, step};
                ram_we_n <= 1'b0;
                ram_ce1_n <= 1'b0;
                write_pending <= 1'b1;
                write_data <= pattern({9'd0, step});
            end else if (step >= WORDS + 4 && step < 2 * WORDS + 4) begin
                if (step == WORDS + 4) first_read_cycle = cycle;
                ram_addr <= {9'd0, step - 10'd260};
                ram_we_n <= 1'b1;
                ram_ce1_n <= 1'b0;
            end else begin
                ram_ce1_n <= 1'b1;
                ram_we_n <= 1'b1;
            end
            if (step != 10'h3FF) step <= step + 10'd1;

            // Check the read data stream once the first word shows up
            if (first_read_cycle >= 0 && checked < WORDS) begin
                if (checked == 0 && ram_rd_data == pattern(19'd0)) begin
                    $display("SRAM check: read data returns %0d cycles after the read command", cycle - first_read_cycle - 1);
                    checked = 1;
                end else if (checked > 0) begin
                    if (ram_rd_data !== pattern(checked)) begin
                        mismatches = mismatches + 1;
                        if (mismatches <= 5)
                            $display("ERROR: SRAM read %h, expected %h", ram_rd_data, pattern(checked));
                    end
                    checked = checked + 1;
                end else if (cycle - first_read_cycle > 20) begin
                    $display("ERROR: SRAM read data never returned the first written word");
                    checked = WORDS;
                end
            end
            if (checked == WORDS && !reported) begin
                reported <= 1'b1;
                $display("SRAM check: %0d words read back, %0d mismatches", checked, mismatches);
            end
        end
    end
endmodule
