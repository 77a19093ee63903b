SRAM board skew and smallest margin, 2026-12-21
===============================================

The SRAM budget of the I/O timing document gave the write data setup at the
SRAM 0.31 ns, its smallest margin that the flight does not move. Its 0.35 ns
of skew already held 0.1 ns of board skew, labelled as the SRAM clock
against each signal, but no row showed it, the pin plan's SRAM table and
the user guide did not ask the board for it, and no testbench had skew
between lines. The aim here was 0.5 ns on every SRAM row with that skew,
for flights of 0.31 to 1.55 ns each way, by moving the capture clock or the
forwarded SRAM clock.

Budget
------

``margins.py`` evaluates the derivations of the I/O timing document,
section SRAM, for any capture lag, forwarded clock lag, flight and board
skew. Its figures match the document's rows at four steps. It shows that
no phase reaches 0.5 ns, for two reasons.

* The read window at the capture registers is 3.09 ns wide at one flight.
  The flight range moves it by 2.48 ns, so the read setup at 1.55 ns and
  the read hold at 0.31 ns share 0.61 ns whatever the capture phase.
* The write data leaves on the capture clock and the read data is taken on
  it. The write data setup and the read setup depend on the same difference
  between the capture clock and the forwarded clock, and their sum is
  3.72 ns less twice the flight, 0.62 ns at 1.55 ns. Moving the forwarded
  clock instead of the capture clock only shifts that difference and moves
  the address and control rows.

Lines from ``python3 margins.py``::

    capture  forward  wd-setup  rd-setup  rd-hold  addr-setup  addr-hold  smallest  range>=0.3  range>=0.5
       3 st     0 st      0.55      0.07     0.54        1.25       2.80      0.07   0.19-1.44   0.29-1.34
       4 st     0 st      0.31      0.31     0.30        1.25       2.80      0.30   0.31-1.55        none
       5 st     0 st      0.08      0.54     0.07        1.25       2.80      0.07        none        none
       6 st     2 st      0.31      0.31     0.30        1.72       2.33      0.30   0.31-1.55        none
    sums that no phase moves, at the flight range's ends
      flight 1.55: write data setup + read setup 0.62
      read setup + read hold 3.09 at one flight, 0.61 over the range

The present lag of four fine steps (0.94 ns) is the best fixed setting,
within 3 ps of the unquantized optimum, so the PLL and the PHY were left as
they are. Reaching 0.5 ns needs a board with flights of 0.29 to 1.34 ns and
a lag of three steps, or a read capture calibrated on each board apart from
the write data, which is a change to the PHY and the calibration.

PLL phase settings
------------------

The Trellis database gives CLKOS_FPHASE three bits and CLKOS_CPHASE seven
(``tiledata/PLL0_LR/bits.db``). A small design with the SRAM PLL's
settings at its location (X124/Y94), built with yosys, nextpnr-ecp5 0.11.1
and ecppack, wrote these words to the PLL0_LR tile:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - CLKOS_CPHASE, CLKOS_FPHASE in the RTL
     - CPHASE word
     - FPHASE word
   * - 3, 4 (in use)
     - 0000011
     - 100
   * - 3, 3 and 3, 5 and 3, 7
     - 0000011
     - 011, 101, 111
   * - 4, 0
     - 0000100
     - 000
   * - 3, 8
     - 0000011
     - 000
   * - 128, 0
     - 0000000
     - 000

An FPHASE of 8 or a CPHASE of 128 is cut to its low bits without a warning
and packs, so such a setting would run another phase than the one the
testbench's PLL model simulates. The model now prints an error for it,
which an Icarus run of the model with CLKOS_FPHASE 8 showed::

    ERROR: t.pll: a CPHASE above 127 or an FPHASE above 7 does not fit the PLL's configuration

The clock and I/O skeleton was not placed and routed again, because the
PLL settings did not change. The release run at 2b1bad1 routed and packed
them in the whole design (runs/2026-12-21-release-1.0).

Testbench
---------

The SRAM controller unit test takes ``+skew_ps``, which makes the SRAM clock
line longer or shorter than every other line, and prints the smallest setup
and hold slack at the SRAM balls. Two entries were added:
sram_controller_skew_500 (0.5 ns of flight, clock line 100 ps short) and
sram_controller_skew_1500 (1.5 ns, 100 ps long). The calibration sweep ran
the same binary with ``+board=sweep +skew_ps=100`` and three flights.

Report lines::

    sram_controller: seed 1, board skew_1500: 3750 ps clock to ball, 1500 ps flight, 100 ps clock line skew, 1000 ps ball to register
    sram_controller: calibrated at core cycle 56, read latency 5, failed 0
    sram_controller: at the end: smallest slack at the SRAM balls: command setup 2350 ps, hold 3150 ps, write data setup 1412 ps, hold 4088 ps
    PASS sram_controller_skew_1500: 22149 commands checked in 75160 core cycles
    sram_controller: at the end: smallest slack at the SRAM balls: command setup 2150 ps, hold 3350 ps, write data setup 1212 ps, hold 4288 ps
    PASS sram_controller_skew_500: 22149 commands checked in 75160 core cycles

Results
-------

Margins in ns with 0.1 ns of board skew between lines, for flights of 0.31
to 1.55 ns each way unless a flight is named.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - After
   * - board skew between lines in the budget
     - 0.1 ns inside a 0.35 ns sum
     - 0.1 ns in every row, the pin plan and the user guide
   * - address and control setup, hold
     - 1.25, 2.80
     - 1.25, 2.80
   * - write data setup, hold
     - 0.31, 3.74
     - 0.31, 3.74
   * - read capture setup at 1.55 ns, hold at 0.31 ns
     - 0.31, 0.30
     - 0.31, 0.30
   * - read to write at 1.55 ns, write to read
     - 5.18, 3.21
     - 5.18, 3.21
   * - smallest margin, and the best any phase gives
     - 0.30, not worked out
     - 0.30, 0.30
   * - flights with 0.5 ns on every row
     - not worked out
     - none at four steps, 0.29 to 1.34 ns at three
   * - unit test with board skew
     - not run
     - pass at 0.5 ns with -100 ps and at 1.5 ns with 100 ps
   * - unit test calibration with the clock line 100 ps long
     - not run
     - clean at 1.55 ns, failed at 1.575 and 1.6 ns
   * - write data setup slack at the SRAM, unit test
     - not reported
     - 1.31 ns, 1.21 ns with the clock line 100 ps short
   * - PLL phase beyond the configuration's bits
     - simulated as written, cut in the bitstream
     - error in the PLL model

The sweep matches the testbench's own limit of 3.24 ns of round trip
(Unit tests, section sram_controller): 1.55 ns twice plus 0.1 ns is within
it and 1.575 ns is not.

What failed or went unchecked
-----------------------------

* The aim of 0.5 ns is not met. The smallest margin stays at 0.30 ns, and
  the PHY change that would raise it was not made.
* The unit test gives every device output the same delay and no clock
  skew, so its write data setup slack (1.21 ns) is 0.9 ns looser than the
  budget's and it does not check the budget's margins. The top-level
  testbench has no board delays or skew at all.
* Every figure of the budget is still assumed or from the Trellis model.
* The skew was applied to the clock line only. Skew between two data or
  command lines does not enter the budget, because each row times one line
  against the clock, and it was not simulated.
