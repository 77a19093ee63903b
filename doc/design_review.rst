Design review
=============

The plan was reviewed before design work started, by reviewers who had only
the requirements and the plan, and a second set of cases was worked through
the plan later. Each row below is a fault that a concrete case showed, the
fix that the specification now carries, and the test or run that covers it.
A cover that does not exist yet, or that exists but has not passed, is
marked open and stays in the known issues of the README until it passes.

Faults in the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Once anything is spilled every new event goes to the SRAM, so
       writes and refill reads share its bandwidth at 11.7 M events/s each
       and the device delivers 11.7 of the offered 40 M events/s for as
       long as the load lasts.
     - high
     - Three spill modes. While draining, new events wait in the ingress
       buffers with credits withheld and the SRAM serves refill reads only,
       up to 23.3 M events/s. The spill is empty only when the SRAM, the
       refill FIFO and the enqueue pipeline hold no spilled event.
     - Top-level case spill_overload, 50 M events/s offered for 1 ms and
       then 40 M events/s: 11,944 events spilled, and from 1.05 ms the
       device delivered 42 to 60 M events/s in 50 us windows while the
       spill and the backlog drained.
   * - R2
     - The latency budget counted one burst ahead. With the other three
       cores of the link each holding bursts, up to 4,736 bits wait ahead
       of a free flow's header, 2,295 ns pin to pin.
     - high
     - Frames of different cores interleave at frame boundaries with a slot
       per core in the transmitter. Enqueue and assemblers go ahead of
       completions in the flow engine, and the store reader is shared per
       read. The budget is redone with the worst wait at every stage.
     - Top-level cases design_point (maximum 1,186 ns) and
       busy_cores_latency (maximum 930 ns for the free core), both passing.
   * - R3
     - A flow with three events is dispatched with k = 3, and an enqueue of
       a fourth arrives before the head write-back. The write-back then
       points the head into the free list and the new event is lost.
     - high
     - When k equals pending the dispatch empties the list and no
       write-back is issued.
     - Murphi pipeline model, which passes and catches the broken variant;
       flow-engine unit test (enqueue one to six cycles after dispatches of
       3, 8 and 11 events); top-level case r3_enqueue_after_dispatch. All
       pass.
   * - R4
     - A link drop with a burst waiting in the transmitter either sends a
       burst that was already returned, so two cores hold the flow, or
       leaves the flow bound to a dead core.
     - high
     - The record is written with the bind. On a drop the assembler stops,
       finishes its walks and discards its frames, the frame FIFO and slots
       are flushed, and only then are the records returned.
     - Top-level case link_drop, passing with bursts returned and no
       scoreboard violation. It drops the link in traffic, not at chosen
       stages of the outbound path.
   * - R5
     - Link init did not carry the outbound sequence number, so after a
       drop the device went on at 130 while the host expected 120 and the
       link never delivered again.
     - high
     - Link init carries the expected inbound number, the next outbound
       number, the free credits and the epoch.
     - Murphi link model, which passes and catches a host that ignores the
       outbound number; top-level cases link_drop and misframing, passing.
   * - R6
     - A core reset cleared the epochs, so a completion sent before the
       reset matched a new burst with the same tag and released a flow still
       being worked on.
     - high
     - Epochs are cleared by power-on only and increment at every link
       init, forced ones included. Tags also carry a record generation.
     - Top-level case core_reset, passing, with no double binding.
   * - R7
     - A link fabric reset cleared the ingress buffers and the expected
       inbound sequence numbers, losing up to 1,024 acknowledged events.
     - high
     - Ingress buffers, sequence numbers and freed-slot counts are cleared
       by power-on only. The ingress buffer is the crossing into the core,
       so no second FIFO holds accepted events.
     - Top-level case link_reset, passing with the ingress buffers full.
   * - R8
     - A host that stays down stops the others. Events for queues that only
       its cores serve fill the store in 0.8 ms, then the spill, and every
       link's credits stop about 15 ms after the drop.
     - high
     - A queue with no live core is orphaned. Its new events are rejected,
       and the board controller is interrupted to reassign it. Events of it
       already on chip keep their slots, which is a listed limitation.
     - Top-level case orphan_20ms: link 0 down for 20 ms, the orphan
       interrupt raised, 11,277 rejects, and hosts 1 to 3 kept 5.87 to
       5.88 M events/s of 6 offered. Rejects are also covered by
       reject_orphan.
   * - R9
     - Bank 4 has 24 user pins, and the SRAM clock, address and control
       need 29 to 30.
     - medium
     - Bank 4 takes the clock, A[18:0], WE, CE1, ADV/LD and OE. Byte
       writes sit with their data bytes in the lower side banks, CEN and ZZ
       beside them, and CE2, CE3 and MODE are strapped.
     - Pin check in CI and the routed clock and I/O skeleton.
   * - R10
     - The flow table needs 52 bits a flow, 23 block RAMs at least, and the
       plan gave 16.
     - low
     - Flow table budgeted at 24 block RAMs in two banks.
     - Synthesis utilization report of the full design.

