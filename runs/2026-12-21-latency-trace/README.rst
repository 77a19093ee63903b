Latency regressions traced, 2026-12-21
======================================

Two figures moved after the transmitter began to choose its next frame in
the last two cycles of the frame in progress (f697e75). The design-point
maximum rose from 1,128.7 to 1,445.5 ns on testbench seed 81 and from
1,179.6 to 1,393.4 ns on seed 84, and the drain of spill_latency outran its
4 ms limit. These runs traced both with the event trace of the top-level
testbench and found that neither comes from the change, so no RTL was
changed.

Everything ran under Verilator 5.046 on the register-transfer design, on
four models built with ``make -C tb`` in separate build folders: bdffd0a and
f697e75, each from an export of its commit with its own testbench, release
1.0 (2b1bad1), and release 1.0 with only the change reversed (the diff of
f697e75 to ``rtl/link/link_transmitter.v`` applied in reverse, called
"reversed" below). The design point ran for 3 ms on seeds 81 to 84 with
``+trace_events`` and a copy of its case that adds ``report slowest 12``
or ``report slowest 500``. ``trace_stages.py`` in this folder splits each
reported event into the stages of the latency budget and finds the choices,
bursts and frames that it waited for.

Slowest events of the design point
----------------------------------

The two events of the README's known issues, reproduced at f697e75 with
the same figures, next to the slowest events of release 1.0 and of bdffd0a. The
budget column holds the rows of the specification's Latency budget, with
the other three cores of the link busy, that each stage covers. Header out
is the first bit of the burst header at the output pins.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage, ns
     - Budget rows
     - f697e75 seed 81, event 96429
     - f697e75 seed 84, event 61548
     - release 1.0 seed 84, event 18408
     - bdffd0a seed 81, event 36172
   * - first bit to frame check
     - 126.7
     - 123.0
     - 126.0
     - 127.0
     - 123.0
   * - to ingress write
     - 60.0
     - 58.0
     - 56.0
     - 56.0
     - 55.0
   * - to ingress pop in clk_core
     - 55.6
     - 48.0
     - 55.0
     - 46.0
     - 45.0
   * - to ready-list append
     - 311.1
     - 67.0
     - 55.0
     - 55.0
     - 56.0
   * - to ready-list pop
     - 400.0
     - 711.0
     - 723.0
     - 867.0
     - 400.0
   * - to header in the frame FIFO
     - 266.7
     - 100.0
     - 111.0
     - 100.0
     - 111.0
   * - to header out
     - 258.8
     - 338.0
     - 267.0
     - 110.0
     - 338.0
   * - total
     - 1,478.9
     - 1,445.5
     - 1,393.4
     - 1,360.8
     - 1,128.7
   * - other flows chosen first by the assembler
     - none
     - 1
     - 3
     - 4
     - 1
   * - core's previous burst in preparation after the append
     - none
     - 544 ns
     - 611 ns
     - 323 ns
     - 289 ns
   * - frames of the core taken ahead of its header
     - none
     - 1
     - 1
     - 0
     - 1

Each event lost its time between the append and the pop. The core that
took it still had its previous burst in preparation, whose last frames left
the assembler only as the transmitter took the core's earlier frames, one
per round of the four busy cores, and its assembler chose other flows
first. Both are outside the Idle core condition of the budget, which asks
for no burst in preparation and no other choice ahead, and they put those two
events 311 and 323 ns beyond the 400 ns of the three rows
from the append to the pop. An event frame of the same core was also still
in the transmitter ahead of the header, outside the same condition, so the
header waited for a round of the other cores' frames, 79.2 and 8.2 ns beyond
the 258.8 ns of its rows. Every other stage stayed within its row, and both
totals are below the busy-link bound. Release 1.0 shows the same pattern:
its slowest event on seed 84 waited 867 ns for four choices ahead and its
core's previous burst, and its transmitter stages were short.

