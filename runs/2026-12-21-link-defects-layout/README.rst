Link defects and clock plan check, layout run of seeds 1 to 4, 2026-12-21
=========================================================================

Three link-layer defects were mended in one change, and the sign-off now
compares every clock with the clock plan. The whole design was then laid
out again with ``make release`` from a clean clone of commit b5ef64f, with
an empty HOME, nextpnr-ecp5 0.11.1 and Yosys 0.69. The release target
synthesized the design, placed and routed seeds 1 to 4 side by side with
the clock plan comparison and the crossing check, built and checked the
flash images from seed 1, and ran every top-level case, coverage, the
four-state run and the gate-level smoke test.

The mends
---------

The receiver counted idle words from a registered copy of the word
compare and set aligned a cycle after the count, so the first word after
the 64th idle word never reached the frame decoder. A link init request
sent straight after 64 idle words was lost, and so was the first frame
after every realignment in a session. The lock is now decided in the cycle
of the 64th idle word (link_rx_align).

A go-back owed twelve idle words, but only a resend took them. A retry
request that named the next new frame left nothing to resend, so the new
frame went out with as few as one idle word in front and fell into the
host's hunt, which the device's own 4 us time-out then ended. The first
frame after every go-back, resent or new, now takes the gap
(link_transmitter).

The link session's epoch, the base of the freed-slot count and the bit
offset shown in LINK_STATUS had no power-on reset, so a board reset left
them from before it. The link power-on reset now clears them, and a link
fabric reset keeps them. The audit of the other link registers is in
runs/2026-12-21-link-defects-ooc, with the link unit's out-of-context
figures.

Each defect has top-level cases that failed on the RTL before the mends
(293238c, with the new testbench) and pass in this run:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Before the mends
   * - align_64_idle
     - ``FAIL link 0 up on its first request: link init came after 2 link
       init requests, 1 expected``, also link 1 (65 idle words), and
       CHECK_ERRORS 1 on both
   * - realign_64_idle
     - ``FAIL alignment after a loss: 4 of 16 trials met their rule``,
       every 64- and 65-word probe not acknowledged
   * - go_back_new_frame
     - ``FAIL resend gap: 20 go-backs, 8 of them at a new frame or one that
       follows the last, 8 with fewer than 12 idle words in front, least
       0`` and 4 hunts ended by the device's time-out after 4.053 us
   * - go_back_gap_errors
     - ``FAIL resend gap: 401 go-backs, 10 of them at a frame that follows
       the last, 3 with fewer than 12 idle words in front, least 5``
   * - board_reset_link_registers
     - LINK_STATUS 0x00000282 and LINK_CREDITS 0x01D40100 on link 0 after
       the board reset, 8 of 9 reads wrong
   * - power_up_link_registers
     - LINK_STATUS 0x00001082 and LINK_CREDITS 0x01620100 on link 0 after
       power-up from random register values, 8 of 9 reads wrong

The wider gap check also failed misframing, shared_flows, resend_gap,
link_counters, type_bit_errors and random_traffic before the mends, each on
a new frame after a retry request with 1 to 11 idle words in front.

Timing
------

.. list-table:: Post-route figures, MHz (clocks_seedN.txt)
   :header-rows: 1

   * - Clock
     - Plan
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - clk_core
     - 90.00
     - 96.04
     - 94.98
     - 93.84
     - 91.28
   * - clk_link_left
     - 150.00
     - 161.42
     - 159.52
     - 144.84
     - 156.35
   * - clk_link_right
     - 150.00
     - 160.72
     - 163.27
     - 166.22
     - 157.75
   * - clk_rx, slowest of four
     - 150.00
     - 206.36
     - 200.60
     - 193.42
     - 195.85
   * - clk_sram
     - 133.33
     - 161.42
     - 194.55
     - 168.66
     - 202.31
   * - clk_mgmt
     - 50.00
     - 132.89
     - 126.28
     - 123.66
     - 124.35
   * - hold violations
     -
     - 0
     - 0
     - 0
     - 0
   * - clock result
     -
     - PASS
     - PASS
     - FAIL
     - PASS
   * - crossings, smallest margin
     -
     - PASS, 2.44 ns
     - PASS, 2.43 ns
     - PASS, 2.30 ns
     - PASS, 2.60 ns