Cases from the second review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Host 0 drops while the spill holds two events of flow F, whose queue
       only host 0's cores serve. In draining they return to the spill tail
       for ever, so direct mode never comes back and hosts 1 to 3 stay
       stopped. If the queue is reassigned between the two, the second
       enters the store first and the flow's order breaks.
     - high
     - Events of orphaned queues at the spill head, and every later event
       of their flows, move in order to a parking FIFO in the SRAM that
       does not count toward the spill being empty. On reassignment the
       parking FIFO is passed through once, with the masks frozen and new
       events held, before anything newer enters the store.
     - Top-level case spill_orphan, in which the queue is reassigned just
       after the first event of the flow reached the parking FIFO; unit
       testbench spill_unit for the parking rules and passes.
   * - S2
     - Flow F is idle and its queue orphaned. The host sends A0 and A1 back
       to back. A0 is rejected, the mask changes before A1 is checked, A1
       is accepted and dispatched, and the host resends A0 afterwards, so F
       leaves as A1, A0.
     - high
     - A rejected frame is not accepted at the link level. The receiver
       discards every later frame until the host resends from the rejected
       number, so A1 cannot enter before the host knows of the reject, and
       the host holds back the later events of the flow.
     - Top-level case reject_orphan, passing, with the mask changed between
       the rejected event and the next in three trials.
   * - S3
     - Data and forwarded clock ODDRX2F cells share one 300 MHz edge clock,
       so the outbound clock switches with the data instead of 833 ps
       later, and the host samples on data transitions.
     - high
     - The transmit clock is shifted against the data, as the pin plan
       states with its tolerance budget.
     - Routed clock and I/O skeleton, and the hosts' setup and hold check
       in the testbench, which fails on an edge-aligned clock.
   * - S4
     - A link fabric reset asserted asynchronously just before a clock edge
       reaches the expected sequence number and the ingress write pointer on
       different sides of the edge, so an acknowledged event is lost or
       duplicated.
     - high
     - Domain-only resets of the link fabric, core and SRAM domains are
       synchronous in assertion and release. Power-on and receive domains
       assert asynchronously.
     - Top-level case link_reset, passing.
   * - S5
     - A link fabric reset clears the write pointer of the link-to-core FIFO
       after its events were acknowledged and their credits returned, so the
       events vanish or old entries are read again.
     - high
     - There is no separate link-to-core FIFO: the ingress buffer is the
       crossing, and both its pointers are cleared by power-on only.
     - Top-level case link_reset, passing.
   * - S6
     - Cores 0 to 2 of a link have just been given bursts of eight when an
       event for idle core 3 arrives. The assembler may finish the 24 reads
       first, adding 1,067 ns and taking the total to 2,014 ns.
     - high
     - Each assembler alternates its store reads among its bursts one event
       at a time, so at most three of its own reads and one of each other
       assembler go first.
     - Top-level case busy_cores_latency, passing.

