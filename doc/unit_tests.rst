Unit tests
==========

The unit tests check the scheduler-core units and the SRAM controller one at
a time, each against its port table and the rules of the Specification
(sections Scheduling, Flow-engine pipeline, Drop recovery, Spill, Resets and
Unit interfaces). Every testbench holds a reference model of its unit, drives
the unit with random traffic that keeps the rules its neighbours keep, adds
directed cases, and compares every output that the model can predict. The
testbenches are written in SystemVerilog for Verilator and live in
``tests/unit``. A testbench stops at the first mismatch and prints it, with
the last operations on the flow or slot involved, so you get a short failing
sequence rather than a waveform.

Running the tests
-----------------

Run every test with::

    make -C tests/unit

Each testbench is built with ``verilator --binary`` in
``build/unit/obj/<testbench>`` and then run. The script prints a line as each test is built,
run and judged, then one verdict line per test and a last line of the form
``9 passed, 1 failed``. It exits non-zero when any test fails. A test counts
as failed when its RTL file is missing, when it does not build, when it runs
longer than 300 s, or when its log holds an error or no PASS line. Tests that
use one testbench share its build. From an empty build folder the fourteen
tests took 150 s with JOBS=3 on a shared machine, most of it in the C++
builds, in the run given under Results.

.. list-table:: Make variables
   :header-rows: 1
   :widths: 15 20 65

   * - Variable
     - Default
     - Use
   * - SEED
     - 1
     - seed of the random traffic, the same for every test
   * - JOBS
     - 3
     - tests built and run side by side
   * - BUILD
     - build/unit
     - build and log folder
   * - TESTS
     - all
     - names of the tests to run, for example ``TESTS="flow_engine queue_lists"``

A test's log is ``build/unit/<test>/run.log``. To rerun one testbench with
another seed, call its binary directly, for example
``build/unit/obj/flow_engine_tb/sim +seed=7``.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Test
     - RTL
     - Main checks
   * - flow_engine
     - flow_engine, flow_bank
     - responses, link-memory writes and appends exact to the cycle,
       arbitration rules, R3, table clear
   * - secded
     - secded_encode, secded_decode
     - every single-bit error corrected, every double-bit error flagged
   * - link_memory
     - link_memory
     - no slot lost or handed out twice, walk reads, free count
   * - event_store
     - event_store, secded_encode, secded_decode
     - stored words and their code, errors put on the read path
   * - store_reader
     - store_reader, event_store, secded_encode, secded_decode
     - responses, fixed latency, round robin per read, ECC flags
   * - queue_lists
     - queue_lists
     - FIFO order per queue, pop_empty, eligibility, one-entry cases
   * - queue_shaper
     - queue_lists, queue_shaper
     - the rate shaper against a model of its specification: state memory,
       pops served and refused, eligibility, held bits and hold condition,
       rates, conformance bound, token yields, meeting points, resets, and
       release 1.0 behaviour with every profile index at 0
   * - enqueue_unit
     - enqueue_unit
     - stored event, request fields, slot use, order per source, fairness
   * - burst_assembler
     - burst_assembler
     - choice rules, frames, write-back, walked, frames outstanding, drops
   * - burst_assembler_reset
     - burst_assembler
     - core reset while the link holds frames of the assembler
   * - inflight_lists
     - inflight_lists
     - tags, room, completions, stale completions, drop returns
   * - spill_unit
     - spill_unit
     - order per flow, no loss or duplicate, modes, parking and passes, SRAM
       commands and their resend, counts
   * - sram_controller
     - sram_controller, sram_phy
     - read-back, words of an event, deselect before a read, bus contention,
       read latency calibration, SRAM domain and core resets, rates
   * - sram_controller_bare
     - sram_controller, sram_phy
     - the same with no board delays, so a different read latency
   * - sram_controller_flight, sram_controller_flight_500,
       sram_controller_flight_1500
     - sram_controller, sram_phy
     - the same with 1, 0.5 and 1.5 ns of flight each way
   * - sram_controller_skew_500, sram_controller_skew_1500
     - sram_controller, sram_phy
     - the same at 0.5 ns of flight with the SRAM clock line 100 ps short,
       and at 1.5 ns with it 100 ps long
   * - replay_pipeline_<run>, nine tests
     - flow_engine, flow_bank
     - the counterexample ``tests/cases/murphi_pipeline_<run>.txt`` of the
       flow-engine pipeline model, replayed cycle by cycle

flow_engine
~~~~~~~~~~~

The model is the flow table of the Operations table with the link memory as
the engine writes it. The testbench plays the enqueue unit, four assemblers
and the in-flight lists, on a few flows in both banks so that operations on
one flow follow each other in successive cycles. It keeps the legal orders
only. A flow is dispatched only after its append was seen, a write-back
follows only a response with resp_more set and carries the next pointer of
the k-th event, read from the link memory as written, and a flow is
completed or returned only while bound and after its write-back. Every
operation accepted at one clock edge must show its response, link-memory
write and append exactly three edges later (stage S3), and nothing else may
appear on those outputs. A response is also checked by walking the link
memory from its head through the k events and comparing them with the
events of the flow in arrival order.

