# Pin constraints of mudgee_top on LFE5U-85F-8BG756
# The pin table constraints/pin_table.csv holds the same balls and I/O types,
# and scripts/check_pins.py fails when the two disagree. Differential ports
# name only their P ball, the N ball follows from the pair.

# Bank supplies
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 3.3 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# Board oscillator, 25 MHz, reference of all four PLLs
LOCATE COMP "osc_25m" SITE "A17";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_25m" 25 MHZ;

# Board reset, asynchronous
LOCATE COMP "board_reset_n" SITE "A19";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# Link 0 receive, forwarded clock 300 MHz into bank 6, clk_rx 0
LOCATE COMP "link_rx_clk[0]" SITE "P5";
IOBUF PORT "link_rx_clk[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_rx_clk[0]" 300 MHZ;
LOCATE COMP "link_rx_data[0]" SITE "R6";
IOBUF PORT "link_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[1]" SITE "R4";
IOBUF PORT "link_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[2]" SITE "U4";
IOBUF PORT "link_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Link 1 receive, forwarded clock 300 MHz into bank 6, clk_rx 1
LOCATE COMP "link_rx_clk[1]" SITE "R7";
IOBUF PORT "link_rx_clk[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_rx_clk[1]" 300 MHZ;
LOCATE COMP "link_rx_data[3]" SITE "U6";
IOBUF PORT "link_rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[4]" SITE "T4";
IOBUF PORT "link_rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[5]" SITE "V6";
IOBUF PORT "link_rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Link 2 receive, forwarded clock 300 MHz into bank 3, clk_rx 2
# Terminated on the board, bank 3 runs at 3.3 V
LOCATE COMP "link_rx_clk[2]" SITE "P28";
IOBUF PORT "link_rx_clk[2]" IO_TYPE=LVDS;
FREQUENCY PORT "link_rx_clk[2]" 300 MHZ;
LOCATE COMP "link_rx_data[6]" SITE "R27";
IOBUF PORT "link_rx_data[6]" IO_TYPE=LVDS;
LOCATE COMP "link_rx_data[7]" SITE "R29";
IOBUF PORT "link_rx_data[7]" IO_TYPE=LVDS;
LOCATE COMP "link_rx_data[8]" SITE "U29";
IOBUF PORT "link_rx_data[8]" IO_TYPE=LVDS;

# Link 3 receive, forwarded clock 300 MHz into bank 3, clk_rx 3
# Terminated on the board, bank 3 runs at 3.3 V
LOCATE COMP "link_rx_clk[3]" SITE "R26";
IOBUF PORT "link_rx_clk[3]" IO_TYPE=LVDS;
FREQUENCY PORT "link_rx_clk[3]" 300 MHZ;
LOCATE COMP "link_rx_data[9]" SITE "U27";
IOBUF PORT "link_rx_data[9]" IO_TYPE=LVDS;
LOCATE COMP "link_rx_data[10]" SITE "T29";
IOBUF PORT "link_rx_data[10]" IO_TYPE=LVDS;
LOCATE COMP "link_rx_data[11]" SITE "V27";
IOBUF PORT "link_rx_data[11]" IO_TYPE=LVDS;

# Link 0 transmit, eclk_tx and eclk_tx90 of the left side, clk_link_left
LOCATE COMP "link_tx_clk[0]" SITE "F3";
IOBUF PORT "link_tx_clk[0]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[0]" SITE "D4";
IOBUF PORT "link_tx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[1]" SITE "B1";
IOBUF PORT "link_tx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[2]" SITE "F2";
IOBUF PORT "link_tx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[3]" SITE "H2";
IOBUF PORT "link_tx_data[3]" IO_TYPE=LVDS;

# Link 1 transmit, eclk_tx and eclk_tx90 of the left side, clk_link_left
LOCATE COMP "link_tx_clk[1]" SITE "H6";
IOBUF PORT "link_tx_clk[1]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[4]" SITE "K2";
IOBUF PORT "link_tx_data[4]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[5]" SITE "L2";
IOBUF PORT "link_tx_data[5]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[6]" SITE "K6";
IOBUF PORT "link_tx_data[6]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[7]" SITE "N3";
IOBUF PORT "link_tx_data[7]" IO_TYPE=LVDS;

# Link 2 transmit, eclk_tx and eclk_tx90 of the right side, clk_link_right
LOCATE COMP "link_tx_clk[2]" SITE "F30";
IOBUF PORT "link_tx_clk[2]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[8]" SITE "D29";
IOBUF PORT "link_tx_data[8]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[9]" SITE "B32";
IOBUF PORT "link_tx_data[9]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[10]" SITE "F31";
IOBUF PORT "link_tx_data[10]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[11]" SITE "H31";
IOBUF PORT "link_tx_data[11]" IO_TYPE=LVDS;

