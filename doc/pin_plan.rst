Pin, clock and reset plan
=========================

The device is an LFE5U-85F-8BG756. The four host links use the side banks at
2.5 V, two links on the left and two on the right. The SRAM uses the bottom
bank and the lower right bank at 3.3 V, and the oscillator, reset and
management pins sit on the top banks at 3.3 V. Every port of mudgee_top has
one row in ``constraints/pin_table.csv`` and the same ball and I/O type in
``constraints/mudgee.lpf``. ``scripts/check_pins.py`` fails when the two
disagree, when a top-level port has no pin, when a ball is not a user pin of
the package, when an I/O type does not fit its bank supply, or when a
differential pin is not a true pair. It also compares the FREQUENCY
statement of every input clock (osc_25m and link_rx_clk[n]) with the Clocks
table below, and fails on a changed, missing or extra statement. Run it as
``python3 scripts/check_pins.py`` (the default top level is
``rtl/top/mudgee_top.v``).

The plan was placed and routed as a skeleton that holds the real port list,
the PLLs, the PHYs and one register loop per clock domain. The figures in this
document come from run 2026-12-20-skeleton unless another run is named. You
rebuild it with ``make -f flow/skeleton.mk``.

Banks
-----

The user pin counts are those of the Trellis I/O database for CABGA756.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 10 48

   * - Bank
     - Side
     - VCCIO
     - User pins
     - Used
     - Contents
   * - 0
     - top
     - 3.3 V
     - 56
     - 7
     - oscillator, QSPI target
   * - 1
     - top
     - 3.3 V
     - 48
     - 6
     - board reset, interrupt, status
   * - 7
     - left, upper
     - 2.5 V
     - 48
     - 20
     - transmit pairs of links 0 and 1
   * - 6
     - left, lower
     - 2.5 V
     - 64
     - 16
     - receive pairs of links 0 and 1
   * - 2
     - right, upper
     - 2.5 V
     - 48
     - 20
     - transmit pairs of links 2 and 3
   * - 3
     - right, lower
     - 3.3 V
     - 64
     - 58
     - receive pairs of links 2 and 3, SRAM data, byte writes, CEN and ZZ
   * - 4
     - bottom
     - 3.3 V
     - 24
     - 24
     - SRAM clock, address, WE, CE1, ADV/LD and OE
   * - 8
     - bottom left
     - 3.3 V
     - 13
     - 0
     - configuration flash, left to the configuration port

Bank choices
~~~~~~~~~~~~

A link needs four receive pairs (8 balls) and five transmit pairs (10
balls). A side carries two links, so it needs two receive edge clocks and the
transmit edge clocks. A bank has two edge clocks. The transmit banks need both
of theirs, one for the data lanes and one, 90 degrees later, for the
forwarded clock lanes (see the transmit clock section below). Both receivers
of a side therefore go to the lower bank, 16 balls, and both transmitters to
the upper bank, 20 of its 48 balls on A/B pairs, which carry the true LVDS
drivers.

The SRAM needs 66 pins: the clock, 19 address lines, 36 data lines, four byte
writes, WE, CE1, ADV/LD, OE, CEN and ZZ. CE2, CE3 and MODE are strapped on the
board. Bank 4 has 24 user pins and takes the clock, the address, WE, CE1,
ADV/LD and OE, exactly 24. The remaining 42 pins (four byte lanes of nine data
lines and a byte write each, CEN and ZZ) need a 3.3 V bank. Bank 3 has 64
pins, 16 of which carry the receive pairs of links 2 and 3, so 48 remain for
the 42 SRAM pins. One bank row (4 balls) is left unused between the LVDS
receivers and the SRAM, and 2 balls stay spare. Bank 3 lies next to bank 4 at
the lower right corner, beside the SRAM PLL, so the whole SRAM interface sits
in one corner of the package. Bank 6 then carries only LVDS inputs and runs at
2.5 V.

