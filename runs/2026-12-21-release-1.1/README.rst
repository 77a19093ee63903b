Release 1.1 run, 2026-12-21
===========================

``make release`` ran from a fresh ``git clone`` of commit 20da7c7, the
candidate for release 1.1, with an empty build folder, on this machine,
with yosys 0.69, nextpnr-ecp5 0.11.1, the Trellis tools 1.4, Verilator
5.046 and Icarus Verilog 13.0. Every simulation stage passed and the flash
images were built and checked, but place and route failed clk_core on
seeds 2, 3 and 4, so the image is not closed and 20da7c7 is not a release.
Release 1.0 (2b1bad1) remains the last closed image.

An earlier attempt from 3ba7352 was stopped: its lists region left the
placer's legalization of seed 1 unfinished after 40 minutes, and
design_point_unshaped failed against release 1.0's deliveries digest (see
Simulation). Seeds 3 and 4 of that attempt met every clock, at 90.64 and
91.45 MHz on clk_core, with no hold violation and every crossing within
its bound.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time, s
   * - synth
     - passed
     - 981
   * - pnr, seeds 1 to 4
     - failed on seeds 2, 3 and 4
     - 2,424
   * - flash
     - passed
     - 59
   * - cases
     - passed
     - 2,956
   * - coverage
     - passed
     - 295
   * - fourstate
     - passed
     - 90
   * - gate-smoke
     - passed
     - 4,032

The summary that ``flow/release_summary.sh`` printed::

    release: pnr        FAILED     2424 s
    release: cases:       42 passed, 0 failed
    release: trace check: 10 passed, 0 failed
    release: coverage: PASS, 97.7% of RTL lines covered, at least 90% required
    release: 1 stages or count lines failed
    release: 1.1.0 at 20da7c7e9534c17350135f2afb69df53b75306f6 took 4033 s

Place and route
---------------

.. list-table:: Clocks of the routed seeds, MHz
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - clk_core
     - 90.00
     - 90.29
     - 89.99
     - 82.84
     - 87.54
   * - clk_link_left
     - 150.00
     - 158.25
     - 164.61
     - 145.52
     - 167.20
   * - clk_link_right
     - 150.00
     - 169.41
     - 162.73
     - 174.16
     - 153.54
   * - clk_sram
     - 133.33
     - 134.21
     - 166.61
     - 155.26
     - 169.69

Seed 1, the committed seed, met every clock with no hold violation, and
its crossing check passed (55 rows of 28 crossings, 2,762 paths, smallest
margin 2.39 ns), as did those of seeds 3 and 4 (2.52 and 2.74 ns). Seed 2
missed clk_core by 0.01 MHz, seed 3 by 8 % with clk_link_left 3 % short,
and seed 4 by 2.7 %. The requirement of every clock on the committed seed
and on one of the three others is not met. clk_sram on seed 1 has 0.7 % to
spare.

The worst clk_core paths are single-cycle handshakes between regions that
the floorplan pulled apart:

::

    seed 2, 11.11 ns: in-flight completion into the flow table
      Net core.cpl_valid (70,41) -> (88,68)  2.44 ns
      2.01 ns logic, 9.10 ns routing
    seed 3, 12.07 ns: an assembler's pop request to the queue lists and back
      Net core.pop_queue[3] (47,7) -> (62,78)  4.28 ns
      Net core.pop_ready[1] (63,77) -> (58,49)  2.05 ns
      1.65 ns logic, 10.42 ns routing
    seed 4, 11.42 ns: flow-table operation address
      Net core.flows.bank[0].table_bank.op_address_LUT4_Z_8_D[3] (92,75) -> (56,48)  2.96 ns
      2.01 ns logic, 9.41 ns routing

The lists region holds the queue lists at the bottom of the core, while
the assemblers that pop them sit at the top, and the inflight region holds
the in-flight lists above the flow table that their completions write. The
regions cured the paths of run 2026-12-21-shaper-closure and moved the
worst ones to these handshakes. Seed 1 uses 37,580 logic cells, 28,711
flip-flops, 876 distributed RAM cells and 137 of 208 block RAMs.
``placement_seed1.png`` is drawn by ``scripts/placement_png.py`` from the
routed netlist of seed 1, and ``clocks_seedN.txt`` and
``crossings_seed1.txt`` are excerpts of ``flow/pnr.sh``'s summaries.

