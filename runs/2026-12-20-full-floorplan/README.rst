Full place and route with the link floorplan, 2026-12-20
========================================================

This run placed and routed the whole design from the netlist of commit
8928bf3, synthesized by ``make synth``, with the placement script
``flow/floorplan.py`` of commit 80d6467, on LFE5U-85F-8BG756 with
``constraints/mudgee.lpf``, heap placer, no allow-fail option. Seed 1 is the
committed seed. Seeds 2, 3 and 4 ran side by side afterwards on the same
netlist. Tools were Yosys 0.69 and nextpnr-ecp5 0.11.1. You repeat it with
``make pnr SEED=1`` or ``make pnr-seeds``. The spill unit is not part of the
design.

Result
------

On seed 1 every clock met its target, nextpnr reported no hold violation,
and ecppack packed the bitstream. Routing took 937 s.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - Seed 1 MHz
   * - clk_core
     - 90.00
     - 90.22
   * - clk_link_left
     - 150.00
     - 184.71
   * - clk_link_right
     - 150.00
     - 167.39
   * - clk_rx 0, 1, 2, 3
     - 150.00
     - 176.12, 202.72, 179.69, 178.60
   * - clk_mgmt
     - 50.00
     - 162.26
   * - clk_sram (command logic only while the spill is not built)
     - 133.33
     - 1,282

Seeds 2, 3 and 4 met every clock too, with no hold violation, and each
packed its bitstream. ``clocks_seed2.txt`` to ``clocks_seed4.txt`` hold their
summaries.

.. list-table::
   :header-rows: 1

   * - Clock, MHz
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - clk_core (90)
     - 90.22
     - 96.49
     - 98.51
     - 94.05
   * - clk_link_left (150)
     - 184.71
     - 168.46
     - 164.26
     - 156.25
   * - clk_link_right (150)
     - 167.39
     - 162.95
     - 163.19
     - 158.63
   * - clk_rx lowest of four (150)
     - 176.12
     - 172.15
     - 158.58
     - 168.41
   * - clk_mgmt (50)
     - 162.26
     - 172.29
     - 179.92
     - 172.44
   * - routing time
     - 937 s
     - 1,056 s
     - 1,046 s
     - 865 s

``clocks_seed1.txt`` holds the clock summary of ``scripts/pnr_summary.py``,
``utilization_seed1.txt`` the cell counts, ``crossings_seed1.txt`` the
largest routed delay of every clock-domain crossing, and
``placement_seed1.png`` the placement, with the link units' registers
visible on the left and right edges.

Cause and fix
-------------

Run 2026-12-20-full-first and a third run at commit 2df9a29 missed the link
clocks. In the third run clk_core met 92.7 MHz but clk_link_left reached
137.0 MHz and clk_link_right 132.4 MHz. Synthesis had merged the local reset
registers of the two links of a side into one, which the placer put near the
middle of the die, 4.6 ns of routing from link 0, and a right transmitter's
slot logic was spread over twenty rows. Commit 8928bf3 gives each link's
reset copies their own initial value, so they are not merged, and the
placement script keeps the registers of each link unit that run on a link or
receive clock in a region on the edge of its banks. A first version of the
script that constrained whole link units moved their clk_core logic to the
edges too, and the placer's estimate for clk_core fell to 44 MHz, so only the
link-clock registers are constrained.

.. list-table::
   :header-rows: 1

   * - Run, seed 1
     - clk_core
     - clk_link_left
     - clk_link_right
   * - 2df9a29, no floorplan
     - 92.69
     - 137.02
     - 132.43
   * - 8928bf3, no floorplan
     - 89.42
     - 128.47
     - 159.03
   * - 8928bf3 with the floorplan of 80d6467
     - 90.22
     - 184.71
     - 167.39

The worst clk_core path now runs inside the choice lane of the assembler of
link 2, from its lane pointer through the round robin and back, 1.48 ns of
logic and 9.61 ns of routing: the lane's cells are spread over 30 rows of the
middle of the die. This leaves clk_core 0.2 % above its target, which is the
first thing to improve, for example with a region per assembler.

What was not checked
--------------------

nextpnr does not time the edge clocks, the transmit serializers' slow clock
against its edge clock, or the I/O interfaces. It reports hold only when it
finds a violation and models no clock skew. The crossing delays are listed
but compared with no bound, because the crossing table of the specification
gives none yet. The bitstream was packed but not loaded into a device.