Faults found while writing the specification
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - Credits returned as increments in unsequenced control frames are lost
       for good when such a frame fails its check, so a host slowly runs
       out of credits.
     - high
     - Acknowledges carry the count of slots freed since link init, modulo
       512.
     - Smoke and misframing cases inject errors in both directions and
       pass. No case targets control frames alone.
   * - D2
     - A reject frame that fails its check leaves the host believing the
       event was accepted, once a later acknowledge passes it.
     - high
     - A rejected frame is never acknowledged (see S2), so a lost reject
       is recovered by the retransmission timer like a lost retry request.
     - Top-level case reject_orphan, passing. The Murphi link model found
       the related fault D13.
   * - D3
     - A session that starts and ends within a few core cycles is missed by
       a level synchronizer, so the core never recovers the link or keeps
       the grant for a session that already ended.
     - medium
     - Sessions are signalled by toggles, which cannot be missed, and the
       link uses each grant once.
     - Top-level case link_drop, passing.
   * - D4
     - The free list's tail slot has no valid next pointer until the next
       splice, so a pop of the last free slot reads garbage.
     - medium
     - The free list never reads the next pointer of its tail and tracks an
       empty list.
     - Link-memory unit test, with 5,554 pops of the last free slot.
   * - D5
     - A drop return needs the last slot of each burst, which is known only
       after the walk, and a completion could arrive before the write-back
       of its flow.
     - high
     - The walks of bursts in preparation finish before the return, and the
       last frame of a burst waits for its write-back to be accepted.
     - Simulation assertions in the flow engine and the assembler, and the
       assembler unit test (walked before the last frame).
   * - D6
     - A core reset clears the read pointer of the ingress buffer while the
       link domain keeps the write pointer.
     - high
     - The ingress buffer keeps its events across a core reset and both its
       pointers are cleared by power-on only.
     - Top-level case core_reset, passing.
   * - D7
     - After a core reset the assembler restarted its count of frames
       sent while the transmitter kept its frames-taken count, so the drop
       recovery waited for ever or an assertion fired.
     - high
     - The assembler counts the frames the FIFO took and keeps the count
       across core resets.
     - Assembler unit test burst_assembler_reset, which found it.
   * - D8
     - A management reset cleared the timer of its own reset pulse, so the
       reset lasted 80 ns instead of 4 us.
     - low
     - The pulse timer runs on the power-on reset.
     - Top-level case mgmt_reset, which found it.
   * - D9
     - Events were taken from the ingress buffers two cycles after a core
       reset, before the flow table was cleared.
     - low
     - Nothing is taken while the table is cleared.
     - Top-level cases core_reset and registers, which found it.
   * - D10
     - A bit error in a frame's type field misframed every later word, and a
       misframed control frame could pass the check code and be acted on.
     - high
     - After a bad frame the receiver hunts until twelve idle words have
       passed in a row, and every go-back resend has at least twelve idle
       words in front (specification, Alignment and Misframed frames). The
       first fix, a two-word hunt, could lock inside a descriptor; see W8.
     - Top-level cases misframing, hunt_length, hunt_embedded_completion
       and resend_gap, and the link unit's own testbench.
   * - D11
     - An event entering the store directly could overtake parked events of
       its flow, because only the spill head checked the parked bit.
     - high
     - Every later event of a parked flow is parked too.
     - Reference model long run with the rule, 0 violations; 648 order
       violations without it on seed 2.
   * - D12
     - With all four assemblers walking the queues in step, most pops came
       back empty and each cost a full choice, so free-flow events waited
       up to 2.2 us at the design point.
     - high
     - Empty pops are cheap and each assembler has its own queue order.
     - Top-level case design_point, 1,186 ns maximum.
   * - D13
     - A retry request crossing a rejected event on the wire makes the host
       send the event twice. The device rejects the second copy after the
       host has given its number to the next frame, so the reject names a
       frame the host no longer holds, and an event can be lost or accepted
       twice.
     - high
     - A reject toggle in every sequenced inbound frame, flipped by the
       host on each reject it takes and by the receiver when it rejects,
       cleared at link init (specification, Reject).
     - Murphi link model, runs link_reject (the fault) and
       link_reject_toggle (the fix); top-level case reject_retry_cross,
       which forces the crossing.
   * - D14
     - A second link init request that arrives after the 2 us window ends
       the session just started.
     - medium
     - The specification bounds the host's last request to 1 us after link
       init and each wire direction to 0.2 us, which keeps every request
       inside the window.
     - Murphi link model, run link_drop_early_timers shows the case without
       the bound. The testbench host fails a run that requests later than
       1 us after link init.
   * - D15
     - With the reject toggle, a lost reject stalls the link for good. The
       host's timer resends carry the old toggle, the receiver discards them
       and asks for a retry, and the host never learns of the reject.
     - high
     - A reject carries the toggle of the frame it rejects. The receiver
       answers a frame with the expected number and the old toggle with the
       same reject, and the host ignores a reject whose toggle is not its
       own.
     - Murphi link model, run link_reject_toggle with its cover of a
       repeated reject; top-level case reject_lost.

Worst cases of the first release
--------------------------------

