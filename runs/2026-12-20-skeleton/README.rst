Clock and I/O skeleton, 2026-12-20
==================================

This run placed and routed ``rtl/top/skeleton_top.v`` on LFE5U-85F-8BG756
with ``constraints/mudgee.lpf``, to prove the pin, edge clock and PLL plan of
the pin plan document before the pin map is committed. The skeleton holds the
real port list, the four PLLs at their real settings, the receive, transmit
and SRAM PHYs and one register loop per clock domain. You repeat it with
``make -f flow/skeleton.mk`` (seed 1). Tools were Yosys 0.69 and
nextpnr-ecp5 0.11.1.

Cause and fix
-------------

The first attempt stopped in packing with "Failed to pack flipflop
'io.sram.data_pin[9].enable_register' with 'syn_useioff' set into IOLOGIC".
The tristate of each SRAM data pin was written as a conditional assignment,
which the tools implement with an inverter between the enable register and
the buffer, so the register could not move into the I/O cell. The PHY now
instantiates the BB buffer and drives its T input straight from the register.
Routing then completed on the first try.

A second packing rule shaped the SRAM PHY. An I/O logic cell has one clock
input, so the input, output and tristate registers of a data pin cannot run
on clk_sram and on the capture clock at once. All three run on
clk_sram_capture, with a falling-edge stage of clk_sram in front of the
output registers.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - tristate by conditional assignment
     - packing error, no placement
   * - tristate through BB, committed state
     - routed, every clock met, seeds 1 to 4

Clock report
------------

From ``clocks_seed1.txt``, written by ``flow/skeleton_report.py`` from the
nextpnr log of seed 1. Seeds 2, 3 and 4 are in ``clocks_seeds234.txt`` and
met every target too.

.. code-block:: text

   clock                      target MHz  achieved MHz  result
   osc_25m                         25.00        307.79  PASS
   clk_mgmt                        50.00        251.51  PASS
   clk_core                        90.00        385.51  PASS
   clk_sram                       133.33        229.89  PASS
   clk_link_left                  150.00        415.80  PASS
   clk_link_right                 150.00        297.35  PASS
   clk_rx[0]                      150.00        624.61  PASS
   clk_rx[1]                      150.00        605.33  PASS
   clk_rx[2]                      150.00        552.49  PASS
   clk_rx[3]                      150.00        648.09  PASS
   clk_sram_capture               133.33      I/O only  see crossings

   crossing                                             delay ns  allowed ns
   negedge clk_sram -> posedge clk_sram_capture             2.25        4.22
   posedge clk_sram_capture -> posedge clk_sram             1.41        7.03

   hold violations: 0

``nextpnr_excerpt.txt`` holds the lines of the seed 1 log on edge clocks and
global clocks. nextpnr derived 300 MHz for every edge clock and promoted them
as planned. Banks 7 and 2 carry the 90-degree clock on ECLK0 and the data
clock on ECLK1, bank 6 carries links 0 and 1 and bank 3 links 2 and 3. The edge clocks
drive I/O logic only, so they have no timed paths. nextpnr prints hold
violations only when there are some, and it models no clock skew on these
nets, so the zero says little. Clock paths between unrelated domains are
reported but not checked by nextpnr. The two SRAM crossings above are checked
by ``flow/skeleton_report.py`` against their budgets less 1 ns.

Utilisation
-----------

.. code-block:: text

   CLKDIVF               4 of      4
   DCCA                 11 of     56
   ECLKSYNCB             8 of     10
   EHXPLLL               4 of      4
   IOLOGIC              74 of    224
   SIOLOGIC             24 of    141
   TRELLIS_COMB        534 of  83640
   TRELLIS_ECLKBUF       8 of      8
   TRELLIS_FF          697 of  83640
   TRELLIS_IO          115 of    365

All four PLLs and all four clock dividers are used, and 11 of the 16 primary
clocks. ``placement.png`` shows the placement, drawn by
``scripts/placement_png.py`` from the routed netlist. Flip-flops are coloured
by clock and pins by interface. The PHY sequencers in clk_mgmt sit beside the
receivers on both sides, and the SRAM logic fills the lower right corner.

One PLL for both sides
----------------------

Two variants answered whether one link PLL can serve both sides. Feeding the
right transmit PHY from the left PLL stopped in routing:

.. code-block:: text

   ERROR: Unable to route edge clock source 'io.eclk_tx_left' to pin
   'io.transmit_right.data_sync.ECLKI' using dedicated routing.

Passing the left PLL's clock through ECLKBRIDGECS into one ECLKSYNCB placed
it on both sides:

.. code-block:: text

   Info: Promoted 'io.eclk_bridged' to bank 7 ECLK1.
   Info: Promoted 'io.eclk_bridged' to bank 2 ECLK1.

That variant then failed to route the forwarded clock of link 1, because the
bridge took the ECLK1 path its receiver used. A bridge carries one clock and
the transmit banks need two from one PLL, so each side keeps its own link PLL
and clk_link is two domains. Neither variant is kept in the repository.

Pin check
---------

``check_pins.txt`` holds the runs of ``scripts/check_pins.py``. It passes on
the committed files (115 ports on 151 balls) and fails on a copy of the
constraints with ``sram_addr[5]`` moved from AJ32 to AH32:

.. code-block:: text

   check_pins: FAIL: sram_addr[5] is at AH32 in the constraints and at AJ32 in the pin table

It also fails on copies with a ball outside the package, bank 6 at 3.3 V
with terminated LVDS inputs and a wrong partner ball, and on copies without
``irq_n``. ``flow/skeleton_report.py`` failed on a copy of the log with
clk_link_left lowered to 140 MHz and one SRAM crossing removed.

Not checked
-----------

* nextpnr does not time the balls, so the transmit clock budget and the SRAM
  budget of the pin plan rest on assumed figures.
* The bitstream of seed 1 packed with ecppack, but no bitstream, netlist or
  log is kept here, and nothing ran on hardware.
* Scratch Icarus testbenches (not in the repository) exercised clock_reset
  with behavioural PLLs, 11 checks, and the receive and transmit PHY
  sequencers with behavioural I/O cells, 6 checks, all passing. The
  behavioural cells are written to the same assumptions as the RTL, so the
  bit order of the I/O cells is not covered.
* nextpnr ignores the BANK statements. Bank 6 leaves BANK.VCCIO unset in the
  bitstream, and BANK.LVDSO is set in banks 3 and 6, which hold LVDS inputs
  only.
