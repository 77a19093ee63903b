Clock plan check of the sign-off, 2026-12-21
============================================

The place and route summary passed whenever nextpnr met its own constraints,
whatever those constraints were. ``scripts/pnr_summary.py`` held a table of
targets that it never read, ``scripts/check_pins.py`` skipped the value of
every FREQUENCY statement, and the crossing check takes its periods from the
same constraints. A slowed or deleted FREQUENCY line, or a PLL divider
changed to give another frequency, therefore signed off as PASS.

Fix
---

The Clocks table of the pin plan is now the one clock plan that the checks
read. ``scripts/check_pins.py`` compares the FREQUENCY statement of every
input clock port with it, and fails on a changed, missing or extra
statement. ``scripts/pnr_summary.py`` compares every clock constraint in the
nextpnr log with it: the post-route "at X MHz" of each timed clock, and the
constraints that the packer derives through the PLLs and clock dividers,
which also cover the edge clocks that have no timed paths. It fails on a
difference larger than half of nextpnr's printed step plus one picosecond
of period (nextpnr holds 150 MHz as 6,666 ps and prints 150.01), on a
reported clock that is not in the plan, on a planned clock missing from the
log, and on an unparsed clock line. ``flow/pnr.sh`` and ``make crossings``
run this comparison before the crossing check and stop there when it fails.

``flow/release_summary.sh`` printed no seed's crossing result, because it
looked for lines that the seed summaries never hold. It now prints the
clock table, the hold count, the clock result and the crossing result of
each of seeds 1 to 4, and counts a missing table or result line as a
failure.

What ran
--------

Every run used nextpnr-ecp5 0.11.1 and Yosys 0.69 on the checks of commit
075d3e5, with RTL and constraints as at 293238c.

The whole design was synthesized and packed (``make synth pack``, 11 min
40 s) and seed 1 placed and routed with ``make pnr SEED=1`` (1,497 s). It
met every clock with the figures of run 2026-12-21-release-1.1, and the new
summary and crossing stage passed::

    clk_core               90.00           90.00        90.29  PASS
    pnr_summary: PASS: 19 clocks constrained as in the clock plan, every timed clock met
    pnr_summary: PASS: 19 clocks constrained as in the clock plan of doc/pin_plan.rst
    check_crossings: PASS: 55 rows of 28 crossings within their bounds

The bad inputs ran on the skeleton (``make -f flow/skeleton.mk``, 15 s),
which holds the real PLL instances. For the divider, the core PLL's
CLKFB_DIV was changed from 18 to 17 in a copy of ``rtl/io/clock_reset.v``,
and the skeleton was synthesized (3 s) and routed (9 s) with it::

    D=build/clock_plan/pll
    sed 's/\.CLKFB_DIV        (18),/.CLKFB_DIV        (17),/' rtl/io/clock_reset.v > $D/clock_reset.v
    yosys -q -p "read_verilog -DSYNTHESIS rtl/common/sync_bits.v $D/clock_reset.v rtl/io/domain_reset.v \
        rtl/io/io_ring.v rtl/io/link_rx_phy.v rtl/io/link_tx_phy.v rtl/io/reset_sync.v rtl/io/sram_phy.v \
        rtl/top/skeleton_top.v; synth_ecp5 -top skeleton_top -json $D/skeleton.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --lpf constraints/mudgee.lpf \
        --json $D/skeleton.json --write $D/routed.json --report $D/report.json --log $D/nextpnr.log --quiet
    python3 scripts/pnr_summary.py $D

nextpnr logged ``Max frequency for clock '$glbnet$clk_core': 410.00 MHz
(PASS at 85.01 MHz)`` and the summary failed::

    pnr_summary: FAIL: $glbnet$clk_core is constrained at 85.01 MHz, the clock plan gives 90.00 MHz for clk_core
    pnr_summary: FAIL: clk_core is constrained at 85 MHz, the clock plan gives 90.00 MHz for clk_core

The skeleton netlist was also routed with link_rx_clk[2] at 200 MHz and
with its FREQUENCY line deleted, with the same nextpnr command and the
edited constraints. The summary and the pin check of main (293238c) were
run on the same inputs for the column before.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Input
     - Before
     - After
   * - committed, skeleton and whole design seed 1
     - both pass
     - both pass
   * - link_rx_clk[2] at 200 MHz
     - both pass, clk_rx[2] ``PASS at 100.00 MHz``
     - summary: ``$glbnet$clk_rx[2] is constrained at 100 MHz, the clock
       plan gives 150.00 MHz for clk_rx[2]``, and eclk_rx[2] at 200 MHz.
       Pin check: ``link_rx_clk[2] is constrained at 200 MHz, the clock
       plan gives 300 MHz for eclk_rx[2]``
   * - link_rx_clk[2] FREQUENCY line deleted
     - both pass, clk_rx[2] ``PASS at 12.00 MHz``, nextpnr's default
     - summary: ``clock eclk_rx[2] of the clock plan (300.00 MHz) is
       missing from the report`` and clk_rx[2] at 12 MHz. Pin check:
       ``link_rx_clk[2] has no FREQUENCY statement, the clock plan gives
       300 MHz for eclk_rx[2]``
   * - core PLL CLKFB_DIV 17
     - summary passes, clk_core ``PASS at 85.01 MHz``
     - summary fails as above. The pin check passes, because the
       constraints are unchanged.

``make signoff-test`` (``scripts/test_signoff.sh``, 5 s, in CI) repeats
these cases on the clock lines of the seed 1 log, with further bad inputs,
and shows ``flow/release_summary.sh`` failing when seed 2 has no crossing
line::

    release: seed 2: crossings: FAILED, no result line in build/signoff_test/release/no_crossing/pnr/seed2/crossings.txt

On this machine, with seed 1 routed and seeds 2 to 4 not, the release
summary printed seed 1's table with ``release: seed 1: crossings: PASS: 55
rows of 28 crossings within their bounds`` and a FAILED line for the clocks
and the crossings of each other seed.

What went unchecked
-------------------

* Seeds 2 to 4 of the whole design and ``make release`` were not run, so
  the release summary was seen on seed 1 and on the test's run folders
  only.
* The stop of ``flow/pnr.sh`` at a failed comparison was seen through
  ``make crossings`` on the test's folder, not in a full run with a changed
  clock.
* The phases of the plan (+90 and +45 degrees) are not compared, because
  nextpnr reports none. The PLL settings are not compared with the PLL
  settings table of the pin plan either. A changed divider is caught only
  through the frequency that nextpnr derives from it.
* The summary prints the hold violation count but does not fail on it.