Every side needs three edge clocks or more and a bank has two, so each lower
side bank carries a receiver. One lower side bank must also take the 42 SRAM
pins at 3.3 V. At least one receiver therefore sits in a 3.3 V bank under the
requirements, and in this plan those are the receivers of links 2 and 3.

LVDS inputs in bank 3
~~~~~~~~~~~~~~~~~~~~~

The receive pairs of links 2 and 3 are LVDS inputs in a bank powered at
3.3 V. The ECP5 and ECP5-5G Family Data Sheet states in its sysI/O sections
(sysI/O Buffer Banks and the sysI/O recommended operating conditions) which
bank supplies an LVDS input and the on-chip 100-ohm differential termination
allow. Those sections were not available while this plan was made, so the
permission is not confirmed. nextpnr and Trellis accept the inputs, but
nextpnr checks the bank supply of outputs only, so that proves nothing.

To keep the pin map independent of the termination question, the pairs in
bank 3 have no on-chip termination and must be terminated on the board with
100 ohms at the balls. The pairs in bank 6 (2.5 V) use the on-chip
termination (DIFFRESISTOR=100). ``scripts/check_pins.py`` enforces this rule.
The LVDS input buffer itself in a 3.3 V bank still rests on the data sheet.
If the data sheet forbids it, no pin map meets both the link and the SRAM
bank requirements, because the only other 3.3 V banks with room are the top
banks, and the SRAM data would have to move there.

Link pins
~~~~~~~~~

Each pair is given as P ball / N ball. Lane l of a link is data bit l of the
link's bus, so link n's receive lanes are ``link_rx_data[3n+2:3n]`` and its
transmit lanes ``link_tx_data[4n+3:4n]``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 14 28 8 14 30

   * - Link
     - Rx bank
     - Rx clock
     - Rx lanes 0, 1, 2
     - Tx bank
     - Tx clock
     - Tx lanes 0, 1, 2, 3
   * - 0
     - 6
     - P5/P4
     - R6/T6, R4/T5, U4/V4
     - 7
     - F3/E3
     - D4/E4, B1/C2, F2/E1, H2/H3
   * - 1
     - 6
     - R7/T7
     - U6/U7, T4/U5, V6/V7
     - 7
     - H6/H5
     - K2/J1, L2/L3, K6/K7, N3/N4
   * - 2
     - 3
     - P28/P29
     - R27/T27, R29/T28, U29/V29
     - 2
     - F30/E30
     - D29/E29, B32/C31, F31/E32, H31/H30
   * - 3
     - 3
     - R26/T26
     - U27/U26, T29/U28, V27/V26
     - 2
     - H27/H28
     - K31/J32, L31/L30, K27/K26, N30/N29

The forwarded receive clocks are on the four PCLKT pins of the lower side
banks (PCLKT6_1, PCLKT6_0, PCLKT3_1, PCLKT3_0), which reach the edge clock
synchronizers of their side by dedicated routing. The forwarded transmit
clock of each link sits in the middle of its data lanes.

SRAM and management pins
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM balls are listed in the pin table. The data lines of byte lane a
(``sram_dq[8:0]``) and its byte write ``sram_bw_n[0]`` come first from the
top of bank 3's SRAM rows, followed by lanes b, c and d, then CEN and ZZ.
Strap CE2 high, CE3 low and MODE low (linear burst) on the board.

The oscillator uses A17 (PCLKT0_1), which feeds the upper left PLL directly
and the primary clock network for the other three PLLs. ``qspi_sck`` uses A16
(GR_PCLK0_0) so that the QSPI target can clock from it if it needs to.

Clocks
------

All clocks come from the 25 MHz oscillator through four PLLs.

