Floorplan
=========

The device is an LFE5U-85F-8BG756, whose logic spans 126 tile columns and
95 tile rows. Its 208 block RAMs lie in four rows of 52, at tile rows 22, 46,
70 and 82, each running the whole width of the die. The pins fix three
things: the two left links use the left banks and the two right links the
right banks, the SRAM uses the bottom bank and the lower right bank, and
management uses the top banks. The floorplan keeps the link units at their
edges, puts the scheduler core between them, and assigns every block RAM to
a stretch of one or two rows. ``flow/floorplan.py`` applies it as nextpnr
placement regions before placement (``nextpnr-ecp5 --pre-place``), and stops
with an error when a block RAM belongs to no stretch or a stretch has too
few sites.

.. image:: ../runs/2026-12-21-core-floorplan/placement_seed1.png

The picture shows the placement of seed 1 in the last round of run
2026-12-21-core-floorplan, drawn by ``scripts/placement_png.py --colour
unit`` from the routed netlist. Block RAMs are the wide boxes, and each
logic cell is a dot coloured by its unit.

Block RAMs
----------

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 10 42

   * - RAMs
     - Tile row
     - Tile columns
     - RAMs, sites
     - Reason
   * - retry buffers of links 0 and 1, 2 and 3
     - 22
     - 4 to 10, 114 to 120
     - 2 of 4 each side
     - read on the link clock next to the transmit pins in the upper banks
   * - link memory and ready lists
     - 22
     - 42 to 89
     - 21 of 21
     - single-cycle free-list pops and list updates with the flow engine
   * - register copy
     - 22
     - 33 to 40
     - 1 of 4
     - beside the management unit at the top left
   * - ingress buffers of links 0 and 1, 2 and 3
     - 46
     - 4 to 28, 96 to 120
     - 8 of 12 each side
     - written on the link clock in the side regions
   * - flow table, bank 0 and bank 1
     - 46
     - 40 to 64, 69 to 93
     - 12 of 12 each
     - read, modified and written back every cycle, in the middle of the die
   * - event store, banks 0 and 1
     - 70 and 82
     - 4 to 64
     - 34 of 56
     - registered at both ends, between the enqueue unit and the reader
   * - event store, banks 2 and 3
     - 70 and 82
     - 69 to 120
     - 34 of 48
     - as banks 0 and 1
   * - parked bits of the spill unit
     - 82
     - 42 to 82
     - 1 of 18
     - next to the spill unit at the bottom

Every block RAM of the core that is read, modified and written back in one
cycle, or whose read feeds an address in the next cycle, takes the middle of
rows 22 and 46. These are the flow table (24 RAMs), the link memory (14) and
the ready lists (7). Left to the placer, their RAMs were spread along whole
rows. The free list's read enable reached one of its seven RAMs 84 columns
away, 4.3 ns of routing in a 10.2 ns path (run 2026-12-20-full-spill,
seed 1).

The event store answers the first demand. Its 68 RAMs do not fit in one row,
so it spans the die whatever is done. Its write port is registered, its
read port has the RAM output register and a transit register before the
bank multiplexer, so every wire between the store and the rest of the core
runs from a register to a register and the distance costs no logic. The
store therefore takes the two lower rows, banks 0 and 1 in the left half and
banks 2 and 3 in the right half, above the spill unit and the enqueue unit,
which writes it. Rows 22 and 46 are left to the RAMs of the single-cycle
loops.

A first plan put the store at the two ends of rows 22 and 82, where it
would be furthest from everything else, together with regions for the
assemblers and the register read-back. It raised the placed wirelength by
about 17 %, and on two seeds about 90,000 wires were still overused after
29 minutes of routing (run 2026-12-21-core-floorplan, round 1). The store
moved and both logic regions were dropped in one step, so how much of the
cost each one carried is not known.