The arbitration checks are that each bank takes at most one operation a
cycle, that at most one dispatch is taken a cycle, that enqueue and return
never enter together, that no enqueue, complete or return is taken while
append_space is low, that the completion port never waits four cycles in a
row while it could be granted, that no ready is high in reset or while busy,
and that busy lasts exactly 4,097 cycles after reset. The count of
queue-mismatch pulses must equal the model's count.

The directed cases are these.

* R3 of the design review: a dispatch that takes every pending event (3 and
  8 events) and one that leaves events behind (11 events), each followed by
  an enqueue to the flow in cycle 1, 2, 3, 4, 5 or 6 after the dispatch, then
  served to the end.
* Back-to-back operations in one bank in successive cycles: complete F,
  enqueue F, return G; return F, enqueue F, complete G; enqueue F, complete
  F, enqueue F; enqueue F, return F, enqueue F; write-back F, complete F,
  enqueue F; and complete F, enqueue F, return H across the banks. A complete
  and a return of one flow cannot follow each other without a dispatch
  between them, so the return goes to a second bound flow.
* One flow holding all 8,192 slots, so pending reaches its largest value,
  with a return at that size.
* A reset in mid traffic, with an enqueue held through the table clear.

The run prints how often each pair of operations met on one flow one and two
cycles apart, which shows that both bypasses were exercised.

Murphi trace replays
~~~~~~~~~~~~~~~~~~~~

The flow-engine testbench replays a counterexample of the pipeline model when
it is given ``+replay=FILE``, after the reset and table clear and one warm-up
burst in the flows' bank, in place of its random and directed phases. It
reads the file, stops on any line it cannot parse, and drives each line's
operation so that it enters the engine in the line's cycle. A line that
enters the engine must be taken in exactly that cycle, except that a
dispatch may wait one cycle for its bank's turn. Its later lines then move
by a cycle, and the wait is counted. The warm-up burst is there because
the reset phase ends with a dispatch in the other bank, and without it the
first dispatch of every trace waited that cycle, although no other dispatch
was waiting. The reference model and the checks
above stay on, so every response, link-memory write and append is also
checked to the cycle. How each trace maps onto the design is given in the
models document (section Replays).

The replay's own observer keeps the model's state at the engine's ports and
checks what the model checks:

* a flow is appended only when an operation made it ready, never while it
  is in the ready list and never while a core holds it;
* a dispatch takes a flow from the ready list that no core holds, and its
  response names the oldest pending events of the flow, k = min(pending, 8)
  and whether events are left;
* the walk from the response's head, through the link memory as the engine
  wrote it, reaches the burst's events in order, and a write-back names the
  next pending event;
* a completion consumes the next events of its flow in order, and frees
  their slots, and no slot is enqueued while it holds an event;
* at the end every flow is idle, every event was consumed once and in order,
  and every slot is free.

The plusargs ``+replay_pad=N`` (events of the first dispatched flow enqueued
ahead of the trace) and ``+replay_skips=N`` (the number of lines that the
specification keeps from being driven) are set per test in
``tests/unit/run.sh``. run.sh also writes its verdict lines to
``<build>/results.normal.txt``, which the trace check reads.

secded
~~~~~~

The encoder and decoder are checked as a pair. The testbench first finds the
layout of the 153-bit word in which clean words decode without flags, then
sends 2,146 clean words (zeros, ones, walking ones and random data), every
single-bit error on 102 words, every double-bit error on 4 words and 10,000
random double-bit errors. A single error must come out corrected and
flagged. A double error must be flagged uncorrectable and its data delivered
as read. The decoder latency must not vary.

link_memory
~~~~~~~~~~~

The testbench plays the enqueue unit (allocation and the links it writes),
the in-flight lists (splices of chains of 1 to 8 slots) and the store reader
(walk reads). Allocated slots are linked into 32 chains through the flow
engine's write port, and chains are freed from their head, so the next
pointer of a freed chain's last slot still points at a live slot. A free
list that reads next[tail] therefore hands out a live slot and fails the
test. The free list is kept nearly empty for 150,000 cycles so that pops of
its last slot and splices onto an empty list are frequent. Every slot must
be handed out while free only, all 8,192 slots must come out exactly once
after the counter phase, after the random run and after a reset, walk_next
must hold the pointer two cycles after walk_read, and free_slots must match
the model once the ports have been quiet for six cycles.

event_store and store_reader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event store is filled, then written and read at random. Each word read
must be the data written with its check bits. On its way to the decoder the
testbench flips one or two random bits in most words, and the decoded data
and flags are checked as for the secded test. The store reader test connects
the reader to the real event store and to a model of the link memory's walk
port, drives its four request ports at random, and checks port, tag, data,
next pointer and ECC flags of every response, a fixed latency, at most one
read taken a cycle, and that a waiting port is passed over by at most three
reads.