.. list-table::
   :header-rows: 1
   :widths: 18 12 34 36

   * - Clock
     - Frequency
     - Source
     - Drives
   * - osc_25m
     - 25 MHz
     - board oscillator
     - PLL references, lock filters, reset sequencer
   * - eclk_tx, left and right
     - 300 MHz
     - link PLL CLKOP through ECLKSYNCB, one per side
     - ODDRX2F of the data lanes
   * - eclk_tx90, left and right
     - 300 MHz, +90 degrees
     - link PLL CLKOS through ECLKSYNCB, one per side
     - ODDRX2F of the forwarded clock lanes
   * - clk_link_left, clk_link_right
     - 150 MHz
     - link PLL CLKOS2 of each side
     - transmit PHY words, link units of that side
   * - eclk_rx n
     - 300 MHz
     - forwarded clock n through ECLKSYNCB
     - IDDRX2F of link n
   * - clk_rx n
     - 150 MHz
     - CLKDIVF of eclk_rx n
     - receive nibbles of link n
   * - clk_core
     - 90 MHz
     - core PLL CLKOP
     - scheduler
   * - clk_sram
     - 133.33 MHz
     - SRAM PLL CLKOP
     - SRAM commands and the SRAM side of the spill
   * - clk_sram_capture
     - 133.33 MHz, +45 degrees
     - SRAM PLL CLKOS
     - data pin I/O registers of the SRAM, inside sram_phy
   * - clk_mgmt
     - 50 MHz
     - left link PLL CLKOS3
     - management, receive PHY sequencers

This table is the clock plan that the place and route summary
(``scripts/pnr_summary.py``) reads. The summary fails a run when a clock
that nextpnr constrains, from a FREQUENCY statement or derived through a PLL
or clock divider, differs from the table by more than nextpnr's printed
precision and one picosecond of period. It also fails when a clock of the
table is missing from the log or a clock of the log is not in the table.
The phases are not compared, because nextpnr does not report them. The
crossing check runs only after this comparison passes, because its bounds
are computed from the constrained periods.

The link fabric is two clock domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A PLL reaches the edge clock synchronizers of its own side only. The routing
graph of nextpnr connects the CLKOP and CLKOS outputs of the upper and lower
left PLLs to the left ECLKSYNCB cells and those of the right PLLs to the right
ones. A skeleton that fed the right transmit PHY from the left PLL stopped
with "Unable to route edge clock source 'io.eclk_tx_left' to pin
'io.transmit_right.data_sync.ECLKI' using dedicated routing" (run
2026-12-20-skeleton, one-PLL variant). The edge clock bridge (ECLKBRIDGECS)
does carry one edge clock of a left PLL to the ECLK1 line of every side bank,
and one of a right PLL to every ECLK0 line. A variant that bridged the left
PLL's 300 MHz clock placed it on ECLK1 of banks 7 and 2. A bridge carries one
clock, though, and each transmit bank needs two from the same PLL, the data
clock and the 90-degree clock.

Each side therefore has its own link PLL, and clk_link is two domains,
clk_link_left for links 0 and 1 and clk_link_right for links 2 and 3. The two
run at the same frequency from the same oscillator with no fixed phase
between them, and no path may join them. A link unit works in its own side's
domain, and logic that spans links of both sides crosses as between unrelated
clocks.

Edge clocks and clock dividers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The device has two edge clocks per side bank and two CLKDIVF cells per side.
CLKDIVF 0 of a side divides the ECLK0 of either bank of that side, CLKDIVF 1
the ECLK1. The four receivers use all four CLKDIVF cells, so clk_link comes
from the PLL and not from a divider.

.. list-table::
   :header-rows: 1

   * - Bank
     - ECLK0
     - ECLK1
     - CLKDIVF
   * - 7
     - eclk_tx90, left
     - eclk_tx, left
     - none
   * - 6
     - eclk_rx 0
     - eclk_rx 1
     - left 0 for link 0, left 1 for link 1
   * - 2
     - eclk_tx90, right
     - eclk_tx, right
     - none
   * - 3
     - eclk_rx 2
     - eclk_rx 3
     - right 0 for link 2, right 1 for link 3

nextpnr made exactly this allocation with 8 of 10 ECLKSYNCB cells and 4 of 4
CLKDIVF cells. The two spare ECLKSYNCB cells are the bridge synchronizers.

