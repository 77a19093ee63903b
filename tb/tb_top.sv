// Board-level testbench top
`timescale 1ps/1ps

module tb_top (
    input  wire        board_reset_n,
    input  wire [3:0]  link_rx_clk,
    input  wire [11:0] link_rx_data,
    output wire [3:0]  link_tx_clk,
    output wire [15:0] link_tx_data,
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_out,
    input  wire [3:0]  qspi_drive,
    output wire [3:0]  qspi_in,
    output wire        irq_n,
    output wire [3:0]  status,
    output wire        sram_clk,
    output wire [18:0] sram_addr,
    output wire [35:0] sram_dq_seen,
    output wire [3:0]  sram_bw_n,
    output wire        sram_we_n,
    output wire        sram_ce1_n,
    output wire        sram_adv_ld,
    output wire        sram_oe_n,
    output wire        sram_cen_n,
    output wire        sram_zz,
    output wire        sram_data_edge
);
    // Drive the 25 MHz board oscillator
    reg osc_25m = 1'b0;
    always #20000 osc_25m = ~osc_25m;

    wire [35:0] sram_dq;
    wire [3:0]  qspi_io;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : qspi_pins
            assign qspi_io[i] = qspi_drive[i] ? qspi_out[i] : 1'bz;
        end
    endgenerate
    assign qspi_in = qspi_io;
    assign sram_dq_seen = sram_dq;

    mudgee_top dut (
        .osc_25m       (osc_25m),
        .board_reset_n (board_reset_n),
        .link_rx_clk   (link_rx_clk),
        .link_rx_data  (link_rx_data),
        .link_tx_clk   (link_tx_clk),
        .link_tx_data  (link_tx_data),
        .sram_clk      (sram_clk),
        .sram_addr     (sram_addr),
        .sram_dq       (sram_dq),
        .sram_bw_n     (sram_bw_n),
        .sram_we_n     (sram_we_n),
        .sram_ce1_n    (sram_ce1_n),
        .sram_adv_ld   (sram_adv_ld),
        .sram_oe_n     (sram_oe_n),
        .sram_cen_n    (sram_cen_n),
        .sram_zz       (sram_zz),
        .qspi_sck      (qspi_sck),
        .qspi_cs_n     (qspi_cs_n),
        .qspi_io       (qspi_io),
        .irq_n         (irq_n),
        .status        (status)
    );

    zbt_sram sram (
        .clk            (sram_clk),
        .cen_n          (sram_cen_n),
        .ce1_n          (sram_ce1_n),
        .adv_ld         (sram_adv_ld),
        .we_n           (sram_we_n),
        .oe_n           (sram_oe_n),
        .zz             (sram_zz),
        .bw_n           (sram_bw_n),
        .address        (sram_addr),
        .dq             (sram_dq),
        .data_edge_next (sram_data_edge)
    );
endmodule
