I/O timing
==========

nextpnr times the paths between registers inside the device. It does not
time the pins, the edge clocks or the serializers' slow clock against their
edge clock, so every external interface has its budget here instead. Each
budget starts from the interface's clock, subtracts every term that moves a
data edge against its sampling edge, and ends with the margin that is left.
A negative margin is a failing item and is listed at the end of this
document with its fix or the reason for none.

Sources
-------

Each figure names its source in the tables. A figure marked *assumed* is
not taken from a document that states it for this device and must be
replaced before hardware.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Key
     - Source
   * - HSIO
     - ECP5 and ECP5-5G High-Speed I/O Interface technical note, section
       "Timing Analysis for High-Speed DDR Interfaces" (receive centred,
       receive aligned and transmit aligned interfaces). It quotes the
       figures for GDDRX2 at its 400 MHz maximum and refers to the family
       data sheet for the current ones.
   * - Trellis
     - the Project Trellis timing database for speed grade 8
       (``database/ECP5/timing/speed_8/cells.json`` of the installed
       Trellis tools), which is the cell timing that nextpnr uses. It is a
       model, not a data sheet guarantee, so its figures count as assumed.
   * - sysIO
     - ECP5 and ECP5-5G sysIO Usage Guide, section "sysIO Buffer Overview"
   * - pin plan
     - the assumed SRAM figures of the pin plan, section "Timing of the SRAM
       interface"
   * - run
     - routed delays of run 2026-12-21-crossings (seed 1, netlist of
       9b42bfa)

The ECP5 and ECP5-5G Family Data Sheet could not be read here. Its sections
"External Switching Characteristics" (the generic DDRX2 and SDR I/O
figures), "sysI/O Recommended Operating Conditions" and the LVDS DC tables
hold the guaranteed figures that the assumed ones stand in for.

Link receive
------------

Each host sends three data lanes and a forwarded clock at 600 Mb/s, the
clock's edges centred in the data bits. The receive PHY takes each data lane
through an input delay in ECLK_CENTERED mode into an IDDRX2F cell clocked by
the forwarded clock through ECLKSYNCB, and CLKDIVF makes clk_rx from the same
edge clock. That is the generic GDDRX2 receive scheme with a centred clock,
for which the technical note gives the setup and hold at the device balls.

The budget is for one lane against its clock at the device balls, in ps. A
bit is 1,667 ps, so a centred clock edge has half a bit on each side.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Term
     - Setup
     - Hold
     - Source
   * - half a bit at 600 Mb/s
     - 833
     - 833
     - link rate
   * - host transmit skew, clock edge against data edge at the host balls
     - -260
     - -260
     - assumed equal to this device's own transmit skew below
   * - board skew, clock pair against data pair
     - -100
     - -100
     - assumed
   * - jitter between the forwarded clock and data edges
     - -50
     - -50
     - assumed
   * - device setup and hold at the balls, GDDRX2 receive centred
     - -320
     - -320
     - HSIO
   * - margin
     - 103
     - 103
     -

Lane-to-lane skew needs no term of its own. Each lane meets its setup and
hold against the common clock, so all three lanes capture the same bit, and
the alignment's choice of one offset for the whole link holds.

The forwarded clock may drift against the device's clocks by the sum of the
two oscillator tolerances, assumed 200 ppm. The receiver samples with the
host's own clock, so the drift moves no sampling edge. It changes only the
rate at which the rx frames FIFO fills against clk_link: at 200 ppm the
receive side gains one word in 5,000, and the FIFO takes checked frames with
the idle words removed, so a link at its 85 % inbound load drains it with
room to spare.

The Trellis model puts the IDDRX2F setup and hold at 284 and 98 ps against
its edge clock and the LVDS input buffer at 437 ps. Those are figures inside
the I/O cell, after the input delay that centres the edge clock, and are
shown only as a cross-check of the 320 ps at the balls.

