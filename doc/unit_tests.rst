Unit tests
==========

The unit tests check the scheduler-core units one at a time, each against
its port table and the rules of the Specification (sections Scheduling,
Flow-engine pipeline, Drop recovery and Unit interfaces). Every testbench
holds a reference model of its unit, drives the unit with random traffic that
keeps the rules its neighbours keep, adds directed cases, and compares every
output that the model can predict. The testbenches are written in
SystemVerilog for Verilator and live in ``tests/unit``. A testbench stops at
the first mismatch and prints it, with the last operations on the flow or
slot involved, so you get a short failing sequence rather than a waveform.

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
use one testbench share its build. From an empty build folder the suite took
130 s on three cores of a loaded machine, most of it in the C++ builds, and a
rerun with no source change takes about 15 s.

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
   * - burst_assembler
     - pop, prepare, writeback, alternate, walked, header, count, last,
       outstanding
   * - enqueue_unit
     - fair, data, queue, count
   * - inflight_lists
     - tag, cpl, room, stale

Once the testbenches are built, the broken runs take about 10 s.

Results
-------

The figures below come from ``make -C tests/unit`` with SEED=1 and
Verilator 5.046 on the RTL of commit 6475123. Seeds 2 to 12 were also run for
the nine tests that pass, and every one passed.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Test
     - Result
     - Checked
   * - flow_engine
     - pass
     - 190,689 operations (101,321 enqueue, 42,499 dispatch, 4,374
       write-back, 36,377 complete, 6,118 return), 69,311 link writes, 42,499
       appends, 117,528 walk steps, 18 R3 cases, 6 back-to-back chains.
       Longest completion wait 3 cycles under full load, table clear 4,097
       cycles
   * - secded
     - pass
     - 74,264 words: 2,146 clean, 15,606 single-bit and 56,512 double-bit
       errors
   * - link_memory
     - pass
     - 150,454 allocations, 33,000 splices, 260,306 link writes, 92,713 walks,
       5,554 pops of the last free slot, all 8,192 slots handed out once,
       three times
   * - event_store
     - pass
     - 89,975 reads, 26,957 with a single-bit and 26,763 with a double-bit
       error
   * - store_reader
     - pass
     - 64,245 reads, a waiting port passed over at most 3 times
   * - queue_lists
     - pass
     - 101,360 appends, 118,695 pops (17,463 empty), 5 one-entry cases
   * - enqueue_unit
     - pass
     - 66,940 ingress events and 9,008 refilled events, a source waited behind
       at most 4 others
   * - burst_assembler
     - pass
     - 6,260 bursts, 30,375 frames, 1,995 write-backs, 24,152 reads, 1,407
       priority checks, 6 link drops
   * - burst_assembler_reset
     - fail
     - stops at the assembler's assertion "frames taken ahead of frames
       sent" after the core reset, on every seed tried (1 to 6)
   * - inflight_lists
     - pass
     - 23,057 binds, 22,784 completions, 3,007 stale completions, 146 records
       returned

burst_assembler_reset fails because the assembler's frame counts restart at
zero after a core reset, while the link's frames-taken counts keep their
values and count the frames discarded at the end of the session. The
Specification does not say how the two are brought back into step, so this
is listed as a known issue until the Specification and the assembler agree.

Not covered
-----------

The link sessions unit, the spill unit and the core registers have no unit
test. The burst assembler is tested as link 0 only, and the store reader
with a model of the link memory's walk port. ``tests/cases`` holds no
Murphi counterexample, so none is replayed.