queue_lists
~~~~~~~~~~~

The testbench plays the flow engine's two append ports, keeping its rule
that an append comes at most three cycles after a cycle in which
append_space was high, and four assemblers' pop ports. A pop that returns a
flow must return the oldest flow of its queue. Two appends to one queue in
one cycle may land in either order. A pop may find a queue empty only while
its oldest flow was appended less than 32 cycles before the pop. A queue
left alone for 32 cycles must show queue_eligible exactly when it holds
flows, and append_space must be high after 32 quiet cycles. The directed
cases are a pop and an append in one cycle on a queue of one flow, two ports
popping a queue of one flow in one cycle and in successive cycles, an append
and a pop in one cycle on an empty queue, and two appends to one queue in
one cycle.

queue_shaper
~~~~~~~~~~~~

The testbench drives the queue lists, with the rate shaper inside, at their
ports and holds a model of the shaper written from the Specification
(sections Rate shaper and Unit interfaces). The model keeps each queue's
count, applied index, held bit, pending debit and eligibility mark, each
profile's accumulator and its two carry banks, the debit FIFO, HELD and
the hold condition. In every cycle it is compared with the state memory
(count, applied index and held bit of every queue), with queue_eligible
wherever the release 1.0 non-empty flag has settled, and with link_orphan,
held_events, above_limit, hold and enq_shaped. Every pop is predicted
served or refused, and a served pop must return the oldest flow of its
queue.

The testbench plays four assemblers, the flow engine and the register
file. An assembler pops only eligible queues that hold a settled flow and
leaves a refused queue alone for five cycles. A dispatch response comes 8
or more cycles after its pop, at most one a cycle and at most one an
assembler in ten cycles. Register writes are presented at the shaper's
ports in chosen cycles.

A copy of the release 1.0 queue lists, kept as
``tests/unit/queue_lists_release_1_0.v``, runs beside the unit on the same
inputs. While every profile index is 0, pop_ready, pop_done, pop_empty,
pop_flow, queue_eligible and append_space must equal it in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Phase
     - What it does
   * - release
     - every index at 0, random pops (some of empty queues), responses,
       held count, orphan and slot-limit changes, and a core reset in mid
       traffic, for 24,000 cycles, compared with release 1.0
   * - rates
     - profiles at 10 M events/s with depths 0, 1, 4 and 8 and bursts of
       4, one at 10 M events/s with depth 31 and bursts of 1 to 8, a
       paused profile held above the slot limit, 1,000 events/s on queue
       63, and 36 load queues shaped at 10 M events/s. Two assemblers prefer
       the test queues and two serve the load at one response in ten
       cycles. Each rate is measured over 40,000 cycles (0.44 ms), longer
       than the 0.25 ms (0.40 ms for depth 31) that the conformance
       bound's constant needs for 1 %
   * - single events
     - 10 M events/s with bursts of one, each pop presented in the cycle of
       the previous debit: 9 M events/s within 1 %
   * - four assemblers
     - one token (a paused profile of depth 1), four pops at once or one a
       cycle, bursts of 1 to 8: one burst served, count 1 - k down to -7
   * - count floor
     - a profile change between a pop of 8 and its debit gives -8, both to
       a shaping profile of depth 0 and to index 0
   * - join
     - a pop served with index 0, a join, a shaped pop, then both
       responses: only the shaped one is debited
   * - debit and sweep
     - a debit response at every offset from -8 to +8 cycles from the
       queue's visit, with 0 to 3 debits of other queues ahead, so the
       debit lands from 7 cycles before to 11 after the visit
   * - pop and debit
     - a second pop granted from 3 cycles before to 2 cycles after the
       debit of the first, with tokens left and with none
   * - register writes
     - an index write from 5 cycles before to 1 after the visit, depth and
       integer rate writes from 4 before to 1 after, a fraction write from
       3 before to 1 after the profile's advance, a SLOT_LIMIT change from
       4 before to 2 after and spill_mode from 3 before to 1 after
   * - random
     - 30,000 cycles of random profiles and indices with writes, SLOT_LIMIT
       and spill_mode changes in mid traffic
   * - resets
     - at power-on, before the rates and in mid traffic: every state word
       0 after the clearing round and every shaped queue joined with its
       depth after the second, with shaper writes in the first cycle after
       the reset

Over the whole run the testbench also checks the conformance bound of the
Specification on every interval that ends at a served pop of a shaped queue
(up to 48 pops back), the count floor of -7 (-8 only after a profile change
between a pop and its debit), that at most three debits wait, and the token
yields that the state memory shows. A yield is read at each visit that
starts with a count of 0 or less, and every run of successive rounds must
sum to m x I_p plus the floor or ceiling of m x F_p / 65,536.

The 1,000 events/s window needs 1.1 s, 99 million cycles, so the short run
checks that rate through its yields and the long run measures it::

    make -C tests/unit shaper-long

It builds the testbench with -O2 in ``build/unit/queue_shaper_long`` and
runs queue 63 at 1,000 events/s and queue 1 at 10 M events/s for
99,220,223 cycles.