# Link 3 transmit, eclk_tx and eclk_tx90 of the right side, clk_link_right
LOCATE COMP "link_tx_clk[3]" SITE "H27";
IOBUF PORT "link_tx_clk[3]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[12]" SITE "K31";
IOBUF PORT "link_tx_data[12]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[13]" SITE "L31";
IOBUF PORT "link_tx_data[13]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[14]" SITE "K27";
IOBUF PORT "link_tx_data[14]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[15]" SITE "N30";
IOBUF PORT "link_tx_data[15]" IO_TYPE=LVDS;

# SRAM clock, address and control in bank 4, clk_sram
LOCATE COMP "sram_addr[0]" SITE "AM28";
IOBUF PORT "sram_addr[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[1]" SITE "AM29";
IOBUF PORT "sram_addr[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[2]" SITE "AL28";
IOBUF PORT "sram_addr[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[3]" SITE "AK28";
IOBUF PORT "sram_addr[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[4]" SITE "AK32";
IOBUF PORT "sram_addr[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[5]" SITE "AJ32";
IOBUF PORT "sram_addr[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[6]" SITE "AM30";
IOBUF PORT "sram_addr[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[7]" SITE "AL30";
IOBUF PORT "sram_addr[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[8]" SITE "AK31";
IOBUF PORT "sram_addr[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[9]" SITE "AJ31";
IOBUF PORT "sram_addr[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_clk" SITE "AM31";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[10]" SITE "AL32";
IOBUF PORT "sram_addr[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[11]" SITE "AG28";
IOBUF PORT "sram_addr[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[12]" SITE "AG29";
IOBUF PORT "sram_addr[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[13]" SITE "AJ28";
IOBUF PORT "sram_addr[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[14]" SITE "AH28";
IOBUF PORT "sram_addr[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[15]" SITE "AH30";
IOBUF PORT "sram_addr[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[16]" SITE "AG30";
IOBUF PORT "sram_addr[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[17]" SITE "AK29";
IOBUF PORT "sram_addr[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_addr[18]" SITE "AK30";
IOBUF PORT "sram_addr[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_we_n" SITE "AH32";
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_ce1_n" SITE "AG32";
IOBUF PORT "sram_ce1_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_adv_ld" SITE "AJ29";
IOBUF PORT "sram_adv_ld" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_oe_n" SITE "AJ30";
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# SRAM data, byte writes, clock enable and sleep in bank 3
# dq on clk_sram_capture, the rest on clk_sram
LOCATE COMP "sram_dq[0]" SITE "N32";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[1]" SITE "P32";
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[2]" SITE "U31";
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[3]" SITE "U30";
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[4]" SITE "R32";
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[5]" SITE "T31";
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[6]" SITE "W30";
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[7]" SITE "Y30";
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[8]" SITE "T32";
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_bw_n[0]" SITE "U32";
IOBUF PORT "sram_bw_n[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[9]" SITE "V32";
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[10]" SITE "W32";
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[11]" SITE "Y26";
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[12]" SITE "Y27";
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[13]" SITE "Y28";
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[14]" SITE "W28";
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[15]" SITE "Y29";
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[16]" SITE "W29";
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[17]" SITE "AB26";
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_bw_n[1]" SITE "AC27";
IOBUF PORT "sram_bw_n[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[18]" SITE "AB28";
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[19]" SITE "AB27";
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[20]" SITE "AC26";
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[21]" SITE "AD26";
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[22]" SITE "AD27";
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[23]" SITE "AE27";
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[24]" SITE "AE28";
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[25]" SITE "AE29";
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[26]" SITE "AB30";
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_bw_n[2]" SITE "AB29";
IOBUF PORT "sram_bw_n[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[27]" SITE "AC28";
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[28]" SITE "AD29";
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[29]" SITE "W31";
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[30]" SITE "Y32";
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[31]" SITE "AD30";
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[32]" SITE "AE30";
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[33]" SITE "AC30";
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[34]" SITE "AB31";
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_dq[35]" SITE "AC31";
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_bw_n[3]" SITE "AE31";
IOBUF PORT "sram_bw_n[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_cen_n" SITE "AB32";
IOBUF PORT "sram_cen_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sram_zz" SITE "AC32";
IOBUF PORT "sram_zz" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# Management, QSPI target, interrupt and status, clk_mgmt
LOCATE COMP "qspi_sck" SITE "A16";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_cs_n" SITE "C16";
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_io[0]" SITE "D16";
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_io[1]" SITE "E16";
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_io[2]" SITE "F16";
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_io[3]" SITE "A15";
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "irq_n" SITE "B19";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;
LOCATE COMP "status[0]" SITE "C19";
IOBUF PORT "status[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "status[1]" SITE "D19";
IOBUF PORT "status[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "status[2]" SITE "E19";
IOBUF PORT "status[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "status[3]" SITE "F19";
IOBUF PORT "status[3]" IO_TYPE=LVCMOS33;