Events cannot be matched one to one between the models. The testbench
draws its random streams as the run goes, so any change of timing gives
different traffic after the first microseconds (event 96429 of f697e75 is
a different flow on another link at bdffd0a). The change was therefore
judged on the 500 slowest free-flow events of each seed, about a tenth of
them, with the change reversed and in place on the same release RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Mean over the 500 slowest, ns, reversed / release 1.0
     - seed 81
     - seed 82
     - seed 83
     - seed 84
   * - append to pop
     - 272.6 / 261.0
     - 270.0 / 271.5
     - 257.9 / 264.9
     - 263.4 / 271.3
   * - pop to header in the frame FIFO, core with two frames owed
     - 130.2 / 130.7
     - 132.5 / 130.8
     - 130.4 / 132.8
     - 131.8 / 129.3
   * - header in the frame FIFO to header out, no frame of the core ahead
     - 160.6 / 135.1
     - 159.9 / 137.6
     - 163.8 / 135.0
     - 163.8 / 133.7
   * - the same with one frame of the core ahead
     - 288.3 / 274.4
     - 290.3 / 282.3
     - 292.3 / 278.9
     - 284.1 / 281.8

The late choice shortened the transmitter's stage by 22 to 30 ns when no
frame of the core was ahead and by 2 to 14 ns when one was. It left the
frame credit's wait and the wait for a choice as they were, although it
takes each frame a few cycles later. bdffd0a and f697e75 on seed 81 gave
the same picture (158.9 and 137.2 ns, 285.4 and 276.4 ns). Over all
free-flow events:

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Seed
     - Reversed max
     - Reversed 99.9th
     - Reversed mean
     - Release max
     - Release 99.9th
     - Release mean
   * - 81
     - 1,360.3
     - 1,109.0
     - 726.1
     - 1,269.3
     - 1,123.2
     - 710.3
   * - 82
     - 1,428.2
     - 1,139.9
     - 726.1
     - 1,368.2
     - 1,173.9
     - 713.0
   * - 83
     - 1,378.2
     - 1,108.0
     - 722.0
     - 1,260.2
     - 1,103.4
     - 710.1
   * - 84
     - 1,262.0
     - 1,102.9
     - 721.9
     - 1,360.8
     - 1,073.1
     - 711.8

Figures in ns. The mean fell by 10 to 16 ns on every seed, and by 11.5 and
9.7 ns from bdffd0a to f697e75 on seeds 81 and 84. The maximum and the
99.9th percentile moved both ways, as they did between bdffd0a and
f697e75. They are single events whose waits lie outside the budget's
conditions, and the traffic that the change reshuffles decides which
coincidence gives them. The rise on seeds 81 and 84 is such a reshuffle, not
a slower transmitter. Every run passed its ten checks, at 39.85 to 40.20 M
events/s.

Drain of spill_latency
----------------------

The two figures compared in the README's known issues differ in kind. The
5,247 us of the 13f4c3d run and the 5.64 and 5.71 ms of later runs are the
simulated time at which the drain ended, while the case's limit counts from
the end of the traffic at 1,414.9 us. The drain itself went from 3.83 ms to
4.22 and 4.29 ms. On four seeds at each of the four models it is:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Drain, ms
     - seed 131
     - seed 132
     - seed 133
     - seed 134
   * - bdffd0a
     - 3.83
     - 4.37
     - 4.07
     - 3.90
   * - f697e75
     - 4.29
     - 3.96
     - 3.90
     - 4.08
   * - release 1.0, reversed
     - 4.03
     - 4.12
     - 4.11
     - 3.98
   * - release 1.0
     - 4.22
     - 4.07
     - 3.95
     - 4.02

The means are 4.04, 4.06, 4.06 and 4.07 ms, and bdffd0a itself needs
4.37 ms on seed 132, so the 4 ms limit was too tight before the change.
Every run passed its nine checks.