enqueue_unit
~~~~~~~~~~~~

The testbench plays the four ingress buffers, the refill path, the free list
and the flow engine's enqueue port, with random back-pressure and a short
slot supply. At most one event may be taken a cycle, never from an empty
source, and a slot only while alloc_valid is high. Each event taken must be
written to the store in a slot taken for it, as E[127:0] = D, E[129:128] =
the link and E[130] = 0, or for a refilled event E[129:0] from the refill
data and E[130] = 1, with E[143:131] zero. Its enqueue request must follow
the store write, name the flow and queue of its descriptor and that slot,
and keep the order of its source. A waiting source may see at most four
events of other sources taken before it, and the event counters must add up
to the events enqueued. A reset in mid traffic must leave the ingress
buffers' events to be taken afterwards.

burst_assembler
~~~~~~~~~~~~~~~

The testbench models the queue lists, the flow engine, the in-flight lists,
the store reader (with responses for the other assemblers in between) and
the frame FIFO with the transmitter's per-core slots and frames-taken
counts. It checks these rules.

* A pop names a queue that was eligible since the previous pop and that a
  live core with room and no burst in preparation serves. The dispatch names
  the popped flow and a core that serves its queue, and when eligibility has
  been stable for 64 cycles the queue is at the highest eligible priority of
  that core's mask.
* bind_valid comes in the cycle of the dispatch response, with the core,
  flow, first slot and count of the burst.
* Store reads follow the walk from the first slot through data_next, and the
  first read for an idle core waits behind at most three reads of other
  cores that were requested after it became ready.
* walked comes after the k-th read returned, with the k-th slot. A
  write-back is issued only when resp_more was set, after walked, with the
  next pointer of the k-th event.
* Each burst's frames are its header (count minus one and the tag of the
  bind) and then its k events in order, the last one only after walked and
  after the write-back was accepted. No core has more than two frames ahead
  of the serializer.
* idle is low while a burst is prepared or owes frames, and rises when
  nothing is left.
* When the link's cores go down, bursts in preparation finish their walks
  and write-backs, no frame of a down core is passed more than eight cycles
  later, and idle rises.

burst_assembler_reset runs the same testbench with a core reset that comes
while the transmitter holds frames of the assembler. The link keeps its
frames-taken counts across the core reset, as the Specification's section
Link init and sessions states, and the testbench counts the frames that the
link discards at the end of the session as taken.

inflight_lists
~~~~~~~~~~~~~~

The testbench plays four assemblers (binds and walked), four completion
FIFOs of at most 32 entries, the link memory's free port, the flow engine's
completion port and the link sessions. At every bind the shown tag must
carry the link's epoch, name a record that is not in use and carry the next
generation of that record. A completion with the tag of a walked record must
give one splice and one complete operation. A completion with an old epoch,
or repeating a record's last completed burst, must be dropped and counted.
core_room must follow the limit once the core's outputs are done. A drop
return must give one return operation for every record in use on the link's
cores, and count_returned must add up to the events returned.

spill_unit
~~~~~~~~~~

The testbench plays the four ingress register slices, the enqueue unit with a
store of 256 slots behind it, the orphan vector, and the SRAM controller with
the SRAM behind the command, buffer and result ports. The SRAM model takes
commands with random stalls, executes them in order after a random delay,
reads a write's data from the buffer only when it executes the write, and
returns read data and write acknowledgements in command order after a
further delay. A path reset aborts every command whose result has not been
taken and leaves a write that was not yet executed half written at random.
The store frees slots at random and shows the free count three cycles after
the enqueue unit took an event, and the enqueue unit takes at most one event
a cycle.

The unit is built with SPILL_EVENTS = 48 and PARK_EVENTS_LOG2 = 4, so the
spill FIFO holds 48 events and the parking FIFO 16, and both fill and wrap
many times in a short run. PASS_RESERVE keeps its value of 16. The spill and
refill thresholds are 32 and 128 free slots.

Every descriptor carries a serial number in D[63:32], so each event can be
followed from its ingress buffer to the store. These rules are checked.

* An event enters the store only as the oldest event of its flow among those
  taken from the ingress buffers. Two events of one flow taken from two links
  in the same cycle may enter in either order. No event enters twice, and at
  the end of each phase every event taken has entered the store.
* A direct output carries only its own link's events, in link order, and only
  in direct mode. With nothing parked and no pass due, direct_valid,
  direct_data and ingress_pop follow the ingress heads and the enqueue unit's
  pops in the same cycle. A head whose flow has nothing parked is taken within
  400 cycles in direct mode.
* The unit enters spilling within four cycles of the free count falling below
  the spill threshold, never goes from draining back to spilling or from
  direct to draining, leaves spilling or draining for direct mode only with
  the spill FIFO empty, and enters draining only with spilled events and more
  free slots than the refill threshold. While draining it takes no event from
  the ingress buffers and keeps issuing refill reads while nothing holds
  them, whatever the free count (the register map, REFILL_THRESHOLD).
