First full place and route, 2026-12-20
======================================

This run placed and routed the whole design for the first time, from the
netlist of commit b3d28eb (the integration commit) synthesized with
``flow/synth.tcl``, on LFE5U-85F-8BG756 with ``constraints/mudgee.lpf`` and
seed 1. Two placers ran side by side on the same netlist: the static placer
and the heap placer. Tools were Yosys 0.69 and nextpnr-ecp5 0.11.1. The spill
unit was not part of the design.

Cause and fix
-------------

The static placer finished placing in a few minutes, but its placement did
not route: after 284,000 router iterations and 75 minutes about 12,000 arcs
were still overused, and the run was stopped. The heap placer's placement
routed in full in about 20 minutes. The full flow now uses the heap placer.

The heap run met clk_core, every receive clock, clk_mgmt and clk_sram, and
missed both link fabric clocks. Both critical paths started at a link power-on
reset register in the reset block near the middle of the die. The reset was
ORed with the domain reset in each link unit and fanned out to every register
of the two links of a side, which put 6 to 7 ns of routing on the path. Each
link unit now registers its two resets locally (kept apart from each other so
that synthesis does not merge them), so the fan-out starts inside the unit.

The clk_core path ran from the in-flight lists' completion pipeline through
the flow engine's arbitration to the flow table's address pins, 8.8 ns of
its 10.8 ns in routing. The completion port now passes through a register
slice, so its valid reaches the arbitration from a register.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - Achieved MHz
   * - clk_core
     - 90.00
     - 92.58
   * - clk_link_left
     - 150.00
     - 109.33 (missed)
   * - clk_link_right
     - 150.00
     - 123.44 (missed)
   * - clk_rx 0 to 3
     - 150.00
     - 170.04 to 182.88
   * - clk_mgmt
     - 50.00
     - 162.84

Report excerpts
---------------

``clocks_heap_seed1.txt`` holds the clock summary written by
``scripts/pnr_summary.py`` and ``utilization.txt`` the utilisation lines of
the nextpnr log. The design took 30,948 of 83,640 logic cells, 22,518
flip-flops, 738 distributed RAM cells and 134 of 208 block RAMs.

The worst clk_link_left path, abridged from the log::

   clk-to-q  0.40  0.40 Source link[0].power_on_reset_link_TRELLIS_FF_Q.Q
   routing   3.12  3.51 Net link_left_power_on_reset (75,63) -> (28,44)
   logic     0.18  3.69 Source link[0].unit.link_restart_LUT4_Z.F
   routing   3.24  6.93 Net link[0].unit.entries_reset_LUT4_Z_C[1] (28,44) -> (4,2)
   ...
   1.29 ns logic, 7.85 ns routing

What was not checked
--------------------

No placement picture was kept, because this run did not write the routed
netlist that the picture script reads; later runs do. nextpnr reports hold
only when it finds a violation and models no clock skew, so the zero hold
violations say little. The cross-domain delays were printed but not compared
with a bound.
