Design point, 1 ms, 2026-12-20
==============================

This run drove the whole design at its pins with the design point case,
``tests/cases/design_point.case``: 10 M events/s offered by each of the four
hosts for 1 ms, 96 % of them on eight hot flows a host and 4 % on 400 cold
flows, each core holding a burst for 1.5 to 2.5 us. The forwarded clocks
drifted against the oscillator by up to 300 ppm. It ran in Verilator 5.046
under the top-level testbench, from commit 2df9a29, and took 16 s of wall
time for 1,077 us of simulated time. You repeat it with
``make design-point``.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Requirement
   * - delivered rate, 80 to 1,070 us
     - 40.37 M events/s
     - 40 M events/s offered
   * - events accepted, delivered, completed
     - 40,411 each
     -
   * - average burst
     - 3.73 events in 10,841 bursts
     - about 4
   * - free-flow latency, pin to pin
     - 1,655 events, mean 749 ns, maximum 1,186 ns
     - 1.5 us
   * - scoreboard violations (exclusivity, order, loss, duplication)
     - 0
     - 0

The latency runs from the first bit of the event at the input pins to the
first bit of its burst header at the output pins, as the latency budget of
the specification defines it. ``latency_histogram.txt`` holds the
distribution in 25 ns bins and ``summary.txt`` the per-host figures.

Cause and fix
-------------

The same case at commit 6475123 delivered 40.07 M events/s but 17 of 1,683
free-flow events took longer than 1.5 us, the longest 2,162 ns. Traces showed
the slow events waiting 1.2 to 1.5 us in a ready list. Every pop result, an
empty one too, flushed the assembler's choice lane, and the four assemblers
walked the queues in step, so about 60 % of pops came back empty and each
cost as much as a served one. Commit edb3d28 made an empty pop cheap and
gave each assembler its own queue order.

.. list-table::
   :header-rows: 1

   * - Commit
     - Rate
     - Latency maximum
     - Events over 1.5 us
   * - 6475123
     - 40.07 M events/s
     - 2,162 ns
     - 17
   * - 2df9a29
     - 40.37 M events/s
     - 1,186 ns
     - 0

What was not covered
--------------------

The spill was not part of the design, and no link dropped, no frame error
was injected and no register was written in this run. The primitive models
of the testbench have no clock insertion delay or jitter. The run is the
register-transfer design, not the routed netlist.