Every seed's 19 clock constraints equal the clock plan. Seeds 1, 2 and 4
met every clock with no hold violation, so the committed seed and two of
the three others meet the requirement. Seed 3 missed clk_link_left by
3.4 %. The crossing check passed on every seed (55 rows of 28 crossings,
2,762 paths each), seed 3 included, because its constraints equal the
plan. ``make release`` fails its place-and-route stage when any seed
misses a clock, so the run ended with that stage failed and is not a
release. The aim of 94.5 MHz on clk_core is met on seeds 1 and 2 and
missed on seeds 3 and 4.

Seed 3's clk_link_left path is the transmitter's frame choice on link 1,
eight LUTs from the load flag to the send position's enable::

    clk-to-q  0.40  0.40 Source link[1].unit.transmitter.load_pending_TRELLIS_FF_Q.Q
    routing   1.22  6.15 Net ...changed_TRELLIS_FF_Q_DI_LUT4_Z_D[3] (7,38) -> (3,43)
    setup     0.00  6.90 Source link[1].unit.transmitter.send_position_TRELLIS_FF_Q_2.CE
    1.84 ns logic, 5.07 ns routing

The same clock on the same seed missed at 145.52 MHz in run
2026-12-21-release-1.1. The worst clk_core paths are the discarded-event
count fed by the free-slot count on seed 1 (10.41 ns, 7.32 ns routing) and
the spill unit's link state into the enable of an ingress register slice
on seeds 2 to 4 (10.53 to 10.95 ns, 8.51 to 8.94 ns routing)::

    seed 4: Net core.spill.link_state_TRELLIS_FF_Q_LSR_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z (62,64) -> (22,56)  2.53 ns
            setup  0.00 10.95 Source core.ingress[1].slice.main_data_TRELLIS_FF_Q_17.CE
            2.02 ns logic, 8.94 ns routing

The core RTL did not change from run 2026-12-21-release-1.1, where
clk_core reached 90.29, 89.99, 82.84 and 87.54 MHz on the same seeds and
floorplan. The link changes altered the netlist (26,867 LUT4 against
26,782), and with it the placer's start, so the spread of 4 to 11 MHz
between the two runs shows how much clk_core depends on placement. The
pop, completion and flow-table handshakes that limited that run are not
the worst paths here, but nothing was changed to remove them.

Synthesis gives 26,867 LUT4, 1,850 carry cells, 28,832 flip-flops, 876
distributed RAM cells and 137 block RAMs, 34,071 LUT equivalents. Seed 1
uses 37,623 logic cells, 28,695 flip-flops and 137 of 208 block RAMs.
``placement_seed1.png`` is drawn by ``scripts/placement_png.py`` from the
routed netlist of seed 1. ``clocks_seedN.txt`` and ``crossings_seedN.txt``
are excerpts of ``flow/pnr.sh``'s summaries.

Simulation and images
---------------------

All 48 top-level cases passed, the six above among them, and the trace
check passed its 10 link traces. design_point delivered 40.21 M events/s
with a free-flow maximum of 1,092.3 ns, and design_point_unshaped gave its
digest 0x5A0172CB. latency_worst measured 951.2 ns, latency_ack_limit
937.3 ns and busy_cores_latency 830.3 ns. Line coverage is 97.8 %. The
four-state run found every output known for 50 us after the reset
sequence ended at 24.493 us. The flash images were built from seed 1 and
passed their check::

    19d38cef812de13da6ef2645f376dea90d9b7bf96515a1a6a871df9e81027d37  primary.bit
    901881cd3e84e70e2312112afa21c2a7e2b2fd093ae7d34e39c6b8a4a399762a  fallback.bit
    05c16978db9a29e59393b591326c989a1574ed55513784b970ea37f1adb57d81  flash.bin

The gate-level smoke test passed on the synthesized netlist with the
figures of the register-transfer run, 16.62 M events/s and a free-flow
maximum of 1,031.7 ns. The release target took 4,099 s and ended with::

    release: synth      passed      939 s
    release: pnr        FAILED     2276 s
    release: flash      passed       43 s
    release: cases      passed     3365 s
    release: coverage   passed      228 s
    release: fourstate  passed       52 s
    release: gate-smoke passed     4099 s
    release: seed 3: clocks: FAIL: clocks below their constraints: clk_link_left
    release: seed 3: crossings: PASS: 55 rows of 28 crossings within their bounds
    release: cases:       48 passed, 0 failed
    release: trace check: 10 passed, 0 failed

Not run
-------

No ECO was tried. The long reference-model run and the shaper's long unit
run were not repeated, because the core did not change. The Murphi link
model has no idle words, alignment or hunt, so the gap rule and the
alignment are outside it, and it was not rerun. Nothing ran on hardware.