Logic regions
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Region
     - Tile columns, rows
     - Cells
   * - links_left, links_right
     - 1 to 30, 96 to 125; 1 to 68
     - every link-clock and receive-clock register of the link units, with
       the cells packed with it
   * - core_middle
     - 58 to 70; 42 to 54
     - the drivers of core_reset and core_power_on_reset
   * - enqueue_spill
     - 40 to 108; 50 to 92
     - the enqueue unit and the spill unit
   * - sram_reset
     - 84 to 110; 70 to 90
     - the registers of the SRAM domain's reset synchronizer, beside the
       SRAM controller
   * - lists
     - 40 to 84; 74 to 92
     - the queue lists with the rate shaper
   * - inflight
     - 58 to 92; 6 to 46
     - the in-flight lists and the four completion slices

The link regions answer the second demand. The link-clock logic of each unit
sits on the edge of its banks, and its clk_core side (the read side of the
ingress buffer and completion FIFO, the write side of the frame FIFO) is
left free, so it settles next to the core's register slices that read it.
A loop that once ran from a completion FIFO's read state at the left edge
through the in-flight arbitration and back took 5.6 ns of routing (run
2026-12-20-full-spill, seed 3). The completion slices now cut it, as the
ingress slices already cut the ingress path.

The two core resets each reach about 3,000 registers, many of them through
logic. Placed near the reset synchronizers at the top left, their drivers
took up to 5.4 and 6.5 ns of routing to the far corner (run
2026-12-20-full-spill, seed 1), and the reset began the worst path of
seed 2. From the middle of the die their longest routes are 4.9 to 5.3 ns,
and no worst path of round 3 starts at a reset.

The third demand, the SRAM at the bottom, is met by the enqueue and spill
region. The spill unit stands between the ingress slices and the enqueue
unit and exchanges commands and data with the SRAM controller, whose I/O
registers sit in banks 3 and 4 at the bottom right. The crossing to
clk_sram is through FIFOs, so the spill unit needs only to be near the
enqueue unit, and both sit at the bottom of the core, next to the store
rows that the enqueue unit writes. The orphan vector of the sessions unit
decides the spill unit's passes in one cycle, while the link units take it
through synchronizers. Left free, its cells sat at the bottom left near the
register configuration and limited three seeds of round 3 with hops of 3.9
to 4.6 ns. Round 4 put them in the enqueue and spill region. The script
committed here is that of round 3, because the release run was placed
before round 4 ended; round 4 is recorded in run 2026-12-21-core-floorplan.

The rate shaper grew the queue lists from 2,019 to 3,402 cells, and the
placer then moved them from the bottom of the core into the middle of the
enqueue and spill region, which pushed the enqueue unit and the ingress
slices apart. The in-flight lists went to the top of the die while the
completion slices stayed beside the link units, so the completion take
crossed 40 columns in one cycle. clk_core fell to 73.47 to 89.06 MHz (run
2026-12-21-shaper-closure). The lists region keeps the queue lists at the
bottom left of the core, where they sat before, and the inflight region
holds the in-flight lists with the completion slices. The slices take
registered inputs, so the long wire is left to the completion FIFOs. With
the lists region at columns 42 to 80 and rows 78 to 92, the placer's
legalization of seed 1 did not end in 40 minutes on the netlist of
3ba7352, while seeds 3 and 4 met every clock; the region was widened to
columns 40 to 84 and rows 74 to 92, with which seed 1 placed in the normal
time (run 2026-12-21-release-1.1).

The burst assemblers, the flow engine logic, the store
reader, the sessions unit and the core registers are left to the placer.
Synthesis merges the four assemblers' copies of the queue priorities and
their comparisons into one, which feeds all four, so the assemblers cannot
be pulled apart by link. A plan that kept assemblers 0 and 1 in the left
half of the core and 2 and 3 in the right half, and the register read-back
in a region below the management unit, was part of round 1. The read-back
region also pulled the register counters, and with them registers of the
spill unit, to the top of the die, 4.2 to 4.4 ns from the enqueue and spill
logic. The read-back now starts from registers instead: the selects of the
status words and counters, the written flag and the reset value of each
configuration word are decoded when the address is taken. The register
copy RAM sits on row 22 beside the management unit.