Link transmit
-------------

Each transmit lane is serialized 4:1 by ODDRX2F on eclk_tx, and the clock
lane sends 1, 0, 1, 0 through its own ODDRX2F on eclk_tx90, taken from the
link PLL's CLKOS 90 degrees (833 ps) later. Both edge clocks come from
ECLKSYNCB cells of the same bank. The budget is the position of the clock
edge in the bit at the device balls, in ps.

.. list-table::
   :header-rows: 1
   :widths: 60 16 24

   * - Term
     - ps
     - Source
   * - PLL phase, CLKOS against CLKOP
     - 833
     - PLL setting
   * - PLL output skew and jitter, CLKOS against CLKOP
     - +/- 50
     - assumed
   * - edge clock skew, ECLK0 against ECLK1 of one bank
     - +/- 50
     - assumed
   * - data lane against clock lane at the balls, ODDRX2F and LVDS
       driver (tDIA and tDIB of GDDRX2 transmit aligned)
     - +/- 160
     - HSIO
   * - clock edge in the bit
     - 573 to 1,093
     - sum

The host therefore sees at least 573 ps of setup and of hold at the device
balls. Taken against a host receiver that needs the same 320 ps as this
device's own, and a board skew of 100 ps (both assumed), 153 ps remain on
each side.

The serializers take their words on clk_link, which comes from CLKOS2 of the
same PLL through the primary clock network, while their edge clocks come
through ECLKSYNCB. The technical note's transmit schemes make that slow
clock with CLKDIVF from the edge clock, which fixes their phase, but all
four CLKDIVF cells serve the receivers. The phase between clk_link and
eclk_tx at the ODDRX2F cells therefore rests on the PLL's CPHASE setting and
on two clock insertion delays that no tool here reports, and the window the
ODDRX2F allows for it was not found. This item has no budget and is listed
as failing.

SRAM
----

The SRAM interface runs on clk_sram at 133.33 MHz (T = 7.5 ns). Commands
leave I/O registers on a rising edge of clk_sram, and the SRAM clock is
forwarded through ODDRX1F so that its rising edge leaves on the falling edge
of clk_sram, half a cycle later. Write data and its output enable leave I/O
registers on clk_sram_capture, 45 degrees (0.94 ns) after clk_sram, and read
data is captured on the same clock. The SRAM takes a command at its clock
edge n+0.5 (counting clk_sram edges), takes write data two of its edges
later, and drives read data after its next edge. The SRAM controller leaves
one deselect cycle at every change of bus direction.

The SRAM figures and the board flight are those of the Pin, clock and reset
plan, section Timing of the SRAM interface, and are all assumed. These
figures enter every SRAM budget, in ns.

.. list-table::
   :header-rows: 1
   :widths: 56 18 26

   * - Figure
     - ns
     - Source
   * - command and data out, I/O register (1.02) and LVCMOS33 output
       (1.82 to 2.19)
     - 2.84 to 3.21
     - Trellis
   * - SRAM clock out, ODDRX1F (0.74) and LVCMOS33 output
     - 2.56 to 2.94
     - Trellis
   * - data output enable, tristate register (0.76) and LVCMOS33 enable
       (2.11 to 2.54)
     - 2.88 to 3.31
     - Trellis
   * - LVCMOS33 input, and the input register's setup and hold
     - 0.92 to 0.97, 0.32, 0.26
     - Trellis
   * - capture clock phase
     - 0.94
     - PLL setting
   * - clock skew between clk_sram and clk_sram_capture at the I/O
       registers, and duty cycle of clk_sram
     - +/- 0.25
     - assumed
   * - board skew between lines, the SRAM clock net against any other SRAM
       net, each way
     - +/- 0.1
     - assumed
   * - board flight f, each way, every signal
     - 1.0, range 0.5 to 1.5
     - pin plan
   * - SRAM setup and hold, address, control and data
     - 1.5, 0.5
     - pin plan
   * - SRAM clock to data valid, and data hold
     - 4.2, 1.5
     - pin plan
   * - SRAM clock to high impedance, maximum, and to low impedance, minimum
     - 3.5, 1.5
     - pin plan