PLL settings
~~~~~~~~~~~~

Every PLL takes its feedback from CLKOP, and the PFD frequency is
CLKI / CLKI_DIV. Between two outputs with the same divider, FPHASE moves one
against the other in eighths of a VCO cycle. That sets the 90 degrees of
CLKOS in the link PLLs (4 eighths of 1.667 ns) and the 45 degrees of CLKOS
in the SRAM PLL (4 eighths of 1.875 ns). Outputs with other dividers take
CPHASE = DIV - 1 for zero phase. That convention was not confirmed against
the ECP5 sysCLOCK PLL usage guide, and it sets the phase of clk_link against
the transmit edge clocks (see the transmit PHY section).

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 8 12 36

   * - PLL
     - Site
     - CLKI_DIV
     - CLKFB_DIV
     - PFD MHz
     - VCO MHz
     - Outputs (DIV, CPHASE, FPHASE)
   * - link left
     - upper left
     - 1
     - 12
     - 25
     - 600
     - CLKOP 300 MHz (2, 1, 0), CLKOS 300 MHz +90 degrees (2, 1, 4),
       CLKOS2 150 MHz (4, 3, 0), CLKOS3 50 MHz (12, 11, 0)
   * - link right
     - upper right
     - 1
     - 12
     - 25
     - 600
     - CLKOP 300 MHz (2, 1, 0), CLKOS 300 MHz +90 degrees (2, 1, 4),
       CLKOS2 150 MHz (4, 3, 0)
   * - core
     - lower left
     - 5
     - 18
     - 5
     - 630
     - CLKOP 90.000 MHz (7, 6, 0)
   * - SRAM
     - lower right
     - 3
     - 16
     - 8.333
     - 533.33
     - CLKOP 133.333 MHz (4, 3, 0), CLKOS 133.333 MHz +45 degrees
       (4, 3, 4)

The sites are fixed by BEL attributes in ``rtl/io/clock_reset.v``. The
upper PLLs sit next to the transmit banks they serve, the SRAM PLL beside
banks 3 and 4, and the core PLL takes the fourth site. The loop filter
attributes are those that the Trellis PLL calculator emits. Every VCO lies
within 400 to 800 MHz and every PFD within 3.125 to 400 MHz, the limits that
calculator uses.

Centre-aligned transmit clock
-----------------------------

The host samples each bit with both edges of the forwarded 300 MHz clock, so
the clock must move 833 ps, half a bit, against the data. The clock lanes run
their ODDRX2F cells on their own edge clock, taken from CLKOS of the link PLL
at +90 degrees, and send the pattern 1, 0, 1, 0. The data lanes run on CLKOP.
Both edge clocks are driven by ECLKSYNCB cells in the same bank and stopped
and started together, so their insertion delays match. The shift is set by
the PLL counters as four eighths of a 600 MHz VCO cycle, exactly 833 ps, and
does not move with process, voltage or temperature.

The other way, a fixed output delay on the clock pairs (DELAYG, DEL_MODE
USER_DEFINED, about 33 taps), would keep one edge clock per transmit bank and
let one link PLL serve both sides through the bridge. nextpnr packs such a
delay into the I/O logic (DELAY.OUTDEL), so it is buildable. Its step is a
delay line that varies with process, voltage and temperature, and no
guaranteed step figure was available to budget it against a 1.667 ns bit.
The PLL phase was chosen because its error can be bounded.

The budget below is of the clock edge position within the bit at the
device's balls. The figures marked as assumed must be replaced with the
output timing of the data sheet (External Switching Characteristics, the
generic DDRX2 transmit entries) before release.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - ps
     - Source
   * - PLL phase, CLKOS against CLKOP
     - 833
     - PLL setting
   * - output-to-output skew of one PLL
     - +/- 50
     - assumed
   * - ECLKSYNCB and bank edge clock, ECLK0 against ECLK1
     - +/- 50
     - assumed
   * - ODDRX2F and LVDS driver, pin to pin in one bank
     - +/- 100
     - assumed
   * - clock edge in the bit, worst case
     - 633 to 1033
     - sum