Pipeline stages
---------------

These stages were added with the floorplan. None lies on the path of the
latency budget, which runs from an event's arrival to its burst header.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Stage
     - clk_core cycles
     - Path and effect
   * - completion register slice, one per link
     - 1
     - completion FIFO output to the in-flight arbitration. A completion
       reaches the in-flight lists 11.1 ns later, so a flow is released one
       cycle later.
   * - returned-events count register
     - 1
     - flow engine grant of a return operation to the RETURNED counter. The
       counter takes the count one cycle later.
   * - register read selects
     - 0
     - the selects of the status words and counters, and the written flag
       and reset value of a configuration word, are registered with the
       address, so an access still takes three cycles.

The completion slices keep their contents across a core reset, like the
completion FIFOs. The drop recovery waits until a link's completion FIFO
shows empty, and a completion that becomes visible in the same cycle now
sits one cycle longer before the in-flight lists see it. Such a completion
arrived after the session ended, so the specification's rule for a
completion sent just before a drop applies, and either outcome is allowed.

Results
-------

With this floorplan every clock met its target on seeds 1 to 4, with no
hold violation reported, and clk_core reached 93.97, 92.99, 100.68 and
99.71 MHz (run 2026-12-21-core-floorplan, round 4, on the design without
the link counters). The release design adds the link counters, a copy of
the core reset beside each core unit, stretches for the image ROM and the
link counter RAM, and the SRAM reset synchronizer beside the SRAM
controller, which a routed seed of the release needed after its clk_sram
missed on a 5.8 ns route from the top left. Its release run met every
clock on seeds 1 to 4 with clk_core at 101.61, 98.83, 99.44 and 90.38 MHz
(run 2026-12-21-release-1.0). Before it, with only
the link units floorplanned, the lowest of four seeds was 90.08 MHz (run
2026-12-20-full-spill). The aim of 94.5 MHz, 5 % over the target, for the
rate shaper that will grow the enqueue unit, is met on seeds 1 to 3 of the
release run and missed on seed 4 by 4.4 %.

With the rate shaper and the lists and inflight regions, the release 1.1
run met every clock on seed 1 only, with clk_core at 90.29, 89.99, 82.84
and 87.54 MHz on seeds 1 to 4 (run 2026-12-21-release-1.1). Its worst
paths run between regions: an assembler's pop request at the top of the
core to the queue lists at the bottom and back, the in-flight lists'
completion down into the flow table, and a flow-table operation address,
each with 9.1 to 10.4 ns of routing. The lists and inflight regions put
those ends apart, and the next plan must keep the assemblers, the queue
lists, the in-flight lists and the flow table logic together, or give
those handshakes a register stage.

On the same core RTL and floorplan with the link mends, the layout run at
b5ef64f gave clk_core 96.04, 94.98, 93.84 and 91.28 MHz on seeds 1 to 4
(run 2026-12-21-link-defects-layout), so the pull between regions costs
more on some placements than on others. Its worst clk_core paths are the
discarded-event count on seed 1 and, on seeds 2 to 4, the spill unit's
link state into the enable of an ingress register slice, with 7.3 to
8.9 ns of routing.

In release 1.0, the worst clk_core paths that remained were logic and routing inside the
handshake between the spill unit, the ingress slices and the enqueue unit,
which runs from the spill unit's parking state or a slice's valid through
the enqueue choice and the refill pop back into the spill unit's count of
held events or a slice's clock enable in one cycle: about eight LUTs and a
carry chain, 7.3 to 8.7 ns of routing in 10.0 to 10.8 ns. A register stage
in that handshake is the next step, and it would cost latency on the
ingress path, which the latency budget allows.
