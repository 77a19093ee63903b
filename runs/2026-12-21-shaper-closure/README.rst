Closure with the rate shaper, 2026-12-21
========================================

These runs placed and routed the whole design with the rate shaper for the
first time, at commit a17174b (the shaper of 8dc7c96 merged, with the type
codes of the links), on seeds 1 to 4 side by side with ``make pnr-seeds``,
and then again from the same netlist with a changed floorplan. Neither
netlist holds the transmitter changes that came later, so the link clocks
here are not those of the release.

Release 1.0 met 90.38 to 101.61 MHz on clk_core. With the shaper, clk_core
failed on every seed that routed in time.

.. list-table:: clk_core and the link clocks, MHz
   :header-rows: 1

   * - Run
     - Seed
     - clk_core
     - clk_link_left
     - clk_link_right
     - clk_sram
   * - release 1.0 floorplan
     - 1
     - 73.47
     - 149.45
     - 166.83
     - 160.31
   * - release 1.0 floorplan
     - 2
     - 89.06
     - 155.09
     - 178.51
     - 156.64
   * - release 1.0 floorplan
     - 3
     - 86.09
     - 176.58
     - 162.89
     - 173.94
   * - release 1.0 floorplan
     - 4
     - 83.17
     - 156.67
     - 170.50
     - 153.44
   * - queue lists and in-flight regions
     - 1
     - 92.55
     - 156.05
     - 169.12
     - 180.73
   * - queue lists and in-flight regions
     - 3
     - 92.06
     - 160.90
     - 142.43
     - 170.44
   * - queue lists and in-flight regions
     - 4
     - 88.72
     - 171.44
     - 163.24
     - 155.06

No seed reported a hold violation. Seed 2 of the second run was still
routing when the netlist was replaced and its result is not recorded.

Cause
-----

The queue lists grew from 2,019 to 3,402 cells and the placer moved them
from the bottom of the core (tile rows 78 to 87 in release 1.0) into the
middle of the enqueue and spill region (rows 56 to 77). That pushed the
enqueue unit and the ingress slices apart, and the in-flight lists moved to
the top of the die while the completion slices stayed beside the link
units. Two single-cycle handshakes then carried most of their delay in
routing:

::

    seed 1, 13.61 ns: in-flight completion take to a completion slice
      Net core.inflight.s3_free_sent_LUT4_D_Z[2] (65,13) -> (64,49)  2.05 ns
      Net core.inflight.completion_pointer_TRELLIS_FF_Q_CE_LUT4_D_Z[3] (68,43) -> (28,66)  3.14 ns
      2.19 ns logic, 11.42 ns routing
    seed 4, 12.02 ns: spill check to an ingress slice, the enqueue choice and back
      Net core.spill.check_pick_LUT4_D_2_Z[1] (50,73) -> (99,73)  2.13 ns
      Net core.spill.link_state_TRELLIS_FF_Q_3_LSR_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z (63,69) -> (22,71)  2.27 ns
      2.02 ns logic, 10.01 ns routing

Fix
---

The floorplan gained two regions (floorplan document): the queue lists at
the bottom left of the core, where they sat before the shaper, and the
in-flight lists with the completion slices in the upper middle, so that the
completion take stays inside one region and the long wire is left to the
completion FIFOs, whose outputs are registers. Seeds 1 and 3 then met
clk_core and seed 4 missed it by 1.4 %, on the spill and enqueue handshake:

::

    seed 4, 11.27 ns
      Net core.spill.check_pick_LUT4_D_2_Z[1] (57,77) -> (98,78)  2.11 ns
      Net core.enqueue.choice[4] (99,76) -> (41,76)  2.71 ns

The enqueue unit and the spill unit are placed across the whole width of
their region, between the ingress slices of both sides. The 5 % aim of
94.5 MHz is missed on every seed of these runs.

What was not checked
--------------------

The crossing check ran with each routed seed and passed on those that
finished; the figures above are from ``flow/pnr.sh``'s summaries. No
placement picture was kept of these runs; the release run's picture shows
the committed floorplan.