The clock insertion delays of clk_sram and clk_sram_capture cancel, because
every SRAM I/O register takes one of the two from the same PLL. Every margin
loses the clock skew (0.25 ns) and the board skew between lines (0.1 ns).
The board skew enters each row once, because each row times one net against
the SRAM clock net, and in a read the clock's flight and the data's flight
together differ from twice the flight f by no more than the skew. Flight
time adds to a read twice, so the read margins are given for any flight f.
The address, control and write data budgets depend on the skew between the
lines but not on the flight itself.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Item
     - Derivation, ns
     - Margin, ns
   * - address and control setup at the SRAM
     - T/2 + 2.56 (clock out) - 3.21 (command out) - 0.25 - 0.1 - 1.5
     - 1.25
   * - address and control hold at the SRAM
     - T + 2.84 - (T/2 + 2.94) - 0.25 - 0.1 - 0.5
     - 2.80
   * - write data setup at the SRAM
     - T/2 + 2.56 - (0.94 + 3.21) - 0.25 - 0.1 - 1.5
     - 0.31
   * - write data hold at the SRAM
     - T + 0.94 + 2.84 - (T/2 + 2.94) - 0.25 - 0.1 - 0.5
     - 3.74
   * - read capture setup
     - 2T + 0.94 - (T/2 + 2.94 + f + 4.2 + f + 0.97) - 0.32 - 0.25 - 0.1
     - 3.41 - 2f
   * - read capture hold
     - 1.5T + 2.56 + f + 1.5 + f + 0.92 - (2T + 0.94) - 0.26 - 0.25 - 0.1
     - 2f - 0.32

At the assumed 1 ns of flight the read capture has 1.41 ns of setup and
1.68 ns of hold, so the capture edge sits 0.14 ns late of the window's
centre. At 0.5 ns the margins are 2.41 and 0.68 ns, at 1.5 ns 0.41 and
2.68 ns. The read latency calibration picks the cycle but cannot move the
phase, so a board outside the range below needs another capture phase,
and any later phase takes the same time from the write data setup.

Turnaround
~~~~~~~~~~

A read followed by a write is tightest at the device balls. The SRAM stops
driving within its high impedance time after the edge that follows the last
read word's data, and that release reaches the device one flight later,
after the SRAM clock has taken one flight to get there. The device turns its
drivers on 0.94 ns plus the output enable delay after the rising edge that
precedes the write data's SRAM edge, which the deselect cycle puts one cycle
later than a write straight after the read.

A write followed by a read is tightest at the SRAM balls. The device turns
its drivers off 0.94 ns plus the output enable delay after the rising edge
that follows the last write word's SRAM edge. With the deselect cycle the
SRAM takes the read at that same edge and turns its outputs on one edge
later, no earlier than its low impedance time. The device's release and the
SRAM clock each take one flight to the SRAM balls, so the flight cancels
and only the skew between the two lines remains.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Item
     - Derivation, ns
     - Margin, ns
   * - read to write, one deselect cycle, at the device balls
     - 0.94 + 2.88 - (T/2 - 2T + 2.94 + 3.5 + 2f) - 0.25 - 0.1
     - 8.28 - 2f
   * - write to read, one deselect cycle, at the SRAM balls
     - T/2 + 2.56 + f + T + 1.5 - (T + 0.94 + 3.31 + f) - 0.25 - 0.1
     - 3.21

Without the deselect cycle after a read the first margin would be one cycle
less, 0.78 ns less twice the flight, and negative above 0.39 ns of flight.
Without it after a write the second would be -4.29 ns at any flight.

Flight range
~~~~~~~~~~~~