* At most 16 commands are outstanding. Spill writes go to events 0 to 47,
  parking writes to 16 event numbers from the parking base, reads follow each
  FIFO's write order, and no write covers an unread event. A buffer entry is
  written at least a cycle before its write command and not again until the
  acknowledgement has been taken. After every path reset the unit sends
  exactly the commands whose results it had not taken, oldest first.
* The refill output carries E with E[130] set, the delivering link in
  E[129:128] and E[143:131] zero.
* An event read from the spill head whose queue stays orphaned until it
  leaves never enters the store, and an event of a served queue that is the
  oldest of its flow is not parked. A pass starts only after a queue stopped
  being orphaned, or after an event went back for want of room, and only with
  free slots above the refill threshold. While mask_write_hold is high the
  unit takes no ingress event and issues no spill read or write, it reads the
  parking FIFO in order, and the hold falls only after the enqueue unit has
  taken every event the pass sent to the store. An event goes back to the
  parking tail only if its queue is orphaned, its flow has an older parked
  event, or the store showed 16 or fewer free slots. No refill read is issued
  while the parked events and the reads in flight fill the parking FIFO.
* events_held and parking_used match the model whenever the ports have been
  quiet for eight cycles, events_held matches in the first cycle of a core
  reset, and the five counter pulses match the model's counts.

The phases are direct mode, spilling entered and left before any event was
spilled, spilling and draining with every ingress buffer full, a store that
falls below the spill threshold while draining, a full spill FIFO, orphaned
queues at the spill head with direct mode while events are parked and two
passes, a full parking FIFO, path resets in every mode, twelve random rounds
with orphan changes (some during passes) and path resets, and a core reset
while both FIFOs hold events. A run ends with the counts of each case, so
you can see that each happened, and fails if a directed case did not
happen.

sram_controller
~~~~~~~~~~~~~~~

The testbench plays the spill unit on the core side. Behind the controller
sit the SRAM PHY with the I/O cell models of ``tb/primitives`` and the board's
SRAM model. The board is a set of transport delays: 3.75 ns from the device's
clock to its balls, 0.5 ns of flight each way and 1.0 ns from a ball to the
capture register. The capture clock runs 938 ps after clk_sram, as the SRAM
PLL sets it. The data lines are split into their two directions, so that
each end sees the other's drive late. The plusarg ``+board`` selects other
boards: ``bare`` has no delays (sram_controller_bare), ``fast`` and ``slow``
take 3.0 and 4.5 ns from clock to ball, and ``open`` leaves the data lines
undriven, which must fail. Any other name only labels the run.
``+flight_ps=N`` sets the flight time, and sram_controller_flight_500,
sram_controller_flight and sram_controller_flight_1500 run at 0.5, 1 and
1.5 ns, the flight range of the Pin, clock and reset plan, section Timing of
the SRAM interface. ``+skew_ps=N`` makes the SRAM clock line N ps longer
than every other line, or shorter when N is negative, which is the board
skew between lines. sram_controller_skew_500 runs 0.5 ns with -100 ps, the
corner of the read hold and the SRAM's setup, and sram_controller_skew_1500
runs 1.5 ns with 100 ps, the corner of the read setup and the SRAM's hold.
The summary prints the smallest setup and hold slack of the commands and
the write data at the SRAM balls.

The testbench's clock to ball and ball to register are its own round
numbers and not the I/O timing budget's. They put the read window about
1 ns later against the capture clock than the budget does, because the
testbench has no clock insertion delay that the capture clock shares. With
the model's figures the read window at the capture registers is 4.8 ns wide
and opens at 5.2 ns plus twice the flight after a clk_sram edge, so the
capture edge 8.44 ns after that edge has 0.24 ns of setup at 1.5 ns of
flight and misses the window from about 1.62 ns. With the earlier capture
lag of 469 ps, sram_controller_flight_1500 failed its read latency
calibration (run 2026-12-21-sram-capture). With the clock line 100 ps long
the testbench passes at 1.55 ns and fails its calibration at 1.575 ns, the
same round trip as without skew (run 2026-12-21-sram-skew).

The same round numbers leave the SRAM's inputs more slack than the budget.
Every output takes 3.75 ns to its ball, so two of the budget's terms are
not modelled: the SRAM clock reaching its ball up to 0.65 ns sooner than
the slowest command or data output, and the clock skew of 0.25 ns. The write data setup slack at the SRAM is
1.31 ns in the testbench and 1.21 ns with the clock line 100 ps short,
where the budget has 0.31 ns. The testbench shows that the skew leaves
the calibration and the read data correct, not the budget's margins.

The deselect cycle between a read and a following write leaves 7.99 ns
less twice the flight between the SRAM model's outputs turning off and the
device's turning on at the device balls. That figure, with the model's
4.2 ns turn-off and the 938 ps capture lag, was worked out and not swept. The controller before
that cycle was added found contention at 650 ps and at 1 ns (run
2026-12-21-sram-turnaround).