The landed design was read again as a block owner would read it, for claims
that no run supported and checks that could not see the faults they were
meant to catch.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - W1
     - The 952 ns latency budget was not a bound. A design-point free-flow
       event took 1,180 ns, and 1,428 ns over 3 ms on testbench seed 82.
       Its header waited 454 ns in the transmitter behind its own core's
       earlier frame and a round of the other cores' frames, and events
       waited up to 833 ns in a ready list for other choices. The budget
       had rows for neither.
     - high
     - The budget states the conditions it holds for and takes every wait
       the rules allow (specification, Latency budget). The transmitter
       takes burst headers ahead of other cores' event frames, takes one
       frame a cycle from the frame FIFO and chooses the next frame only in
       the last two cycles of the frame in progress, and the assembler
       offers a dispatch ahead of write-backs. The bound is 1,221.1 ns with
       the link otherwise quiet and 1,478.9 ns with its other cores busy.
     - Top-level case latency_worst, design_point on seeds 81 to 84 and
       spill_latency (runs/2026-12-21-latency-bound). The busy-link bound
       is derived, not measured, and has 21 ns in hand.
   * - W2
     - The specification said the outbound retry window never stalls a
       busy link at the host's 0.5 us acknowledge. With bursts of one
       event, 15 frames last 540 ns against a round trip of 730 ns.
     - medium
     - The text gives the stall, up to 190 ns, and the acknowledge time
       that avoids it, 310 ns. The latency budget assumes 0.25 us.
     - Arithmetic in the specification, Retry window and credit loop. No
       test.
   * - W3
     - The scoreboard passed a device that swaps two hosts' events within
       one flow, takes fewer than min(pending, 8) events in a burst, or
       returns a burst whose completion it never took and then loses it.
       A burst still in doubt at the end counted as consumed, and the long
       run's mean burst of 1.2 to 1.3 hardly exercised coalescing.
     - medium
     - The scoreboard takes the flow engine's append order and dispatch
       marks, checks order within each flow over all hosts and the size of
       every burst exactly, settles bursts in doubt from the completion
       acknowledgements at link init, and counts a burst still in doubt at
       the end as a loss. The long run sends trains of nine events of one
       flow.
     - Reference-model unit tests with planted violations, planted model
       faults host-reorder, short-burst and doubt-loss, top-level case
       shared_flows, and the 300-million-event run with mean bursts of 3.89
       to 4.02 (runs/2026-12-21-refmodel-long-coalescing).
   * - W4
     - No test replayed the Murphi counterexamples, so a design that
       reached one of their situations and failed there would pass.
     - medium
     - Every trace is replayed: the pipeline traces cycle by cycle on the
       flow engine, the link traces by top-level cases that force the same
       situation. A checker fails on a trace without a run that passed and
       showed its situation in its log.
     - Nine replay unit tests, cases reject_retry_unorphan and
       link_init_request_late, and the trace check in CI and in
       ``make cases`` (runs/2026-12-21-trace-replay).
   * - W5
     - The in-flight lists took completions from the completion FIFOs
       while the core was in reset and lost them uncounted, and the
       ingress slices took an event in the first reset cycle, so ports took
       transfers while their logic was in reset.
     - medium
     - Both ports are closed for the reset. Completions that wait across
       it are dropped as stale afterwards and counted.
     - The testbench watch of core ports in reset, which found it on 16 of
       25 seeds of core_reset; core_reset on 20 seeds and the new case
       core_reset_spill on 20 seeds (runs/2026-12-21-core-reset).
   * - W6
     - core_reset's count of stale completions ignored completions sent
       before the reset and resent after link init, so it failed on some
       testbench seeds, and the first core cycle after the reset met a
       request only by chance.
     - low
     - The testbench judges each completion by the copy that the device
       can have taken. The case fills the ingress buffers during a spill
       drain, so events wait at the first cycle by construction.
     - core_reset on 20 seeds, each meeting its first cycle
       (runs/2026-12-21-core-reset).
   * - W7
     - A write after a read left 0.72 ns plus the enable skew less twice
       the flight time between the SRAM releasing the bus and the device
       driving it, negative at 0.5 ns of flight with the assumed part.
     - high
     - One deselect cycle at every change of bus direction.
     - Unit test sram_controller_flight at 1 ns of flight each way, which
       the old controller fails with 3,360 contentions; spill rate 33.2 M
       events/s each way (runs/2026-12-21-sram-turnaround).
   * - W8
     - After a bad frame the two-idle hunt could lock inside an event
       whose descriptor held idle-like words, so one bit error could
       misframe repeatedly. A misframed completion passing every check was
       then expected about once in 150 device-years at a bit error rate of
       1e-12, and a bogus event every few days.
     - high
     - The hunt ends only after twelve idle words, which no frame
       contains, and every go-back resend follows twelve idle words
       (specification, Misframed frames).
     - Cases hunt_length (44 trials of 2 to 12 idle words),
       hunt_embedded_completion (20 completions hidden behind two idle
       words, none acted on) and resend_gap (71 go-backs, the least gap
       12), each seen failing on a copy with a two-word hunt or no resend
       gap, and misframing.
   * - W9
     - INFLIGHT_LIMIT read back 0x88888888 after power-on while the
       scheduler used four records a core.
     - low
     - The read-back default is 0x44444444.
     - Case registers, which reads it at startup.
   * - W10
     - The crossings were not bounded. nextpnr has no write-to-read arc
       for distributed RAM, so the SRAM write buffer and the data of every
       shallow FIFO were never timed, the routed delays were listed per
       clock pair mixed with placement estimates, and twelve crossings were
       missing from the table.
     - medium
     - Each crossing has a bound from its form, and a table-driven check
       of the routed delays runs in every place and route.
     - runs/2026-12-21-crossings and ``make crossings-test`` in CI.
   * - W11
     - The interrupt request was an OR of status and enable bits formed in
       front of its synchronizer, so two bits changing in one cycle could
       glitch irq_n.
     - low
     - The request is registered in clk_core.
     - The crossing check, whose interrupt row names the registered
       request. No test shows the glitch.
   * - W12
     - The board controller could not read a link's frame, retry, reject,
       link init, drop or alignment counts, so a failing link could not be
       diagnosed from the registers.
     - medium
     - Sixteen counters and two status words per link, counted in the link
       clock and carried to the registers under a handshake
       (register map, Link counters).
     - Top-level case link_counters: every counter and status word of the
       four links after traffic that moves each one, judged against counts
       derived from the frames at the pins, with clears and resets; seen
       failing on five bad copies of the design. A clear meeting an
       increment in the same cycle is not tested.
   * - W13
     - The SRAM read capture clock was set for 0.5 ns of flight with a
       device model that left out the clock insertion delay, so with the
       assumed 133 MHz part the read setup was negative at 1.5 ns of
       flight, and the documents held two different sets of SRAM figures.
     - medium
     - One set of assumed SRAM figures (pin plan, Timing of the SRAM
       interface). The capture clock lags clk_sram by 45 degrees, which
       keeps at least 0.3 ns on every SRAM budget from 0.31 to 1.55 ns of
       flight (I/O timing budgets, SRAM).
     - Unit tests sram_controller_flight_500, sram_controller_flight and
       sram_controller_flight_1500; the old 22.5 degree phase fails at
       1.5 ns (runs/2026-12-21-sram-capture).
   * - W14
     - With only the link units floorplanned, the placer scattered the
       core's block RAMs along whole rows (a free-list RAM 84 columns from
       its read enable), left the core reset drivers at the top left, and
       let a completion FIFO's read state at the link edge loop through
       the in-flight arbitration. clk_core met 90 MHz by 0.1 % on seed 4,
       with no margin left for the rate shaper.
     - medium
     - A core floorplan with fixed block RAM stretches, the enqueue and
       spill units at the bottom and the core reset drivers in the middle
       (floorplan document), completion register slices, register read
       selects decoded with the address, and a copy of the core reset
       beside each core unit.
     - runs/2026-12-21-core-floorplan and the release run
       (runs/2026-12-21-release-1.0). The aim of 94.5 MHz on every seed is
       not met; see the README.