Synthesis gives 26,782 LUT4, 1,869 carry cells, 28,848 flip-flops, 876
distributed RAM cells and 137 block RAMs, 34,024 LUT equivalents against
32,938 for release 1.0's RTL (runs/2026-12-21-shaper-baseline), 3.3 % more
for the shaper and the link changes together.

Simulation
----------

``make cases`` passed all 42 top-level cases, and the trace check passed
its 10 link traces.

.. list-table::
   :header-rows: 1

   * - Case
     - Figures
   * - design_point
     - 40.21 M events/s, free-flow latency of 1,752 events at most
       1,092.3 ns, deliveries digest 0x5A0172CB
   * - design_point_unshaped
     - the same figures and digest as design_point, with every profile
       index written as 0
   * - design_point_shaped
     - 39.53 M events/s, every queue shaped above its share, free-flow
       maximum 1,149.0 ns
   * - latency_worst
     - host 0 core 3 at most 951.2 ns on the busy link with choices ahead
   * - latency_ack_limit
     - host 0 core 3 at most 937.3 ns with every host at the interface's
       acknowledge limits
   * - busy_cores_latency
     - host 0 core 3 at most 830.3 ns
   * - shaped_rates
     - 39.18 M events/s delivered, every shaped queue within 1 % of its
       rate
   * - shaper_backlog
     - 39.44 M events/s over 50 ms with queue 7 held at its shaped rate
   * - spill_overload
     - 32.96 M events/s with the spill working
   * - orphan_20ms
     - 17.86 M events/s over a 20 ms drop of link 0

In the stopped attempt design_point_unshaped failed with the digest
0x5A0172CB against 0x8937BDE7, which it had taken from release 1.0's RTL.
design_point printed 0x5A0172CB in the same run. The frame codes and the
acknowledge timing changed after release 1.0, and release 1.0's RTL cannot
run with this testbench, so the case now expects design_point's digest on
the same commit.

``make coverage`` counted 97.7 % of the RTL lines, against the 90 %
required; crc8.v, secded_decode.v and secded_encode.v hold only functions
evaluated at elaboration and count as missed. ``make fourstate`` found
every output known for 50 us after the reset sequence ended at 24.493 us.
``make gate-smoke`` built the netlist model and passed the smoke case on
it with the same figures as the register-transfer smoke run of ``make
cases``: 16.62 M events/s over its measurement window and a free-flow
maximum of 1,031.7 ns. The whole run took 4,033 s, and its summary
reported one failed stage, pnr.

Flash images
------------

``flow/flash.sh`` built the images from the routed seed 1 and
``scripts/check_flash.py`` read them back: device identifier 0x41113043,
every CRC passing, USERCODE 0x01010100 and 0x02010100, the identifier RAM
holding 0x4D530101 (primary) and 0x4D530102 (fallback) with version
0x00010100 and commit 0x20DA7C7E, and the jump to 0x800000. Each image is
1,278,684 bytes. The images are of an image that did not close on three
seeds, and are not a release.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - mudgee_top.bit, seed 1
     - 2ee06791c4650a0cc3f63ed1025e4326fec27dfdd09e0ad3f2e6c8c2cd81220f
   * - primary.bit
     - be1ba876b2d0f287b613a959d29d27c97b1d6569b57ef4688c581e71ac406373
   * - fallback.bit
     - 19b0ca62aca76bdb83e9342dad3eac81327786eec3f06f532d1031c64c9c437e
   * - flash.bin
     - df54464a192fab3dcabd56092b62860f372450aa2a525a567edc8a79d0d5981f

What was not run
----------------

The long reference-model run, the Murphi models and the shaper's long unit
run are not part of ``make release`` and ran separately (their records are
in runs/). Nothing ran on hardware.