The host therefore sees at least 633 ps of setup and of hold at the FPGA
balls, less board skew and its own input window.

The I/O timing document redoes this budget with the transmit figures of the
high-speed I/O technical note, 573 ps each side.

Resets
------

``clock_reset`` holds every domain in power-on reset until all four PLLs are
locked. A lock counts once it has been high for 256 cycles of osc_25m, and its
loss resets every domain at once. The power-on resets are then released in the
order management, core, SRAM, link fabric (both sides), receivers, 16 cycles
of osc_25m (640 ns) apart. Each release passes through three registers in the
target domain. The board reset pin restarts the whole sequence.

Every domain has two resets. The power-on reset is asserted asynchronously
and released through the synchronizer. The domain reset is the power-on reset
or the soft reset of that domain. In the management, core, SRAM and both link
domains the soft reset request is synchronized in the domain and registered,
so the domain reset asserts and releases on a clock edge of its own domain
and drives synchronous reset inputs. In the receive domains the soft reset
and the receive PHY's not-ready state assert the domain reset at once, and its
release is synchronized to clk_rx n. A soft reset request is a level in
clk_mgmt and the domain reset follows it three to four cycles of the target
clock later.

A scratch simulation of clock_reset with behavioural PLLs released the
power-on resets at 16,030 ns (management), 16,651 ns (core), 17,276 ns
(SRAM), 17,915 ns (links) and 18,590 ns (receive PHYs) after a lock at
5,000 ns, and checked the synchronous edges of the soft core reset and the
reset on lock loss. That testbench is not part of the repository.

The ports of ``clock_reset`` are these. Each domain's pair of resets is
active high.

.. list-table::
   :header-rows: 1
   :widths: 34 6 8 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - osc_25m, board_reset_n
     - in
     - 1, 1
     - oscillator and the asynchronous board reset
   * - soft_reset_mgmt, soft_reset_core, soft_reset_sram, soft_reset_link
     - in
     - 1 each
     - soft reset requests, levels in clk_mgmt. soft_reset_link resets both
       link domains
   * - soft_reset_rx
     - in
     - 4
     - soft reset request of each receive domain, levels in clk_mgmt
   * - clk_rx, rx_phy_ready
     - in
     - 4, 4
     - receive clocks and the ready flags of the receive PHYs (clk_mgmt)
   * - clk_mgmt, mgmt_reset, mgmt_power_on_reset
     - out
     - 1, 1, 1
     - management clock and resets
   * - clk_core, core_reset, core_power_on_reset
     - out
     - 1, 1, 1
     - scheduler clock and resets
   * - clk_sram, clk_sram_capture, sram_reset, sram_power_on_reset
     - out
     - 1, 1, 1, 1
     - SRAM clocks and resets
   * - clk_link_left, link_left_reset, link_left_power_on_reset
     - out
     - 1, 1, 1
     - link clock and resets of links 0 and 1
   * - clk_link_right, link_right_reset, link_right_power_on_reset
     - out
     - 1, 1, 1
     - link clock and resets of links 2 and 3
   * - eclk_tx_left, eclk_tx90_left, eclk_tx_right, eclk_tx90_right
     - out
     - 1 each
     - PLL outputs for the transmit edge clock synchronizers
   * - rx_reset, rx_power_on_reset
     - out
     - 4, 4
     - resets of the receive domains, in clk_rx n
   * - rx_phy_reset
     - out
     - 4
     - resets of the receive PHY sequencers, in clk_mgmt
   * - pll_locked
     - out
     - 4
     - filtered locks in osc_25m, link left, link right, core, SRAM

``io_ring`` holds clock_reset and the PHYs and is what mudgee_top
instantiates. Besides the board pins it has these ports.