Findings of the release 1.0 reading
-----------------------------------

Release 1.0 was read again as a block owner would read it, against its own
figures. Where two figures disagreed, the external one stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The busy-link latency bound needed hosts to acknowledge outbound
       frames within 0.25 us, while the interface allowed 0.5 us, a
       spacing of 0.4 us and wires of 0.2 us. The round trip at the pins,
       up to 1,164.5 ns, exceeds the 540 ns that 15 frames of the worst
       mix last, so the window could hold a burst header back and a
       conforming host could see 1,669 ns.
     - high
     - The transmitter keeps four of its fifteen window places for burst
       headers: event frames go only while fewer than 11 frames are
       unacknowledged, so an idle core's header never waits for the
       window whatever the host's acknowledge time. The wires are bounded
       at 25 ns each way, so 11 event frames per round trip still carry
       the design point (specification, Retry window and credit loop).
     - Case latency_ack_limit with every host acknowledging at the
       interface's limit: 129 headers sent past 11 outstanding frames, no
       event frame, 937.3 ns against the bound of 1,478.9 ns; seen failing
       with the plain window (runs/2026-12-21-acknowledge-window). No case
       has built a closed window.
   * - F2
     - The receiver held acknowledges off for 40 link cycles (267 ns) while
       the specification said 0.4 us, and a hold-off of 0.4 us would put an
       acknowledge about 0.65 us after its frame. Nothing checked the
       device's acknowledges.
     - medium
     - A hold-off of 36 cycles and a device rule at the pins: acknowledges
       at least 0.2 us apart, each frame covered within 0.5 us (0.6 us when
       a go-back resend starts in between), one at least every 2 us. A
       retry request keeps its kind, so it cannot become an acknowledge
       inside the hold-off.
     - The device acknowledge check of every host in every case, seen
       failing with hold-offs of 20 and 60 cycles and a 2.67 us period; it
       also found the retry request that became an acknowledge in
       link_counters.
   * - F3
     - After the transmitter began to choose its next frame late, the
       design-point maximum rose to 1,445.5 ns on testbench seed 81 and
       1,393.4 ns on seed 84, and spill_latency outran its 4 ms drain.
       Neither cause was traced.
     - low
     - None in the RTL. The slowest events waited for their core's
       previous burst and for other choices of their assembler, outside
       the budget's idle-core condition, and the change shortened the
       transmitter stage by 2 to 30 ns. The drain takes 3.8 to 4.4 ms on
       seeds 131 to 134 at every commit, set by the cores' holds and the
       in-flight records, so the case drains for 8 ms.
     - runs/2026-12-21-latency-trace (release 1.0 against release 1.0
       with the change reversed, seeds 81 to 84 and 131 to 134).
   * - F4
     - One bit error in a two-bit frame type changed a frame's length and
       misframed the receiver: a type bit of an idle word, bit 142 of an
       inbound event, bit 34 of an inbound control frame, and outbound
       the type and kind bits. At a bit error rate of 1e-12 a misframed
       event that passed its checks replaced a genuine one about once in
       5 months per device inbound and once in 40 days outbound.
     - high
     - Type codes two bit errors from every other length and from the
       idle word, within the committed frame sizes: 3-bit even-weight
       codes inbound, and outbound prefixes 00, 1111, 1100000 and
       1100011, with the outbound event frame leaving out the reserved
       descriptor bits 15 and 14 (specification, Misframed frames and
       Changes from release 1.0). A bogus event is now expected once in
       5.4e10 device-years for independent errors.
     - Case type_bit_errors in CI (39 flips both ways, each caught, exact
       type and check error counts), seen failing on a two-bit decode and
       on a loose host decode (runs/2026-12-21-type-codes).
   * - F5
     - clk_link_left had 0.6 % to spare on one seed of the release run, and
       the link unit reached 186.6 to 197.2 MHz out of context against its
       200 MHz aim, limited by the retry buffer's block RAM clock-to-output
       of 4.26 ns.
     - medium
     - The retry buffer reads through the block RAM's output register in
       the same two cycles, and the transmitter registers its slot flags
       and slot write address.
     - runs/2026-12-21-link-unit-200: clk_link 209.64 to 224.16 MHz and
       rx_clk 215.70 to 238.55 MHz out of context on seeds 1 to 4. On the
       whole device clk_link_left reached 158.25, 164.61, 145.52 and
       167.20 MHz in runs/2026-12-21-release-1.1, so seed 3 misses it.
   * - F6
     - The SRAM budget's smallest margin, the write data setup at
       0.31 ns, held no stated skew between board lines.
     - medium
     - 0.1 ns of board skew, assumed, is a term of every SRAM row and a
       board rule in the user guide. No capture or forwarded-clock phase
       raises the smallest margin above 0.30 ns, because the read window
       leaves 0.61 ns over the flight range and the write data and read
       setups share 0.62 ns at 1.55 ns of flight. 0.5 ns needs flights of
       0.29 to 1.34 ns or a read capture calibrated on each board.
     - runs/2026-12-21-sram-skew and unit tests sram_controller_skew_500
       and sram_controller_skew_1500. The 0.5 ns aim is not met.
   * - F7
     - The release summary printed the trace check's count line as the
       cases' line.
     - low
     - The trace check names its line, and the summary prints both count
       lines by name and fails when either is missing, repeated or shows
       a failure.
     - runs/2026-12-21-release-summary (six logs, five of them failing
       as intended).
   * - F8
     - nextpnr keeps only the low bits of a PLL phase setting without a
       warning (FPHASE 8 is written as 0), so a simulation and the
       bitstream could disagree.
     - low
     - The testbench's PLL model reports a phase setting that the
       configuration cannot hold as an error.
     - An Icarus run with FPHASE 8 (runs/2026-12-21-sram-skew). The build
       flow does not check it.
   * - F9
     - The latency budget's rows from the append to the pop counted no
       empty pops. At the design point 63 % of pops were empty, up to 21
       in a row, and an event that met every condition visible in the
       trace waited 477 ns against 400 ns of rows.
     - medium
     - Open.
     - runs/2026-12-21-latency-trace shows the fault. Open.