The read capture hold sets the shortest flight and the read capture setup
the longest. Every SRAM budget keeps at least 0.3 ns, with the board skew
between lines, for flights from 0.31 to 1.55 ns each way, which covers the
pin plan's range of 0.5 to 1.5 ns with 0.31 ns or more. The write data
setup, 0.31 ns at every flight, is the smallest margin that the flight does
not move.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Margin, ns, at a flight of
     - 0.5 ns
     - 1.0 ns
     - 1.5 ns
   * - read capture setup
     - 2.41
     - 1.41
     - 0.41
   * - read capture hold
     - 0.68
     - 1.68
     - 2.68
   * - read to write
     - 7.28
     - 6.28
     - 5.28
   * - address and control, write data, write to read
     - at least 0.31
     - at least 0.31
     - at least 0.31

The capture phase of 0.47 ns used before run 2026-12-21-sram-capture left
the same budget 0.94 ns of read setup and 2.15 ns of hold at 1 ns of
flight, 0.61 ns early of the centre, and -0.06 ns of setup at 1.5 ns.

Smallest margin
~~~~~~~~~~~~~~~

The smallest SRAM margin is 0.30 ns with the board skew between lines. The
read capture hold reaches it at 0.31 ns of flight, the read capture setup
at 1.55 ns, and the write data setup has 0.31 ns at every flight. No
setting of the capture clock or of the forwarded SRAM clock raises these
rows to 0.5 ns over the flight range, for two reasons.

* The read window at the capture registers is 3.09 ns wide at one flight:
  the SRAM's 4.8 ns of valid data less the spread of the clock output
  (0.38 ns) and of the input buffer (0.05 ns), the register's setup and
  hold (0.58 ns) and both skews on each side (0.7 ns). Flights from 0.31 to
  1.55 ns each way move the window by 2.48 ns, which leaves 0.61 ns for the
  setup at the longest flight and the hold at the shortest together.
* The write data leaves on the capture clock's rising edge and the read
  data is taken on it. Moving either clock moves the write data setup and
  the read capture setup by the same amount in opposite directions, and
  their sum is 3.72 ns less twice the flight whatever the phases, 0.62 ns
  at 1.55 ns. The forwarded clock's phase moves the address and control
  rows apart from the others, and those keep 1.25 ns or more.

The table gives the three rows at each capture lag, in fine steps of
234 ps, with the forwarded clock where it is. Moving the forwarded clock n
steps later gives the rows of a capture lag n steps shorter, apart from
address and control. The figures come from ``margins.py`` of run
2026-12-21-sram-skew, which evaluates the derivations above.

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 15 13 20

   * - Capture lag
     - Write data setup
     - Read setup at 1.55 ns
     - Read hold at 0.31 ns
     - Smallest
     - Flights with 0.5 ns on every row
   * - 2 steps, 0.47 ns
     - 0.78
     - -0.16
     - 0.77
     - -0.16
     - 0.17 to 1.22 ns
   * - 3 steps, 0.70 ns
     - 0.55
     - 0.07
     - 0.54
     - 0.07
     - 0.29 to 1.34 ns
   * - 4 steps, 0.94 ns (in use)
     - 0.31
     - 0.31
     - 0.30
     - 0.30
     - none
   * - 5 steps, 1.17 ns
     - 0.08
     - 0.54
     - 0.07
     - 0.07
     - none

Four steps is the best fixed setting for the flight range, within 3 ps of
the unquantized optimum of 0.935 ns, so a finer phase step would gain
nothing. To reach 0.5 ns on every row, one of these is needed.

* A board whose flights each way lie within a range 1.05 ns wide, for
  example 0.29 to 1.34 ns with a lag of three steps.
* A read capture placed on each board by a calibration that finds the
  edges of the read window, on a clock edge or through an input delay that
  the write data does not share. A single phase set on each board for both
  keeps 0.5 ns on every row only up to 1.36 ns of flight, because of the
  sum above.

