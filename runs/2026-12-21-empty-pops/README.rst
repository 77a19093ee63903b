Empty pops ahead of a free-flow event, 2026-12-21
=================================================

The latency budget's rows from the append to the pop counted no pop that
finds its queue empty. This run traced how such pops arise, what each costs
and how many come ahead of an event, and found no change within the pop
handshake's limits that bounds their number. The budget now states a
condition that excludes them and gives the cost of each outside it. No RTL
changed.

Everything ran under Verilator 5.046 on the register-transfer design at
a17174b with the testbench of 7ca4c8f, whose event trace also writes every
pop request with its queue and the queue of every empty pop, and whose
slowest-event report indexes its events (its 40 slowest events of a 500 us
design point on seed 81 were line for line those of the a17174b testbench).
The design point ran for 3 ms on seeds 81 to 84 with ``+trace_events`` and a
copy of its case with ``report slowest 10000``, which lists every free-flow
event. ``empty_pops.py`` in this folder splits the trace.

How an empty pop arises
-----------------------

Take a pop of assembler Y granted in cycle G that takes the last flow of
queue q. The queue lists read q's flags in G + 1, decide in G + 2 and clear
queue_eligible[q] at the end of G + 2, so the bit is 0 from G + 3. They
hold off every other pop of q in G + 1 and G + 2. Assembler X's choice lane
checks the vector in S0 and S2, and a result appears at the end of S4, three
cycles after its S2 check. A result register is dropped in the cycle after
the vector shows its queue not eligible. X can therefore pick q up to
G + 5, and a request of X that was already waiting is granted from G + 3.
Either pop is answered empty three cycles after its grant, and empty_hold
then hides q from X's picks for five cycles. In the traces, X's request came
in the same cycle as Y's for a third of the empty pops (about 18,000 a
seed) and one to six cycles later for nearly all others:

::

  seed 81: empty pop's request less the request of the other assembler's served pop that emptied the queue,
    cycles: -3: 3, -2: 22, -1: 21, 0: 18000, 1: 5156, 2: 6424, 3: 12580, 4: 3986, 5: 3526, 6: 5212, 7: 72, ...

A request in the same cycle is a race for a queue that a new flow made
eligible, whose bit every assembler saw rise at once.

What an empty pop costs
-----------------------

From X's pick of q to its answer the pop waits as a served pop does, up to
13 cycles when the three other assemblers pop q just ahead of it (the
queue is held off for two cycles after each grant). q's bit fell at least
three cycles before the answer, so a lane pass that no longer sees q has
begun and its result follows within five cycles of the answer. An empty pop
therefore adds at most 18 core cycles (200 ns). A lane pass that sees a
queue in S0 and not in S2 has no result, and the core waits for its next
pass, at most 4 cycles. Measured from the request of an empty pop ahead of
an event to the assembler's next request, the mean was 8.2 cycles and the
maximum 16 to 18. Every gap above 14 cycles began before the event's
append, so it overlapped the append and choice-lane rows.

Why no change bounds their number
---------------------------------

The grant is formed in the queue lists in the request's cycle, and the
handshake may gain no logic, so any registered word of it reaches an
assembler one cycle later at the earliest. Two assemblers that choose a
queue in the same cycle, the common case above, then both pop it. An empty
pop holds the assembler for at least five cycles, while the other three
assemblers can be served three pops in ten cycles, so a run of lost races
is limited by the traffic and not by the design. The changes considered do
not alter this:

* Clearing the bit from the decode stage (G + 2) shortens the window by one
  cycle and leaves the races of the same cycle.
* A broadcast of the emptied queue that makes waiting requests withdraw
  must race the grant of G + 3 unless the queue lists hold the queue off
  for a third cycle, which is logic in the handshake.
* An empty answer at the grant makes each loss cheaper, not rarer.
* Moving the round-robin position past an empty queue bounds the losses at
  the event's level by the queues between the position and the event's
  queue, up to 62, and leaves the higher levels unbounded.

A bound of a few would need the queue lists to hand queues to the
assemblers instead of four choices on one shared vector, which changes the
choice rules and the handshake, and was not attempted.

The budget therefore gains the condition No race lost, and its list of
waits outside the conditions gains the 18 cycles of an empty pop, the
4 cycles of a pass with no result and the figures below.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Design point, 3 ms
     - seed 81
     - seed 82
     - seed 83
     - seed 84
   * - pops, empty
     - 87,409, 63.0 %
     - 87,281, 62.8 %
     - 87,970, 63.1 %
     - 88,164, 63.1 %
   * - longest run of empty pops before a served pop
     - 20
     - 22
     - 21
     - 21
   * - free-flow events, with an empty pop of their assembler between append and pop
     - 5,110, 3,334
     - 5,285, 3,453
     - 5,195, 3,465
     - 5,208, 3,502
   * - most empty pops between the append and the pop of one event
     - 6
     - 7
     - 5
     - 5
   * - events meeting the trace's visible conditions and no empty pop:
       count, append to pop max, latency max (ns)
     - 701, 200.0, 732.2
     - 723, 178.0, 755.9
     - 645, 166.0, 735.3
     - 660, 289.0, 839.7
   * - events meeting the visible conditions with empty pops:
       count, append to pop max (ns)
     - 2,479, 411.0
     - 2,507, 378.0
     - 2,560, 477.0
     - 2,581, 400.0

The visible conditions are those of the latency trace run: no served pop of
the link between the append and the pop, no previous burst of the core in
preparation after the append and no frame of the core taken ahead of the
header. The mean append-to-pop wait on seed 81 was 161.4, 183.9, 197.1,
274.8 and 294.5 ns with 0 to 4 empty pops between append and pop. Every run
passed its ten checks with the free-flow figures of release 1.0 (seed 81:
5,110 events, mean 710.3 ns, max 1,269.3 ns, 96.5 s of wall time).

The pop row
-----------

The same traces show served pops answered up to 12 cycles after their
request, 14 to 18 a seed, which is 13 cycles from the pick. The pop row
allows 9 cycles, three other ports ahead and one pop of the same queue in
progress. When the three other assemblers pop the event's queue just ahead
of it, each holds the queue for three cycles, 44.4 ns more than the row.
Flows of the queue ahead of the event's are allowed by the conditions, so
the row and both totals are short by that much, which puts the busy-link
bound at 1,523.3 ns, above the 1.5 us of the requirements. The row was not
changed here.

What was not checked
--------------------

No RTL changed, so the out-of-context runs of the burst assembler and the
queue lists were not made and the figures hold before and after. The
number of lost races is measured, not bounded. The lane passes with no
result are derived and not seen in the trace, which writes no lane state.
The runs are of the register-transfer design on seeds 81 to 84 only.
