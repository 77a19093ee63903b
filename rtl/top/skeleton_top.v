// Clock and I/O skeleton
`default_nettype none

module skeleton_top (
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

    wire        clk_mgmt, mgmt_reset, mgmt_power_on_reset;
    wire        clk_core, core_reset, core_power_on_reset;
    wire        clk_sram, sram_reset, sram_power_on_reset;
    wire        clk_link_left, link_left_reset, link_left_power_on_reset;
    wire        clk_link_right, link_right_reset, link_right_power_on_reset;
    wire [3:0]  pll_locked;
    wire [3:0]  clk_rx, rx_reset, rx_power_on_reset, rx_clock_present;
    wire [47:0] rx_nibbles;
    wire [63:0] tx_word;
    wire [1:0]  tx_ready;
    wire [35:0] ram_rd_data;
    wire        qspi_sck_in, qspi_cs_n_in;
    wire [3:0]  qspi_io_in;

    reg  [7:0]  soft_reset;
    reg  [19:0] sram_count;
    reg  [3:0]  qspi_io_out;
    reg         irq_n_out;
    reg  [3:0]  status_out;

    io_ring io (
        .osc_25m                   (osc_25m),
        .board_reset_n             (board_reset_n),
        .link_rx_clk               (link_rx_clk),
        .link_rx_data              (link_rx_data),
        .link_tx_clk               (link_tx_clk),
        .link_tx_data              (link_tx_data),
        .sram_clk                  (sram_clk),
        .sram_addr                 (sram_addr),
        .sram_dq                   (sram_dq),
        .sram_bw_n                 (sram_bw_n),
        .sram_we_n                 (sram_we_n),
        .sram_ce1_n                (sram_ce1_n),
        .sram_adv_ld               (sram_adv_ld),
        .sram_oe_n                 (sram_oe_n),
        .sram_cen_n                (sram_cen_n),
        .sram_zz                   (sram_zz),
        .qspi_sck                  (qspi_sck),
        .qspi_cs_n                 (qspi_cs_n),
        .qspi_io                   (qspi_io),
        .irq_n                     (irq_n),
        .status                    (status),
        .soft_reset_mgmt           (soft_reset[0]),
        .soft_reset_core           (soft_reset[1]),
        .soft_reset_sram           (soft_reset[2]),
        .soft_reset_link           (soft_reset[3]),
        .soft_reset_rx             (soft_reset[7:4]),
        .clk_mgmt                  (clk_mgmt),
        .mgmt_reset                (mgmt_reset),
        .mgmt_power_on_reset       (mgmt_power_on_reset),
        .clk_core                  (clk_core),
        .core_reset                (core_reset),
        .core_power_on_reset       (core_power_on_reset),
        .clk_sram                  (clk_sram),
        .sram_reset                (sram_reset),
        .sram_power_on_reset       (sram_power_on_reset),
        .clk_link_left             (clk_link_left),
        .link_left_reset           (link_left_reset),
        .link_left_power_on_reset  (link_left_power_on_reset),
        .clk_link_right            (clk_link_right),
        .link_right_reset          (link_right_reset),
        .link_right_power_on_reset (link_right_power_on_reset),
        .pll_locked                (pll_locked),
        .clk_rx                    (clk_rx),
        .rx_reset                  (rx_reset),
        .rx_power_on_reset         (rx_power_on_reset),
        .rx_nibbles                (rx_nibbles),
        .rx_clock_present          (rx_clock_present),
        .tx_word                   (tx_word),
        .tx_ready                  (tx_ready),
        .ram_addr                  (sram_count[18:0]),
        .ram_we_n                  (sram_count[0]),
        .ram_adv_ld                (sram_count[1]),
        .ram_ce1_n                 (sram_count[2]),
        .ram_bw_n                  (sram_count[6:3]),
        .ram_oe_n                  (sram_count[7]),
        .ram_cen_n                 (sram_count[19]),
        .ram_zz                    (sram_count[19] & sram_count[18]),
        .ram_dq_out                ({sram_count[17:0], sram_count[19:2]}),
        .ram_dq_oe                 (sram_count[3]),
        .ram_rd_data               (ram_rd_data),
        .qspi_sck_in               (qspi_sck_in),
        .qspi_cs_n_in              (qspi_cs_n_in),
        .qspi_io_in                (qspi_io_in),
        .qspi_io_out               (qspi_io_out),
        .qspi_io_oe                (~qspi_cs_n_in),
        .irq_n_out                 (irq_n_out),
        .status_out                (status_out)
    );

    // Fold each receive word stream into one bit
    wire [3:0] rx_fold;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : receive_stub
            reg [11:0] fold;

            always @(posedge clk_rx[n] or posedge rx_reset[n])
                if (rx_reset[n])
                    fold <= 12'd0;
                else
                    fold <= {fold[10:0], fold[11]} ^ rx_nibbles[12*n+11:12*n];

            assign rx_fold[n] = ^fold;
        end
    endgenerate

    // Drive each side's words from a scrambler
    reg [31:0] scramble_left;
    reg [31:0] scramble_right;

    always @(posedge clk_link_left)
        if (link_left_reset)
            scramble_left <= 32'd1;
        else if (tx_ready[0])
            scramble_left <= {scramble_left[30:0],
                              scramble_left[31] ^ scramble_left[21] ^ scramble_left[1] ^ scramble_left[0]};

    always @(posedge clk_link_right)
        if (link_right_reset)
            scramble_right <= 32'd1;
        else if (tx_ready[1])
            scramble_right <= {scramble_right[30:0],
                               scramble_right[31] ^ scramble_right[21] ^ scramble_right[1] ^ scramble_right[0]};

    assign tx_word = {scramble_right, scramble_left};

    // Step the SRAM pins through a counter and fold the read data
    reg [35:0] sram_fold;

    always @(posedge clk_sram)
        if (sram_reset) begin
            sram_count <= 20'd0;
            sram_fold  <= 36'd0;
        end else begin
            sram_count <= sram_count + 20'd1;
            sram_fold  <= {sram_fold[34:0], sram_fold[35]} ^ ram_rd_data;
        end

    // Count in the core domain
    reg [23:0] core_count;

    always @(posedge clk_core)
        if (core_reset)
            core_count <= 24'd0;
        else
            core_count <= core_count + 24'd1;

    // Bring one bit of every domain into clk_mgmt
    wire [3:0] rx_fold_seen;
    wire [3:0] side_seen;
    wire [3:0] qspi_seen;

    sync_bits #(
        .WIDTH (4)
    ) fold_sync (
        .clk (clk_mgmt),
        .d   (rx_fold),
        .q   (rx_fold_seen)
    );

    sync_bits #(
        .WIDTH (4)
    ) side_sync (
        .clk (clk_mgmt),
        .d   ({^sram_fold, core_count[23], scramble_right[31], scramble_left[31]}),
        .q   (side_seen)
    );

    sync_bits #(
        .WIDTH (4)
    ) qspi_sync (
        .clk (clk_mgmt),
        .d   ({qspi_sck_in, qspi_cs_n_in, qspi_io_in[1:0]}),
        .q   (qspi_seen)
    );

    // Shift QSPI nibbles in and latch soft resets at the end of a transfer
    reg [15:0] shift;
    reg        sck_last;
    reg        cs_n_last;

    always @(posedge clk_mgmt)
        if (mgmt_reset) begin
            shift      <= 16'd0;
            sck_last   <= 1'b0;
            cs_n_last  <= 1'b1;
            soft_reset <= 8'd0;
        end else begin
            sck_last  <= qspi_seen[3];
            cs_n_last <= qspi_seen[2];
            if (qspi_seen[3] && !sck_last)
                shift <= {shift[13:0], qspi_seen[1:0]};
            if (qspi_seen[2] && !cs_n_last)
                soft_reset <= shift[7:0];
        end

    // Drive the management outputs
    always @(posedge clk_mgmt) begin
        qspi_io_out <= shift[15:12] ^ side_seen;
        irq_n_out   <= ~(^{side_seen, pll_locked});
        status_out  <= rx_fold_seen & rx_clock_present;
    end

endmodule

`default_nettype wire