Neither is done, and the item is listed below.

QSPI
----

The board controller drives qspi_sck, qspi_cs_n and qspi_io in SPI mode 0 at
up to 5 MHz (100 ns half period). The QSPI target samples every pin through
two-register synchronizers on clk_mgmt (20 ns). It takes the data lines at
the clk_mgmt edge that first sees qspi_sck high, which is 0 to 40 ns after
the rising edge reaches its synchronizer (one period, and one more when the
first sample resolves low). It changes its read data on the third clk_mgmt
edge after it sees qspi_sck low, at most 80 ns after the falling edge
reaches the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 58 18 24

   * - Figure
     - ns
     - Source
   * - routed delay, pins to first synchronizer stage, qspi_sck, qspi_cs_n,
       qspi_io
     - 1.98, 1.96, 1.29 to 1.35
     - run
   * - read data out, register (0.40), routing (2.02) and LVCMOS33 output
       (2.19)
     - 4.61
     - run and Trellis
   * - controller's output delay after its falling clock edge, maximum
     - 10
     - assumed
   * - controller's input setup and hold
     - 5, 5
     - assumed
   * - controller's select lead before the first rising clock edge
     - 50
     - assumed
   * - board flight each way, and skew between pins
     - 1, 1
     - assumed

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Item
     - Derivation, ns
     - Margin, ns
   * - data in, setup before the sample
     - 100 - 10 - 1 + 0 (earliest sample) - 1.35
     - 87.7
   * - data in, hold after the sample
     - 100 - 1 - 40 (latest sample) - 1.98 + 1.29
     - 58.3
   * - select before the first clock
     - 50 - 40 (two synchronizer periods) - 1.96 - 1
     - 7.0
   * - data out, setup at the controller
     - 100 - (1.98 + 80 + 4.61) - 2 (flight both ways) - 5
     - 6.4
   * - data out, hold at the controller
     - 100 + 40 (earliest change after the next falling edge) - 5
     - 135

Board items
-----------

LVDS inputs in bank 3
~~~~~~~~~~~~~~~~~~~~~

The receive pairs of links 2 and 3 are LVDS inputs in bank 3, which runs at
3.3 V for the SRAM. Whether the ECP5 allows an LVDS input in a bank at VCCIO
3.3 V is stated in the family data sheet (sysI/O Recommended Operating
Conditions and the LVDS input DC table), which could not be read here. What
was read is this.

* The sysIO Usage Guide (sysIO Buffer Overview) places the true LVDS
  drivers on the A/B pairs of the left and right banks and says nothing
  there about the bank supply of an LVDS input.
* The Trellis bank settings record a differential input by its own bit
  (BANK.DIFF_REF, see below) apart from the bank supply bits.
* nextpnr and Trellis build the design with these inputs. nextpnr checks the
  bank supply of outputs only, so that proves nothing about the inputs.

The pairs in bank 3 have no on-chip termination (``scripts/check_pins.py``
forbids DIFFRESISTOR there) and need a 100 ohm resistor across each pair,
placed at the device balls with the shortest stubs the layout allows. The
board must make this check against the data sheet before layout:

1. Confirm that an LVDS input is allowed in a bank with VCCIO at 3.3 V, and
   at what VCCAUX.
2. Confirm that the LVDS input common-mode range at VCCIO 3.3 V covers the
   hosts' driver common mode (1.2 V nominal for LVDS), with margin for
   ground offset.
3. Confirm that the input's differential threshold is met by the hosts'
   swing after the external termination.

If step 1 fails, no pin map meets both the link and the SRAM bank
requirements (see the pin plan), and the architecture must change before
layout.

Bank settings in the bitstream
------------------------------