Rate shaper
-----------

The plan of the rate shaper was reviewed against the requirements before
it was specified (R11 to R15). The specification then departed from the
plan in two places, and a second review, which had only the requirements,
the plan and the shaper's specification, worked cases through it (V1 to
V6). The reference model, written from the specification alone, found the
rest (M1 to M5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R11
     - A queue shaped below its arrival rate stops every host: queue 7
       carries 625 k events/s shaped to 100 k, its backlog fills the store
       in about 15 ms, every queue spills, the spill fills and credits stop
       on every link near 6.4 M events/s.
     - high
     - A slot limit on the events held by shaped queues. Above it, or
       while the spill is in use, a shaped queue without a token is held
       through the links' reject path, and the host probes it once per
       interval (specification, Rate shaper).
     - shaper_backlog: queue 7 at 62.6 k events/s (+0.17 %), the other
       queues at share 1.0000, no spill in 50 ms, about 4,119 rejects a
       link; with SLOT_LIMIT at 16,383 the fault returns (share 0.26, spill
       full). A shaped queue limited by its cores is not held (M5), so the
       cover holds for queues held back by their rate only.
   * - R12
     - One read-modify-write pipeline cannot carry the sweep and the
       debits: the round stretches by 11 % at the design point and 40 % at
       the dispatch ceiling, and the rate error follows the load.
     - high
     - Visits take every second cycle (a round of 128 cycles), debits the
       others from a FIFO of four, of which at most three ever wait.
     - Shaper unit testbench: 10 M events/s within 0.13 % with 35.8 M
       dispatch responses/s, a debit at every offset from -8 to +8 cycles
       of the visit with the state exact, never more than three debits
       waiting.
   * - R13
     - Four assemblers pop one queue on a stale eligible bit, so five
       bursts of eight pass on half a token; a disabled queue that is
       still debited falls without bound.
     - high
     - A pop is served only with a positive count and no pending debit,
       the pending debit keeps the queue out of the eligibility vector, and
       a queue at index 0 is neither refilled nor debited.
     - Shaper unit testbench, one burst from one token in 16 trials, the
       count never below -7 (-8 only after a profile change between a pop
       and its debit); conformance checked exactly on every shaped queue in
       the long reference-model run and in every top-level shaper case,
       with no violation.
   * - R14
     - Per-queue fixed-point rate, depth and count take 3,500 to 4,300 bits
       and about 350 LUT4, beyond the bar of a tenth of the unit.
     - high
     - Eight profiles hold rate and depth, with the fraction per profile,
       and each queue keeps a whole-event count and an index.
     - runs/2026-12-21-shaper-baseline and runs/2026-12-21-shaper-size.
       Not met: the unit grows by 523 LUT4 (34.2 %) against a bar of 152,
       after three attempts and the review's fixes. The whole image grows
       by 3.3 % in LUT equivalents with the link changes
       (runs/2026-12-21-release-1.1).
   * - R15
     - A depth below one round's refill loses rate (depth 4 with bursts of
       4 at 10 M events/s gives 5.6 M), and depth 0 never dispatches.
     - medium
     - The cap is the larger of the depth and one round's yield plus one.
       A rate of 0 pauses the profile, which the slot limit makes safe.
     - Shaper unit testbench: depths 0, 1, 4 and 8 at 10 M events/s within
       0.10 %, and a paused profile held above the slot limit while the
       other queues run; shaper_reconfigure pauses a profile in
       mid-traffic.
   * - V1
     - The slot count started at the enqueue, so events of shaped queues
       that went to the spill were not counted: with the spill started by
       an unshaped overload, a queue shaped to a tenth of 2.5 M events/s
       filled the spill and the store settled at the spill threshold near
       8 M events/s.
     - high
     - The hold condition is true while the spill unit is out of direct
       mode as well, and the SLOT_LIMIT rule reserves the ingress buffers
       and the crossing.
     - shaper_reconfigure reads the hold condition during a spill phase;
       the long reference-model run on the revised specification still
       fills the spill through shaped queues, for the cause in M5.
   * - V2
     - The held bit fell at every visit that made the count positive, so a
       held queue fed at 10 M events/s was open for 69 of 128 cycles and
       its backlog grew by 1.4 M events/s.
     - high
     - The held bit is set at visits from the count before the refill,
       and a debit can set it but never clear it.
     - Shaper unit testbench (held bits against its model every cycle);
       shaper_backlog keeps HELD at 4,108 to 4,143 against a limit of
       4,096.
   * - V3
     - The specification kept a served queue eligible until its debit, so
       two shaped queues at priority 3 served by other assemblers refused
       a third assembler every five cycles and starved its unshaped queue
       at priority 0.
     - high
     - The pending debit gates the eligibility register's input, as the
       plan had it; the cost is 129 LUT4.
     - Shaper unit testbench (eligibility against its model every cycle);
       refused pops in the long reference-model run fell from about 2.1 M
       to 0.38 M a seed. The review's starvation case was not run as a
       case of its own.
   * - V4
     - The cost of a held queue on its link counted per set-aside flow:
       16 flows each resent every 10 us cost 128 % of the inbound link.
     - high
     - The host sets aside every event of a rejected queue and probes the
       queue once per resend interval, so a held queue costs up to 8 % of
       the link at 10 us.
     - shaper_backlog with the probe rule: one probe every 10 us a link,
       4,118 to 4,120 rejects a link, the other queues at share 1.0000.
   * - V5
     - While the hold condition is true, every shaped queue out of tokens
       is rejected, including a queue that keeps to its rate in bursts.
     - medium
     - None; stated in the specification and the user guide, whose depth
       must cover a queue's bursts.
     - No test; listed in the README.
   * - V6
     - With bursts of one event a shaped queue delivers at most 9 M
       events/s, 10 % short of the top of the range.
     - low
     - None; the limit is stated.
     - Shaper unit testbench measures 9.000 M events/s. Not met for bursts
       of one.
   * - M1
     - The conformance bound's condition did not cover a change of a
       profile's fraction, whose carry is used up to 253 cycles later.
     - low
     - The bound needs no setting written in the 256 cycles before an
       interval.
     - The scoreboard's conformance check waits 260 cycles after any
       change; no violation in any run.
   * - M2
     - The text said both that a round's carry belongs to the next round
       and that a visit takes it as two cycles before.
     - low
     - Two carry banks, stated as built.
     - Shaper unit testbench, token yields over every window of up to 64
       rounds.
   * - M3
     - A flow counted while its queue was shaped keeps adding to HELD
       until it is idle, even after its queue moves to index 0.
     - low
     - None; stated as a limit.
     - No test.
   * - M4
     - A probe of the oldest set-aside event of a queue could overtake an
       older set-aside event of its flow that names another queue.
     - medium
     - The probe is the oldest set-aside event of the queue that has no
       older set-aside event of its flow.
     - The reference model's host order check and its planted fault
       oldest-probe. The testbench's host keys set-aside events by queue
       only, which is open.
   * - M5
     - A shaped queue whose cores, not its tokens, limit it keeps a
       positive count and is never held, so HELD has no bound: in the long
       reference-model run HELD reached 8,192, 7,197 over the limit, 88 %
       of spilled events named shaped queues and draining stopped the hosts
       for up to 51.1 ms.
     - high
     - Open. Holding on HELD alone, or counting such a backlog with the
       unshaped one, are the candidates.
     - runs/2026-12-21-refmodel-long-shaper shows the fault. Open.