The cores' holds set the drain, and the device's part in it is small. On
seed 131 at release 1.0, 37,568 events were outstanding when the traffic
ended. Until about 4.5 ms the in-flight records limit the rate: 15 cores
serve queues 0 to 7 with four records each (the reset value of
INFLIGHT_LIMIT), 2.14 bursts a microsecond start, each lasting about 27 us,
so nearly all 60 records are in use. Bursts of cold flows carry 1.08 events
on average but hold a record for a whole hold, so the device delivers
10.59 M events/s at 4.95 events a burst. After that only the hot flows are
left, each one burst at a time, eight events per cycle of 1.04 us from the
pop to the last event frame, 24.25 us of hold and completion, and 0.15 us
until the next choice. The drain ends with the hot flow whose holds happen
to sum highest.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Last flow of seed 131
     - Bursts after the traffic
     - Send, us
     - Hold and completion, us
     - Wait for a choice, us
     - Last pop, us
   * - bdffd0a, flow 2062
     - 95
     - 98.3
     - 2,651.3
     - 1,031.6
     - 5,231.3
   * - f697e75, flow 6144
     - 103
     - 104.4
     - 3,054.7
     - 1,066.4
     - 5,681.9

The device sent each burst in 1.02 us at both commits, and over the 48
busiest flows the three parts averaged 1.03, 25.80 and 10.92 us per burst at
bdffd0a and 1.03, 25.84 and 11.09 us at f697e75. The difference lies in the
core model's exponential holds (mean 25 us), whose sum over about 95 bursts
has a standard deviation of about 25 x sqrt(95) = 244 us from flow to flow.
The longer tail is therefore correct for this case, and the transmitter does
not cause it. The comment of the case now gives this cause instead of the
transmitter, and the case keeps its 8 ms drain, 1.8 times the longest
drain seen.

Lines from the reports
----------------------

::

  f697e75, seed 81: event 96429 host 3 core 1: 1445.5 ns, stages 123.0 58.0 48.0 67.0 711.0 100.0 294.3 43.7;
    choices ahead 1, previous burst in preparation 544 ns after the append, frames owed at the pop 2,
    taken before the header: own 1, other cores 3
  f697e75, seed 84: event 61548 host 1 core 1: 1393.4 ns, stages 126.0 56.0 55.0 55.0 723.0 111.0 223.0 44.0;
    choices ahead 3, previous burst in preparation 611 ns after the append, frames owed at the pop 2,
    taken before the header: own 1, other cores 2
  f697e75, spill_latency seed 131: flow 6144: 103 bursts after 1414.9 us, last pop at 5681.9 us,
    send 104.4 us, hold and completion 3054.7 us, wait for a choice 1066.4 us
  bdffd0a, spill_latency seed 132: simulated 5783.6 us in 137.8 s wall, 41.98 us/s
  release 1.0, design_point seed 81: free-flow latency, pin to pin: 5110 events, mean 710.3 ns, max 1269.3 ns

What was not checked
--------------------

The trace shows neither a core's in-flight records nor the queue of an
empty pop, so the Idle core condition was judged only from the choices, the
previous burst and the frames of the core. Of the 4,000 events in the two
sets of 500, 290 showed none of these, and four of them waited 411 to
477 ns from the append to the pop, beyond the 400 ns of the rows. A copy of
the testbench that also writes the queue of every pop (not committed) ran
seed 83 of release 1.0 again with the same traffic. Its event 50398
(972.5 ns in all, 477 ns from the append to the pop) waited while its
assembler popped queues 53, 16, 48, 58 and 3 and found each empty, 55 to
89 ns apart, before it popped the event's queue 19. Event 48188 (411 ns)
waited behind four such empty pops. The Choice rules allow these pops,
because another assembler can empty a queue that this assembler still sees
as eligible, but the budget rows from the append to the pop count the
other pop ports and a pop of the same queue, and no empty pop. They are
common at the design point. In the probe run 55,495 of 87,970 pops
(63.1 %) found their queue empty, up to 21 in a row before a served pop.
Over the 2,000 slowest events of release 1.0, the mean wait from the append
to the pop grew from 214 ns with no empty pop of the event's assembler in
it to 268, 313, 361, 383 and 417 ns with one to five. How many empty pops
can come in a row while an event's queue is eligible, and so how much they
add to the bound, was not derived.

No RTL changed, so lint, the unit testbenches, ``make tb-smoke``,
latency_worst and busy_cores_latency were not rerun. The runs are of the
register-transfer design, not the routed netlist, on seeds 81 to 84 and 131
to 134 only. The stage from the header to its take means different things
before and after the change, because the take moved, so the comparisons use
the header's write into the frame FIFO to its first bit out.