.. list-table::
   :header-rows: 1
   :widths: 34 6 8 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - soft_reset_mgmt, soft_reset_core, soft_reset_sram, soft_reset_link,
       soft_reset_rx
     - in
     - 1, 1, 1, 1, 4
     - as for clock_reset
   * - clock and reset outputs of clock_reset
     - out
     -
     - the same names, except clk_sram_capture and the edge clocks, which stay
       inside
   * - pll_locked
     - out
     - 4
     - filtered locks, synchronized to clk_mgmt
   * - clk_rx, rx_reset, rx_power_on_reset
     - out
     - 4, 4, 4
     - receive clocks and resets
   * - rx_nibbles
     - out
     - 48
     - link n at [12n+11:12n] in clk_rx n, as rx_nibbles of the receive PHY
   * - rx_clock_present
     - out
     - 4
     - in clk_mgmt
   * - tx_word
     - in
     - 64
     - link n at [16n+15:16n], links 0 and 1 in clk_link_left, links 2 and 3
       in clk_link_right
   * - tx_ready
     - out
     - 2
     - left side in clk_link_left, right side in clk_link_right
   * - ram_addr, ram_we_n, ram_adv_ld, ram_ce1_n, ram_bw_n, ram_oe_n,
       ram_cen_n, ram_zz, ram_dq_out, ram_dq_oe, ram_rd_data
     - in, out
     -
     - the SRAM PHY ports of the same names without the ram\_ prefix
   * - qspi_sck_in, qspi_cs_n_in, qspi_io_in
     - out
     - 1, 1, 4
     - QSPI pins as received, not synchronized
   * - qspi_io_out, qspi_io_oe, irq_n_out, status_out
     - in
     - 4, 1, 1, 4
     - QSPI data out and its enable, interrupt and status pins as driven

Receive PHY
-----------

``link_rx_phy`` takes the forwarded clock through ECLKSYNCB to the IDDRX2F
cells and divides it by two with CLKDIVF. Each data lane passes an input delay
in ECLK_CENTERED mode, which cancels the edge clock insertion so that the
centred clock stays centred at the deserializer. A state machine in clk_mgmt
watches a counter of clk_rx through a synchronizer. When the clock has been
present for 8 cycles it stops the edge clock, resets CLKDIVF and the IDDRX2F
cells, releases the reset and starts the edge clock again, 8 cycles of
clk_mgmt per step, as the ECP5 gearing reset sequence requires. It runs the
sequence again whenever the clock returns after 127 cycles (2.5 us) without
a beat.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - rx_clk_pad, rx_data_pad
     - in
     - 1, 3
     - P balls of the forwarded clock and the lanes
   * - sync_clk, sync_reset
     - in
     - 1, 1
     - clk_mgmt and the receive PHY reset from clock_reset
   * - rx_clk
     - out
     - 1
     - clk_rx n, 150 MHz
   * - rx_nibbles
     - out
     - 12
     - in rx_clk, lane l at [4l+3:4l], bit 4l+3 the earliest on the wire
   * - rx_clock_present
     - out
     - 1
     - in sync_clk, a beat of rx_clk seen in the last 2.5 us
   * - rx_ready
     - out
     - 1
     - in sync_clk, gearing sequence done and clock present

The PHY does no bit alignment. The link layer picks the 4-bit window from
two successive nibbles. The order within a nibble assumes that Q0 of
IDDRX2F is the earliest bit, as in the primitive's description, and is
checked by the first loop-back on hardware.

Transmit PHY
------------

``link_tx_phy`` serves the two links of one side. It registers the words in
clk_link, serializes each lane 4:1 with ODDRX2F on eclk_tx and each clock lane
on eclk_tx90. After the side's power-on reset a state machine in clk_link
stops both edge clocks, resets every ODDRX2F, releases the reset and starts
the edge clocks, 8 cycles per step, and then raises tx_ready. The link fabric
soft reset does not repeat the sequence.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk_link, link_power_on_reset
     - in
     - 1, 1
     - clock and power-on reset of the side
   * - eclk_tx_pll, eclk_tx90_pll
     - in
     - 1, 1
     - CLKOP and CLKOS of the side's link PLL
   * - tx_word
     - in
     - 32
     - in clk_link, link a at [15:0], link b at [31:16], lane l at
       [4l+3:4l], bit 4l+3 first on the wire
   * - tx_ready
     - out
     - 1
     - in clk_link, gearing sequence done
   * - tx_clk_pad, tx_data_pad
     - out
     - 2, 8
     - P balls, link a at the low bits