The spill side keeps the rules of the Specification. It uses a ring of 16
entries, writes the buffer a cycle or more before the write command, takes
results in order with random stalls, and after a path reset resends every
command without a result, oldest first. It never writes an event whose read
it has not finished, as the spill unit test checks. Traffic starts in the
first core cycle after the core reset with a write and a read of event 0,
whose words the calibration uses, and mixes reads and writes over 64 events,
the ends of both FIFOs among them. These rules are checked.

* Every read returns the data last written to its event, results come in
  command order, and no result comes without a command. After a core reset
  the events whose writes were in flight are written and read back at once,
  so a write aborted by the reset that still reached the SRAM shows.
* SRAM words 4e to 4e+3 hold event e as last written. The order of the four
  36-bit parts within them is reported, because the Specification does not
  fix it.
* At the balls every access is a single word with its own address, an event
  takes four words, a read never follows a write in the next cycle, neither
  end drives the data lines while the other does, the SRAM inputs keep 1.5 ns
  of setup and 0.5 ns of hold (the SRAM model's assumed figures), and the
  SRAM model reports no violation.
* calibrated rises within 20,000 core cycles of the SRAM power-on reset, also
  when an SRAM domain reset interrupts the measurement, with
  calibration_failed low. The testbench measures the cycle at which each word
  that the SRAM drives reaches ram_rd_data, and read_latency must equal it.
  The result is kept across SRAM domain resets and, 64 cycles after the reset
  ends, across core resets.
* path_reset rises within 16 core cycles of every SRAM domain reset, one of a
  single clk_sram cycle included, and falls within 64 core cycles of its end.
  command_ready and result_valid are low while path_reset or the core reset
  is high, after the first cycle of each.
* Streams of 2,000 writes and 2,000 reads each reach the 11.7 M events/s of
  the spill in the Specification, section Port rates in clk_core.

The end checks run once before the core resets and once at the end, so a
failure in the core reset phase leaves the earlier results in the log.

Rules assumed where the Specification gives no figure
-----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Rule
   * - flow engine
     - link-memory writes and appends come in S3, three edges after
       acceptance, like the response
   * - link memory
     - a walk reads a slot at least two cycles after its write, and a chain
       is spliced at least four cycles after the last write into it
   * - event store
     - a slot is read at least four cycles after its write
   * - queue lists
     - an append is in its list within 32 cycles, a pop result comes within
       16 cycles, and the bank of a flow picks its append port
   * - SECDED
     - the layout of the 153-bit word is found by the secded test, and the
       RTL gives {check[8:0], data[143:0]}
   * - burst assembler
     - the neighbours answer after fixed delays (pop 3, response 3, read 8,
       frames taken 3 cycles), queue_mask holds core c in bits 64c to
       64c+63 and queue_priority holds queue q in bits 2q and 2q+1
   * - burst assembler
     - a burst is in preparation until its walk has reached the k-th event
       and its write-back, if one is owed, has been accepted, and a choice
       may be older than its pop request
   * - burst assembler
     - frames-taken counts keep their values across a core reset and count
       the frames that the link discards
   * - in-flight lists
     - return_start is a one-cycle pulse, return_done may be a pulse or a
       level, and count_returned carries the events of each return
   * - spill unit
     - a mode decision and the pass-through of the direct outputs follow
       their cause within four
       cycles, a pass starts within 2,000 cycles when a parked event could
       leave and the store has room, and draining issues a read within 64
       cycles in which the SRAM is ready and nothing holds it
   * - spill unit
     - buffer_data[127:0] is the descriptor, and the parking FIFO starts at
       event 114,688 or right after the spill FIFO
   * - spill unit
     - no write goes to an event number whose read result has not been
       taken, because after an SRAM domain reset the resent read would find
       the later write
   * - spill unit
     - PARKED counts an event when its parking write is issued, SRAM_RESTARTS
       counts SRAM domain resets only, and counts are compared from the last
       core reset on
   * - SRAM controller
     - path_reset rises within 16 and falls within 64 core cycles, the
       calibration ends within 20,000 core cycles, and calibrated and
       read_latency may read zero for 64 cycles after a core reset
   * - rate shaper
     - a pop counts as served for the eligibility bit either in the cycle
       of its judgement or in the next, so queue_eligible may still be high
       in the second cycle after the judgement and must be low from the
       third, and the run counts which it was
   * - rate shaper
     - a visit and a debit use the hold condition of their own cycle, and
       the register file's writes of zeros after power-on are played by
       the testbench in the first eight cycles after reset

Checks shown failing
--------------------

Every checker has been run once against a deliberately wrong expectation.
The plusarg ``+break=NAME`` makes the named check expect a wrong value (a
response count off by one, a link-memory pointer off by one, a limit one
lower, and so on). Run them all with::

    make -C tests/unit broken

This target passes only when each such run fails at its check.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - Broken checks
   * - flow_engine
     - response, link, append, linkport, bank, fairness, space, busy, walk,
       lost, mismatch
   * - replay_pipeline_writeback_releases_flow
     - replay_ready (a flow appended twice), replay_order (an event consumed
       out of order)
   * - secded
     - clean, single, double, layout, latency
   * - link_memory
     - duplicate, lost, walk, count, alloc_gap
   * - event_store
     - data, decode
   * - store_reader
     - data, next, latency, fair
   * - queue_lists
     - order, empty, latency, space, eligible
   * - queue_shaper
     - state, floor, pop, flow, eligible, release, enq, held, above, hold,
       orphan, fifo, conformance, yield, rate, window, ceiling, paused,
       single, burst, pop_debit, write, coverage, clearing, join. Each makes
       its check expect a value off by one, a flipped bit, a bound lowered
       or a window or coverage it did not get
   * - burst_assembler
     - pop, prepare, writeback, alternate, walked, header, count, last,
       outstanding
   * - enqueue_unit
     - fair, data, queue, count
   * - inflight_lists
     - tag, cpl, room, stale
   * - spill_unit
     - order, duplicate, loss, direct, drain, mode, park, reserve, pass,
       resend, buffer, held
   * - sram_controller
     - data, words, turn, rate, calibration, latency

Once the testbenches are built, the broken runs take about 10 s, and the
spill and SRAM ones about 40 s more. On the RTL of the run under Results,
spill_unit stops at a real miss near cycle 6,500, so its loss, pass and
resend checks, which fire later, are caught by that miss instead. Each was
also seen to fail at its own check in a copy of the testbench with the missed
check switched off.

The spill_unit and sram_controller tests were also run against changed copies
of their RTL, each of which failed the test at the check named. These runs
used copies of the testbenches with the checks that the unchanged RTL misses
switched off (see Results), and the unchanged RTL passed them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - First failure
   * - spill unit does not rewind its ring on a path reset
     - resend order
   * - spill unit issues refill reads without a parking reservation
     - refill read while reads in flight fill the parking FIFO
   * - spill unit may go from draining back to spilling
     - draining returned to spilling
   * - spill unit goes direct from spilling with spilled events
     - flow order, a direct event ahead of an older spilled one
   * - controller leaves no deselect cycle between a write and a read
     - bus contention at both ends, read after write
   * - controller reads its data one cycle early
     - read-back of event 0
   * - SRAM data lines undriven (``+board=open``)
     - calibration failed, latency 6 in use

These runs had the RTL assertions switched off (SYNTHESIS defined), so that
the testbench's own checks were the ones to fire.

The trace replays were run against copies of flow_bank with the fault of a
pipeline-model variant built in, each replay on each copy. Every copy failed
its own variant's replay at the check named and passed the other two, as a
fault that one trace aims at should. The RTL assertions were on, and none
fired first.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - First failure
   * - no one-ahead bypass (S2 never takes the result in S3)
     - replay_pipeline_no_one_ahead_bypass: flow 0 appended twice
   * - no two-ahead bypass (S2 always takes the table read)
     - replay_pipeline_no_two_ahead_bypass: flow 0 appended twice
   * - a return onto an empty list leaves the tail, and a dispatch that
       empties the list clears it
     - replay_pipeline_return_without_tail: the probe enqueue writes the
       link memory at slot 8,191, which holds no event

Results
-------

The figures below come from ``tests/unit/run.sh`` with SEED=1 and Verilator
5.046 on commit 33fd225, with the
spill unit and SRAM controller built into the design. All fourteen tests
passed. ``run.sh --broken`` caught all 12 broken checks of spill_unit and all
6 of sram_controller.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Test
     - Result
     - Checked
   * - flow_engine
     - pass
     - 190,689 operations in 205,463 cycles
   * - secded
     - pass
     - 74,264 words
   * - link_memory
     - pass
     - 150,454 allocations and 33,000 splices in 312,061 cycles
   * - event_store
     - pass
     - 89,975 reads in 98,219 cycles
   * - store_reader
     - pass
     - 64,245 reads in 80,534 cycles
   * - queue_lists
     - pass
     - 101,360 appends and 118,695 pops in 145,667 cycles
   * - burst_assembler
     - pass
     - 6,416 bursts in 134,319 cycles
   * - burst_assembler_reset
     - pass
     - 1,270 bursts in 22,132 cycles
   * - enqueue_unit
     - pass
     - 75,948 events in 113,642 cycles
   * - inflight_lists
     - pass
     - 23,057 binds in 80,304 cycles
   * - register_bridge
     - pass
     - 2,003 accesses and 2,003 bus transfers
   * - spill_unit
     - pass
     - 12,668 events in 113,469 cycles
   * - sram_controller
     - pass
     - 22,582 commands in 73,390 core cycles, read latency 5
   * - sram_controller_bare
     - pass
     - 23,111 commands in 74,439 core cycles, read latency 4

The nine trace replays were added later. On commit 3f339e6, with the other
fourteen tests unchanged, all 23 tests passed with SEED=1 in 47 s once the
testbenches were built, and ``run.sh --broken`` caught both broken checks of
the replay. Each replay takes about 0.1 s, most of it the table clear.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Replay
     - Result
     - Lines driven, lines not driven as the specification directs
   * - replay_pipeline_no_two_ahead_bypass
     - pass
     - 6, 0
   * - replay_pipeline_no_one_ahead_bypass
     - pass
     - 5, 0
   * - replay_pipeline_writeback_when_emptied
     - pass
     - 14, 1 (the write-back, since the response took every event)
   * - replay_pipeline_return_without_tail
     - pass
     - 16, 0
   * - replay_pipeline_complete_without_append
     - pass
     - 21, 0
   * - replay_pipeline_writeback_releases_flow
     - pass
     - 21, 2 (the second core's pop and dispatch, since the flow stays
       bound), with six events ahead of the trace and the lines after the
       first walk 12 cycles later
   * - replay_pipeline_r3_enqueue_1_after to _3_after
     - pass
     - 8, 9 and 10, 0

No dispatch of any replay waited for its bank's turn, so every other line
entered the engine in its trace cycle.

The first run of the spill tests, on commit 909d8c9, stopped on two misses.
The spill unit kept issuing refill reads once it was draining, whatever the
free count, while the register map said it drained only while the free
slots were above REFILL_THRESHOLD. The register map now says what the design
does, draining until the spill is empty once it has started, and the check
follows it. The SRAM controller kept command_ready and result_valid high in
the second cycle of a core reset, against the Resets section; it now closes
both ports with the core reset itself.

The shaper testbench was run on commit efcb08b, with the shaper RTL of
commit 8dc7c96 and its revised specification. ``make unit-tests`` with
JOBS=2 passed all 27 tests in 4 min 42 s on a shared machine, queue_shaper
with 35,614 served pops in 155,718 cycles and no error in any check. The
figures of that run are these.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Result
   * - 10 M events/s, depths 0, 1, 4 and 8, bursts of 4
     - 9,990,000 events/s each over 0.444 ms, -0.10 % from the set
       10,000,004.8
   * - 10 M events/s, depth 31, bursts of 1 to 8
     - 10,012,500 events/s, +0.13 %
   * - dispatch responses in the rates window
     - 35.80 M/s of the 36 M/s that four assemblers can ask, ports 1 to 3
       at one response in ten cycles, port 0 refused 190 times
   * - 10 M events/s, bursts of one
     - 9.000 M events/s
   * - paused profile above the slot limit
     - held in each of the 40,000 cycles, no event served
   * - token yields
     - 318 successive rounds at 14.22223 events a round gave 4,523
       tokens, 731 rounds at 1,000 events/s gave 1 token, every window
       within the fixed-point bounds
   * - debit queue
     - at most 3 entries
   * - eligibility after a served shaped pop
     - still high in the second cycle after the judgement in all 24,621
       cases, low from the third

``make -C tests/unit broken TESTS=queue_shaper`` caught all 25 broken checks
of the testbench (8 min 18 s). Eight operator swaps drawn at random among
the 80 operators of ``queue_shaper.v`` (and to or, or to and, equal to not
equal), each in its own copy of the file, were all caught, seven first by
the state check and one by the eligibility check.

``make -C tests/unit shaper-long`` passed on commit 79d7ef9 in 12 min 21 s,
2.5 min of it the build. Over 99,220,223 cycles (1.102 s) queue 63 delivered
997.8 events/s against the 997.78 set for 1,000 events/s, and queue 1
10,000,006.1 events/s against 10,000,004.8. The state memory showed 1,108
tokens in 781,252 successive rounds at 1,000 events/s, every window within
the fixed-point bounds. A first start was stopped at 56 million cycles,
because its final check of the yields compared every pair of rounds, and
the yields are now checked from prefix sums.

Not covered
-----------

The link sessions unit and the core registers have no unit test. The burst
assembler is tested as link 0 only, and the store reader with a model of the
link memory's walk port. The spill unit test uses a model of the SRAM path
and not the controller, and runs the FIFOs at reduced sizes only. The
controller test times the board with fixed delays, one skew between the
clock line and the others and the same delay for every device output, and
does not check the capture margin or the budget's write data setup. The trace replays drive the flow
engine alone, so the walks, pops and slot allocation of a trace are played
by the testbench and not by the link memory, the queue lists and the
assemblers.

The shaper testbench drives the queue lists alone. HELD is driven through
held_add and held_sub, not by the flow table's counted marks, and the
shaper registers are written at the queue lists' ports, not through the
core registers, so SHAPER_STATUS and the register file's writes of zeros
after power-on are not checked here. queue_eligible is compared only where
the release 1.0 non-empty flag has settled, 32 cycles after the last
append, and the cycle in which a served shaped pop first lowers it is
recorded, not checked. The assemblers are played by the testbench, and the
bursts-of-one rate is measured with each pop presented in the cycle of the
previous debit, not through an assembler's choice. The short run sees one
token at 1,000 events/s, so that rate is measured only by shaper-long.