nextpnr writes the bank settings of the bitstream from the I/O types of the
cells. It ignores the BANK VCCIO statements of the constraints, takes a
bank's supply from its outputs only, and sets BANK.LVDSO in every bank that
holds any LVDS buffer, input or output. Four small designs, each a single
input passed to a single output, were built on the committed device
(``build/banktest``, not committed) and show exactly that.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Design
     - Bank settings written
   * - LVDS input in bank 6, output elsewhere
     - bank 6: DIFF_REF ON, LVDSO ON, no VCCIO. The BANK 6 VCCIO 2.5 V
       statement changes nothing.
   * - LVDS output in bank 7
     - bank 7: VCCIO 2V5, DIFF_REF ON, LVDSO ON
   * - LVCMOS33 output in bank 3
     - bank 3: VCCIO 3V3
   * - LVDS input and LVCMOS33 output in bank 3
     - bank 3: VCCIO 3V3, DIFF_REF ON, LVDSO ON

The whole design (run 2026-12-20-full-spill, seed 1) has the same settings:
bank 3 with VCCIO 3V3, DIFF_REF and LVDSO, and bank 6 with DIFF_REF and
LVDSO but no VCCIO.

The Trellis database (``tiledata/BANKREF3`` and ``BANKREF6``, and the bank
fuzzer that made them) says this about the bits.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Setting
     - Bit
     - What the database recorded
   * - BANK.LVDSO
     - F6B1
     - set by an LVDS output against a differential LVCMOS25 output
   * - BANK.DIFF_REF
     - F5B1
     - set by a differential LVCMOS33 input against a single-ended one
   * - BANK.VREF
     - F2B1
     - set by an SSTL15 input against an LVDS input. No other bit of the
       tile differed, so the vendor tool set LVDSO alike for both inputs,
       which points to LVDSO being off for an LVDS input
   * - BANK.VCCIO
     - F3B1, F16B1 to F18B1
     - from a single-ended output of each supply. NONE was recorded from an
       LVCMOS12 input and has the same bits as 1V2 and 1V5

So DIFF_REF in banks 3 and 6 matches what the database recorded for
differential inputs. LVDSO in those banks has no support in the database:
it enables something the vendor tool sets for LVDS outputs, in a bank that
has none and, for bank 3, runs at a supply at which LVDS outputs are not
used. Bank 6 carries the supply bits of NONE, which equal those of a 1.2 V
bank. The database does not say what either setting does to an LVDS input.

The evidence for clearing LVDSO is an inference from one fuzzing
comparison, not a recorded setting for an LVDS input, so the flow does not
change the bitstream. The item is listed: before hardware, build the same
pin map with the vendor tool and compare its bank 3 and bank 6 bits (F6B1,
F5B1 and the VCCIO bits) with these. If the vendor tool clears F6B1 or sets
VCCIO 2V5 in bank 6, a post-process step on the text configuration in
``flow/pnr.sh`` can do the same from committed files.

Failing and open items
----------------------

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Item
     - Margin
     - Fix or reason for none
   * - clk_link against eclk_tx at the ODDRX2F cells
     - not budgeted
     - no figure for the allowed phase was found, and no CLKDIVF is free
       to derive clk_link from the edge clock. Needs the data sheet's
       figure or the vendor tool's timing, or a loop-back on hardware
   * - LVDS inputs in bank 3 at 3.3 V
     - not confirmed
     - board check above, before layout
   * - BANK.LVDSO in banks 3 and 6, no VCCIO in bank 6
     - not confirmed
     - compare with the vendor tool's bitstream before hardware
   * - SRAM read capture and write data setup with 0.1 ns of board skew
     - 0.30 ns
     - no phase setting reaches 0.5 ns over flights of 0.31 to 1.55 ns (SRAM,
       Smallest margin). Needs a narrower flight range from the board, or a
       read capture calibrated on each board apart from the write data
   * - every assumed figure of this document
     - as stated
     - replace from the family data sheet, the SRAM part's data sheet, the
       hosts' and the board controller's interface figures and the board's
       flight times