A word presented in clk_link cycle k is registered at the end of k and
loaded into the serializers on the next cycle. The SCLK of the serializers
is clk_link from the PLL and not from a clock divider, so the phase between
SCLK and the edge clock inside ODDRX2F is set by the PLL phase settings and
the clock insertion delays, which nextpnr does not time.

SRAM PHY
--------

``sram_phy`` registers the commands in the I/O cells on clk_sram and forwards
the SRAM clock inverted through ODDRX1F, so the SRAM samples half a cycle
after the commands leave. An I/O logic cell has one clock, so the input,
output and tristate registers of each data pin all run on clk_sram_capture.
Write data and its enable reach them through a falling-edge stage of
clk_sram, and captured read data returns to clk_sram on the next rising
edge.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk_sram, clk_sram_capture, sram_reset
     - in
     - 1, 1, 1
     - clocks and the synchronous SRAM domain reset
   * - addr, we_n, adv_ld, ce1_n, bw_n, oe_n, cen_n, zz
     - in
     - 19, 1, 1, 1, 4, 1, 1, 1
     - command of a clk_sram cycle, at the balls one cycle later. During
       reset the PHY sends deselect cycles with the outputs disabled
   * - dq_out, dq_oe
     - in
     - 36, 1
     - write data, presented one clk_sram cycle after its write command
   * - rd_data
     - out
     - 36
     - read data, valid four or five clk_sram cycles after the read command
       was presented, depending on the board. The SRAM controller measures
       the latency

Timing of the SRAM interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command presented in cycle n leaves the I/O registers at edge n+1 and the
SRAM samples it at n+1.5. A pipelined ZBT part drives read data after its
next clock, at n+2.5, so that it is valid at n+3.5, the edge at which the
part takes write data. The capture clock takes the read data at n+4 plus
its lag of 0.94 ns (45 degrees), and rd_data is registered at n+5. Write
data presented in cycle n+1 leaves at n+3 plus the same lag and is driven
for a whole cycle. The SRAM's OE is held low, so its outputs turn on and
off with its clock alone, and the output enable times of the part do not
enter. The SRAM controller leaves one deselect cycle at every change of bus
direction (Specification, section SRAM commands).

The data pins' output and input registers share the capture clock, so its
lag is a compromise. A later lag would centre the read window for longer
flights, but it takes the same time from the setup of the write data at the
SRAM. The lag of 0.94 ns puts the capture edge near the centre of the read
window at the flight of the table below and keeps the write data setup.

The figures below are assumed for a 512K x 36 pipelined (ZBT type) part
rated for 133 MHz, conservative for that speed grade. No part has been
chosen. The budgets of the I/O timing document, section SRAM, use these
figures and no others, and derive the margins and the range of flight
times that they allow.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - SRAM figure
     - ns
     - Limit
   * - clock to data valid
     - 4.2
     - at most
   * - output hold from clock
     - 1.5
     - at least
   * - clock to output low impedance
     - 1.5
     - at least
   * - clock to output high impedance
     - 3.5
     - at most
   * - input setup, address, control and data
     - 1.5
     - at most
   * - input hold, address, control and data
     - 0.5
     - at most
   * - OE to output valid, low and high impedance
     - not used
     - OE is held low
   * - board flight, each way, every SRAM net
     - 1.0, range 0.5 to 1.5
     - assumed
   * - board skew between lines, the SRAM clock net against any other SRAM
       net
     - 0.1
     - at most, assumed

These figures must be replaced by the chosen part's data sheet and the
board's flight times, and the CLKOS phase set from them. The phase moves in
fine steps of 234 ps (FPHASE, one eighth of the 1.875 ns VCO cycle, 11.25
degrees) and coarse steps of one VCO cycle (CPHASE). The configuration holds
FPHASE 0 to 7 and CPHASE 0 to 127, and nextpnr writes a larger value
without a warning after dropping its upper bits (FPHASE 8 becomes 0), so a
lag beyond seven fine steps must be written as CPHASE plus FPHASE. The
testbench's PLL model reports a value out of range as an error (run
2026-12-21-sram-skew). With these figures the smallest margin of the
interface is 0.30 ns, and no phase raises it, as the I/O timing document
derives in section SRAM, Smallest margin.

Read latency calibration
~~~~~~~~~~~~~~~~~~~~~~~~

The read latency, from a read command to its word on rd_data, depends on the
board's delays and the capture phase. It is five cycles over the flight
range above and four in the top-level testbench, which has no board delays.
The SRAM controller measures it after the SRAM power-on reset and executes
no spill command before it has done so. It writes four patterns to SRAM
words 0 to 3, waits 16 cycles, reads the words back, and counts the cycles
from the first read command to the first pattern word on rd_data. A count
from 2 to 15 that is followed by the other three words in order is taken as
the latency. After four failed tries the controller uses six cycles and sets
the failure bit of the SPILL_STATUS register, which also shows the latency
in use. An SRAM domain reset keeps the latency, and one that interrupts the
measurement starts it again. Words 0 to 3 hold the first event of the spill
FIFO, which is always written before it is read, so the patterns do no
harm.

The two crossings inside the PHY are timed from the routed delays of the
skeleton. The falling edge of clk_sram to clk_sram_capture has 4.69 ns and
the capture clock to clk_sram has 6.56 ns. They took 2.25 ns and 1.41 ns in
run 2026-12-20-skeleton (seed 1, built with the earlier lag of 0.47 ns), and
1.93 ns and 1.44 ns in the whole design at the present lag (run
2026-12-21-sram-capture, seed 1). ``flow/skeleton_report.py`` fails when
either comes within 1 ns of its limit, because nextpnr treats the two clocks
as unrelated.

Place and route results
-----------------------

Run 2026-12-20-skeleton met every clock on the committed seed 1 and on seeds
2, 3 and 4. The lowest figures over all four seeds were clk_sram at 228.31 MHz
against 133.33 MHz, clk_mgmt at 209.47 MHz against 50 MHz and clk_link_left
and clk_link_right at 297.35 MHz against 150 MHz. nextpnr reported no hold
violation, but it models no clock skew on these nets, so that is a weak
check. The 300 MHz edge clocks drive I/O logic only and have no timed paths.
nextpnr does not time the balls, so the link and SRAM budgets above are not
covered by the run.

Known issues
------------

* The LVDS inputs of links 2 and 3 in the 3.3 V bank 3 rest on a data sheet
  permission that was not confirmed, and need termination on the board.
* nextpnr ignores the BANK statements of the constraints. Bank 6 has only
  inputs, so its bitstream leaves BANK.VCCIO unset, and nextpnr sets
  BANK.LVDSO in banks 3 and 6, which hold LVDS inputs only. Both must be
  checked against the vendor tool's settings before hardware.
* The SRAM capture phase and both transmit and SRAM budgets use assumed
  figures. The capture phase suits a limited range of board flight times
  (I/O timing, section SRAM), and a board outside it needs a new phase.
  The smallest SRAM margin, 0.30 ns with 0.1 ns of board skew between
  lines, cannot be raised by a phase setting over that range.
* The read latency calibration finds the cycle of the read data but not
  its margin. A capture edge close to the end of the data window passes the
  calibration and can still fail later.
* The SCLK-to-ECLK phase inside the ODDRX2F cells and the bit order of
  IDDRX2F are not checked by any tool here.
