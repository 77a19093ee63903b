Reference model and scoreboard
==============================

The reference model is a transaction-level C++ model of the scheduler,
driven by random traffic from four hosts and checked by the scoreboard. The
scoreboard is a library that judges the device by what is seen at its pins:
events accepted from the hosts, burst headers and event frames reaching the
cores, completions sent by the cores and taken by the device, and links that
drop and come back. Two facts cannot be seen at the pins, the order in which
the device appends the events of one flow from different hosts and the moment
of each dispatch. A caller that can watch the flow engine passes them in, and
the scoreboard then checks order over all hosts and the size of every burst.
A caller that can watch the rate shaper also passes in its settings, its
visits and its served pops, and the scoreboard checks every shaped queue
against the conformance bound of the specification. The scoreboard is also
the scoreboard of the top-level testbench, so the model and the RTL are held
to one set of rules.

Both live in ``refmodel/``. The scoreboard is ``refmodel/checker/`` (header
``scoreboard.h``, with the conformance check in ``conformance.cpp``), the
model is ``refmodel/model/`` and the unit tests of the scoreboard are
``refmodel/tests/``.

Scoreboard
----------

Every event carries a unique 64-bit id, which the host models place in the
payload bits of the descriptor, so the device carries it unchanged. The
scoreboard keeps each event in a stream and follows it through the bursts
that carry it. With the append order given, there is one stream per flow, in
the order in which the device appended the events to the flow's list.
Without it, there is one stream per host and flow, in acceptance order. A
burst is opened by its header on a core (0 to 15), collects the event frames
that follow on that core, and is live until the core sends its completion or
the core's link drops.

Calls
~~~~~

Every call takes a time stamp in the caller's units, which the scoreboard
only copies into its reports. The C calls take the handle from
``sb_create()`` as their first argument and are plain ``extern "C"``
functions, so a testbench can reach them through DPI as well.

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - C++ call
     - C call
     - When the caller makes it
   * - ``accepted(time, id, host, flow, queue)``
     - ``sb_accepted``
     - The device has accepted the event, which the host sees as an
       acknowledge covering its frame with no reject. Calls for one host
       come in the device's acceptance order.
   * - ``appended(time, id)``
     - ``sb_appended``
     - The device has appended the event to its flow's list. This is the
       flow engine's acceptance of the enqueue operation, and calls come in
       that order. Only with the append order on.
   * - ``dispatched(time, core, tag, mark)``
     - ``sb_dispatched``
     - The flow engine has accepted the dispatch operation of the burst that
       will carry this tag to this core. ``mark`` is the value that
       ``append_mark()`` had when the operation was accepted.
   * - ``burst_header(time, core, tag, count)``
     - ``sb_burst_header``
     - A burst header for global core ``core`` has arrived.
   * - ``delivered(time, core, id)``
     - ``sb_delivered``
     - An event frame for the core has arrived.
   * - ``completed(time, core, tag)``
     - ``sb_completed``
     - The core model sends the completion of the burst with this tag.
   * - ``completion_taken(time, core, tag)``
     - ``sb_completion_taken``
     - The device has taken the completion, which the host sees as an
       acknowledge covering its frame or as the inbound number of link
       init. Only with completion acknowledgements on.
   * - ``link_down(time, host)``
     - ``sb_link_down``
     - The host's link is broken for long enough that the device ends the
       session, at the moment the host stops taking frames of the session.
   * - ``link_up(time, host)``
     - ``sb_link_up``
     - Link init has completed, after every ``completion_taken()`` that its
       inbound number implies.
   * - ``discard_point(time)``
     - ``sb_discard_point``
     - The device may have discarded every event appended so far (a core
       reset).
   * - ``finish(time)``
     - ``sb_finish``
     - The traffic has stopped and the device has drained. Returns the
       number of violations.
   * - ``shaper_profile(time, profile, integer, fraction, depth)``
     - ``sb_shaper_profile``
     - The shaper's copy of profile 1 to 7 takes I_p, F_p and D_p at the
       end of this cycle.
   * - ``shaper_queue(time, queue, index)``
     - ``sb_shaper_queue``
     - The shaper's copy of the queue's profile index takes this value.
   * - ``shaper_visit(time, queue)``
     - ``sb_shaper_visit``
     - The sweep visits the queue in this cycle.
   * - ``shaper_pop(time, queue, k)``
     - ``sb_shaper_pop``
     - A pop of the queue that was judged in cycle ``time`` was served,
       and its dispatch response carried k. Every pop may be passed, shaped
       or not. Calls for one queue come in judgement order, each before the
       second visit of the queue after its judgement.
   * - ``shaper_reset(time)``
     - ``sb_shaper_reset``
     - The core reset has ended and the shaper starts its clearing round.

If a testbench sees an event delivered or appended before the acknowledge
that covers its frame, it calls ``accepted()`` first, for that frame and for
every earlier frame of the host that the device must have accepted before
it. Frames are accepted in sequence order, so the host model knows them.

.. list-table:: Settings
   :header-rows: 1
   :widths: 30 70

   * - C++ call or option
     - Effect
   * - ``set_append_order(bool)``
     - Keep one stream per flow in the order of ``appended()``. Set it
       before the first ``accepted()``.
   * - ``set_completion_acks(bool)``
     - Decide bursts in doubt from ``completion_taken()`` and
       ``link_up()``.
   * - ``set_abort_on_first(bool)``
     - Print the first violation and call ``abort()``, for a debugger.
   * - ``set_settle_time(time)``
     - Without completion acknowledgements, the longest time from a
       completion leaving the core model to its arrival at the in-flight
       lists, retries included. The default is forever.
   * - ``set_shaper_settle_time(time)``
     - How long a queue's settings must stand before its conformance is
       judged, at least two rounds and four cycles (see Conformance). Until
       it is set, a visit is reported as a conformance violation, because
       nothing could be judged.
   * - ``set_inflight_limit(core, n)``
     - Check that the core never has more than n live bursts. Zero, the
       default, checks nothing.
   * - ``set_print_limit(n)``, ``set_log(file)``
     - Print at most n reports of each kind to the file (20 to stderr by
       default). Later ones are counted only.
   * - ``on_violation(function)``, ``sb_set_callback``
     - Call back with every report.
   * - ``ScoreboardOptions::recall``
     - Number of consumed ids kept to tell a duplicate from an unknown id
       (1,048,576).

``violations(kind)``, ``total_violations()``, ``stat(which)`` and
``reports()`` give the counts, the statistics and the first thousand
reports. ``shaper_least_slack(&slack, &queue)`` gives the least margin under
the conformance bound over every judged interval and its queue. ``append_mark()`` is the number of ``appended()`` calls so far.
``print_summary()`` prints them all.

Rules
~~~~~

An event is consumed when the burst that carries it is completed and that
completion is settled (see below). At ``finish()`` every accepted event must
have been consumed exactly once.

With the append order on, every accepted event must be appended once, and
the events of one host in one flow must be appended in acceptance order.
Within a stream, the next event a core may receive is the oldest one that is
neither consumed nor in a live burst. An event delivered ahead of an older
waiting one marks the older one as overtaken. If the overtaken event is
delivered later, that is an order violation, and if it never is, it is
reported as lost at the end. A reorder and a loss therefore each give
exactly one kind of report.

A flow is held by a burst from the burst's first delivered event until its
completion is sent or its link drops. An event of a flow held by another
burst, on another core or on the same core, is a double binding.

When a link drops, every burst of its four cores that has not been
completed is void. Its events go back to the head of their streams, and the
next delivery of each stream must start with them, in their order. They may
go to any core.

Burst size
~~~~~~~~~~

The specification's dispatch takes k = min(pending, 8), where pending is the
number of events in the flow's list when the flow engine performs the
dispatch. The scoreboard checks each burst once all its frames have arrived.
It counts the events of the flow appended before a mark that are in the
burst or still waiting, leaving out events appended before the last discard
point and events that a burst passed over, which the order and loss checks
report.

* With a dispatch mark, the check is exact: the header's count must equal
  min(8, events appended before the dispatch and waiting then).
* Without one, only bounds can be checked. The count must lie between
  min(8, events waiting when the flow's previous burst was completed or
  voided) and min(8, events appended before the header arrived), because
  the dispatch falls somewhere between the two.
* Without the append order, the size is not checked beyond the range 1 to 8.

Conformance
~~~~~~~~~~~

The specification bounds the events popped from a shaped queue over any
interval whose settings have not changed,

    events <= C_max + 7 + m x I_p + ceiling(m x F_p / 65,536)

where m is the number of the queue's visits in the interval, C_max is
max(D_p, I_p + 2) when F_p is not 0 and max(D_p, I_p + 1) when it is, and a
pop counts its k in the cycle in which it was judged. The scoreboard judges
this bound exactly, over every interval, for every queue with a profile
index other than 0.

A queue's settings are its index and its profile's I_p, F_p and D_p. A
segment of unchanged settings starts at the queue's first visit at least
the settle time after the last change of any of them, or after a shaper
reset, and ends at the next change. Intervals begin after the start visit
and end before the change, so pops in the settle time are not judged and
are counted as unchecked. The settle time covers the specification's
condition, one visit with the new settings before the interval, and the
carry of the fraction as well. A carry is made at the profile's advance with
the fraction of that moment and is used one round later, so a visit up to
two rounds after a change of F_p can still add a carry of the old fraction.
Two rounds and four cycles (260 core cycles) is enough for both.

A pop judged in the cycle of a visit counts before the visit's yield, as
the shaper judges on its state at the start of the cycle. The interval
that breaks the bound most is reported, once per segment, with its events,
visits and bound. A pop of more than eight events, a pop reported after the
check has closed the visit after it, and a visit with no settle time set
are reported as conformance violations too.

The check costs constant time a visit. With v_j the visits of a segment,
X_j the events judged before v_j and Y_j those judged at v_j or before, an
interval that holds visits v_i to v_(j-1) has X_j - Y_(i-1) events, and the
ceiling splits as floor(j F / 65,536) - floor(i F / 65,536) + [r_j > r_i]
with r_n = n F mod 65,536. The least start term, kept with the largest r
among those that reach it, decides every end exactly. A visit is closed one
visit later, so pops may be reported up to a round after their judgement.

Completions in doubt
~~~~~~~~~~~~~~~~~~~~

A completion is not final at once. The device may never take a completion
that was on the wire when the link dropped, and then it returns the burst at
the drop recovery and sends the events again. A completion that the device
has not taken when its link drops puts its burst in doubt, and every burst in
doubt must be decided before the run ends.

* With completion acknowledgements, a completion taken before ``link_up()``
  makes its burst consumed. At ``link_up()`` every burst still in doubt on
  that link is void, since link init has told the host every completion that
  the device took, and its events must be delivered again.
* A delivery of the flow before then decides the doubt early. If it is an
  event of the doubtful burst, the burst is void, otherwise consumed. The
  acknowledgements later confirm the decision: a burst found void whose
  completion was taken is a duplication, and a burst found consumed whose
  completion was not taken is a loss.
* Without acknowledgements, a completion sent less than the settle time
  before a drop puts its burst in doubt, and only the flow's next delivery
  decides it.
* A burst still in doubt at ``finish()`` is lost, and so is, with
  acknowledgements, a burst decided early whose completion was never
  confirmed either way.

.. list-table:: Violations
   :header-rows: 1
   :widths: 20 80

   * - Kind
     - Raised when
   * - double_binding
     - an event is delivered while another live burst holds its flow (once
       per burst)
   * - order
     - an event is delivered after a later event of its stream, is
       delivered before it was appended, or is appended after a later
       accepted event of its host and flow
   * - loss
     - at ``finish()``, an accepted event has not been appended or not
       consumed, or its burst is still in doubt; at ``link_up()``, a burst
       whose completion the device did not take was not delivered again
   * - duplication
     - an event is delivered while it is in a live burst, after its burst
       was completed and not voided, or after it was consumed; an event is
       appended twice; the device took the completion of a burst whose
       events it delivered again
   * - unknown_event
     - a delivered or appended id was never accepted, or was consumed
       longer ago than the recall window
   * - framing
     - an event frame arrives with no open burst or beyond the header's
       count, a header arrives before the previous burst of the core is
       full, a count is outside 1 to 8, a tag is already live on the core,
       a frame arrives for a link that is down, a completion comes before
       all events of its burst, or a burst is still short at the end
   * - mixed_flow
     - a burst carries events of two flows (once per burst)
   * - inflight_limit
     - a header arrives while the core already has its limit of live
       bursts
   * - id_reuse
     - ``accepted()`` names an id that the scoreboard still holds
   * - burst_size
     - a burst's count breaks the burst size rule above
   * - conformance
     - the events popped from a shaped queue over an interval exceed the
       conformance bound (once per segment), or the shaper calls break
       their rules above

Each report gives the kind, the time stamp, the event id, the host, the
flow, the core and, where there is one, the other core involved. A
completion whose tag matches no live burst of the core is counted in the
statistics and otherwise ignored, because completions of void bursts are
expected after a drop. The statistics count, among others, the bursts sized
exactly, within bounds and not at all, the bursts in doubt and how each was
decided, and the bursts that carry events of more than one host.

Without the append order, order between hosts in one flow is not checked and
burst sizes are not checked. Without completion acknowledgements, a device
that returns a burst in doubt and loses it passes when a later event of the
flow is delivered first.

Reference model
---------------

The model steps once per clk_core cycle (90 MHz). Each operation of the
specification is atomic in the model, and the rates of the links and of the
SRAM are enforced with budgets per cycle. It runs the scoreboard with the
append order and completion acknowledgements on. Every enqueue operation
calls ``appended()``, every dispatch calls ``dispatched()`` with the current
append mark, and a completion that reaches the device while its link is up
calls ``completion_taken()``, so every burst is sized exactly and every
burst in doubt is decided at link init.

.. list-table:: Device model
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Model
   * - Ingress buffers
     - 256 events per link. A host sends only while its buffer has room,
       at up to 12.5 M event frames/s (1.8 Gb/s).
   * - Reject
     - The orphan vector, ORed with the held bits of 19 cycles before, is
       checked when the host sends. The host rule is in the traffic table.
   * - Enqueue
     - One event a cycle from the four buffers in turn, or one refill or
       parking move.
   * - Store
     - 8,192 slots with next pointers, handed out from a never-used counter
       and then from the free list. A completion splices its chain onto the
       free list.
   * - Flow table
     - State, owner, queue, head, tail and pending per flow. Enqueue,
       dispatch, complete and return as in the Operations section of the
       specification. Dispatch and its write-back are one step.
   * - Queue lists
     - 64 ready lists, an eligibility vector and a 2-bit priority per
       queue.
   * - Assemblers
     - One per link, at most one dispatch a cycle, round robin over its
       cores, highest priority level first, round robin over the queues of
       a level.
   * - In-flight records
     - Eight per core within the core's limit. The tag holds the epoch,
       the record and a 4-bit generation.
   * - Transmitters
     - A frame queue per core, served round robin at frame boundaries at
       2.4 Gb/s (32 bits a header, 144 an event).
   * - Completions
     - Dropped and counted when the record is not in use, or the epoch or
       generation differs.
   * - Drop recovery
     - Runs 100 us after the link breaks, in the order of the Drop
       recovery section: cores not live, frames flushed, records returned,
       epoch incremented.
   * - Spill
     - Direct, spilling and draining modes. Spill writes are paced at
       11.7 M events/s and refill reads and parking moves at 23.3 M
       events/s. The spill FIFO and the parking FIFO share the SRAM's
       131,072 places.
   * - Rate shaper
     - Rounds of 128 cycles from cycle 0. In an even cycle R the queue R/2
       is visited (profile change with the count loaded with the depth, or
       the yield clamped to the cap), in cycle R = p profile p's
       accumulator advances, and in an odd cycle the oldest debit whose
       response came before it is applied. A pop is allowed when the
       applied index is 0, or the count is positive and no debit of the
       queue is pending. The dispatch response, and with it the debit,
       comes six cycles after the pop. The count is checked against -8 to
       31 at every visit and debit. The carries of round n are taken over
       at R = 0 of round n + 1, so every visit of a round uses the same
       carry.
   * - Eligibility and refused pops
     - An assembler chooses among queues that are not empty and whose
       bit in the shaper's part of queue_eligible is set. That part is a
       register loaded at the end of every cycle with M_q and not (P_q or
       S_q), where M_q takes a visit's or debit's result at the end of the
       following cycle and P_q falls at the end of the cycle after the
       debit, so a change shows three cycles after it, as in the
       specification. Every assembler of one cycle chooses from the same
       register, so a second assembler on the queue that another has just
       popped is refused. A refused pop leaves the queue to the other
       choices of that assembler for five cycles.
   * - Slot limit
     - HELD counts the events of counted flows from their enqueue to the
       completion of their burst. The hold condition, HELD above the limit
       or the spill out of direct mode, passes two registers. A visit sets
       or clears the held bit from the count before its refill, and a debit
       can only set it. The links see the held bits 19 cycles late (one
       register and a crossing of 0.2 us). The spill and parking rules see
       the orphan vector alone.

.. list-table:: Traffic
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Model
   * - Load phases
     - Normal phases of 2 to 8 ms offer 3.6 to 7.2 M events/s per host.
       Overload phases of 0.3 to 1.5 ms offer the full link rate, and in
       three of ten of them the cores work three times slower.
   * - Flows
     - 30 % of events go to 32 hot flows, 40 % to 512 warm flows and the
       rest to any of the 8,192. Each flow has a usual queue, and 1 % of
       events name a random queue instead (``--other-queue``).
   * - Queues
     - Random priorities. Queues 0 to 31 are served by cores of two hosts,
       queues 32 to 63 by cores of one host only, so a drop orphans them.
   * - Cores
     - An in-flight limit of 8 (seven cores in ten) or 1 to 7. A burst is
       completed 50 to 250 cycles plus k times 100 to 250 cycles (times 0.5
       to 1.5) after its last frame, so completions come in random order
       within and across cores.
   * - Completion path
     - 20 to 60 cycles to the device, with 2 % retried for another 4 to
       8 us. Completions on the wire or sent while the link is down are
       resent after link init and are stale.
   * - Drops
     - Each link drops after an exponential gap with a mean of 15 ms and
       stays down 110 us to 2.1 ms.
   * - Board controller
     - 20 to 500 us after a recovery it lends each orphaned queue to one or
       two cores of a live host, and 20 to 500 us after link init it takes
       lent queues back from the borrowers. It waits while the masks are
       frozen.
   * - Trains
     - With ``--train-length L`` each host interleaves ``--trains T``
       trains (4). Each event goes to a random train, and a finished train
       starts again on a newly drawn flow with 1 to 2L - 1 events (mean L).
       The events of a train arrive faster than one core can take them, so
       they coalesce into larger bursts. Nine-event trains give a mean
       burst of about four.
   * - Set-aside events
     - After a reject of an event of queue q the host sets aside every
       unaccepted event of q and every later event of their flows. It
       probes q at most every 10 us (``--probe-us``) with the oldest
       set-aside event of q that heads its flow's set-aside events, and
       after an accepted probe puts the events of q and those behind them
       in their flows back at the front of its queue, in their order. A
       probe costs one event frame of the inbound budget, and the go-back
       behind a reject is not modelled.
   * - Shaper settings
     - Half of the queues start in a random profile of 1 to 7. Each rate
       is drawn as slow (F_p of 4,000 to 40,000, about 43 k to 430 k
       events/s) in one draw in ten, I_p of 1 or 2 in four, and I_p of 2
       to 15 otherwise, with F_p and the depth random. The slot limit
       starts at 512 to 4,096. Every 500 us on average the board controller
       draws a profile again (two in five), moves a queue to a random index
       (two in five), pauses a profile with a rate of 0 until it is drawn
       again (one in twenty) or writes a slot limit of 256 to 4,096. When
       generation ends, every paused profile is set to one event a round,
       so the backlog drains.

The model leaves out the frame-level link protocol (alignment, sequence
numbers, check codes, retry, credits in flight), which the Murphi message
model covers, and the cycle timing of the flow engine with its bypasses,
which the Murphi pipeline model covers. It also leaves out the store reader
and ECC, resets of single domains, the management unit and the latency
target. A core reset discards events by design, so the scoreboard would
report them as lost. Of the shaper it leaves out the register crossings and
the cycles in which a visit reads ahead, the choice pipeline of the
assemblers (a choice and its pop fall in one cycle, so a pop is refused
only when another assembler took the queue in the same cycle or a profile
change left it without a token), the limit of one dispatch response a cycle
(the model's debit queue has no bound, and its deepest wait is reported),
SHAPER_STATUS, and the clearing round after a core reset.

Model choices
~~~~~~~~~~~~~

The specification leaves the following open, and the model decides them as
shown. The testbench and the RTL should make the same choices or say where
they differ.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Question
     - Choice in the model
   * - a core whose mask has no eligible queue
     - The assembler skips it like a core without room.
   * - a burst in preparation
     - A core has one while more than two of its frames wait for the
       transmitter.
   * - spill and refill thresholds
     - Spilling starts below 512 free slots. The store has room from 4,096
       free slots, and refill pauses at 512 or fewer.
   * - mode changes not in the table
     - Spilling returns to direct when the store has room and the spill
       FIFO is empty. Draining never returns to spilling.
   * - parking FIFO size
     - The spill FIFO alone takes the whole SRAM (131,072 events of four
       words), so the two FIFOs share it and spill writes stop when both
       together are full.
   * - a parking pass with a full store
     - A pass starts only when the store has more than 512 free slots. An
       event that could enter but finds no slot stays, and another pass
       follows.
   * - what a pass holds
     - Ingress, spill writes and refill reads all wait for the pass.
   * - how a host learns that a queue is served again
     - By its probes. Neither reassignment nor link init resends
       set-aside events.
   * - a queue whose oldest set-aside event follows an older set-aside
       event of its flow that names another queue
     - The probe is the oldest set-aside event of the queue that heads
       its flow's set-aside events. With none, the queue waits for the
       next interval. Sending the oldest event itself would overtake the
       older event of its flow.
   * - in-flight limit n
     - A core uses records 0 to n - 1.
   * - shaper writes
     - Take effect in the shaper's copy at once, so a visit uses the
       values of its own cycle.

Events of orphaned queues
~~~~~~~~~~~~~~~~~~~~~~~~~

``--spill-orphan`` selects what happens to an event of an orphaned queue
that reaches the head of the spill FIFO.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Rule
     - Behaviour
   * - tail
     - It is written back at the spill tail, as in the plan.
   * - park
     - It moves to the parking FIFO, as does every spill-head event of a
       flow whose parked bit is set, as the Spill section of the
       specification states.
   * - park-all
     - As park, and in direct mode an event from an ingress buffer whose
       flow has its parked bit set moves to the parking FIFO too. This is
       the default.

Under park, an event of a parked flow that waited in an ingress buffer
while the spill drained, or that names another queue than the orphaned
one, enters the store directly and overtakes the flow's parked events.
Park-all closes that path, because every way into the store then honours
the parked bit.

Running
-------

``make -C refmodel`` builds the library, the model and the unit tests into
``build/refmodel`` (set ``BUILD`` to change it).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``test``
     - the scoreboard unit tests, ending in ``N passed, N failed``
   * - ``smoke``
     - 2 million events on seed 1 (``SEED``, ``EVENTS``)
   * - ``planted``
     - each planted fault in a run of 300,000 events, which must fail
   * - ``spill-rules``
     - the three spill rules on seed 2 without the shaper, where tail and
       park must fail and park-all must pass
   * - ``check``
     - ``test``, ``smoke`` and ``planted``
   * - ``long``
     - seeds 11, 12 and 13 side by side, 100 million events each
       (``LONG_SEEDS``, ``LONG_EVENTS``)

``smoke``, ``planted`` and ``long`` run trains of nine events, four a host
(``TRAFFIC``), for a mean burst close to four.

.. list-table:: Model options
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Effect
   * - ``--seed N``, ``--events N``
     - seed (1) and events generated (2,000,000)
   * - ``--no-drops``, ``--no-overload``, ``--no-orphans``,
       ``--no-hot-flows``
     - turn off link drops, overload phases, queues served by one host
       only, and hot and warm flows
   * - ``--train-length N``, ``--trains N``
     - mean events in a train of one flow (1, no trains) and trains each
       host interleaves (4)
   * - ``--ordered-completions``
     - each core completes its bursts in the order it received them
   * - ``--drop-interval-us N``
     - mean gap between drops of one link (15,000)
   * - ``--spill-threshold N``, ``--refill-threshold N``
     - free slots below which spilling starts (512) and from which the
       store has room (4,096)
   * - ``--spill-orphan RULE``
     - tail, park or park-all (park-all)
   * - ``--no-shaper``
     - leave every queue unshaped and write no shaper register, as in the
       first release
   * - ``--shaper-change-us N``, ``--slow-profiles N``
     - mean gap between shaper writes (500) and the percentage of profile
       draws in the slow band (10)
   * - ``--probe-us N``
     - a host's resend interval for each queue with set-aside events (10)
   * - ``--other-queue N``
     - events in a thousand that name a random queue rather than their
       flow's usual one (10)
   * - ``--plant FAULT``
     - plant one fault: ``double-binding`` binds the flow of a delivered
       burst to a second core, ``reorder`` swaps the first two events of a
       burst, ``loss`` frees one burst at a drop instead of returning it,
       ``duplication`` sends the first event of a burst twice,
       ``host-reorder`` swaps two neighbouring events of different hosts in
       a burst, ``short-burst`` takes one event fewer than min(pending, 8),
       ``doubt-loss`` frees, at a drop, a burst whose completion the core
       had sent but the device had not taken, ``lost-debits`` drops every
       debit after the first 2,000 shaped pops, ``oldest-probe`` lets one
       host probe a queue with its oldest set-aside event even where an
       older set-aside event of the same flow names another queue
   * - ``--abort-on-first``
     - abort at the first violation
   * - ``--progress N``
     - accepted events between progress lines (10,000,000, 0 for none)

The model prints a progress line as it runs and a summary of the model's
and the scoreboard's counts at the end.

.. list-table:: Exit status
   :header-rows: 1
   :widths: 15 85

   * - Status
     - Meaning
   * - 0
     - drained with no violation and no internal error
   * - 1
     - violations, an internal inconsistency of the model, or a host
       that had a flow's events accepted out of the order it made them
   * - 2
     - the device stopped moving for 50 ms of model time, or a bad option
   * - 3
     - a planted fault found no place to go in

Testbench probes
----------------

The top-level testbench feeds the conformance check from probes in
``tb/tb_top.sv``, in builds with probes only. The times are those of the
clk_core edge that samples each signal.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signal
     - Use
   * - ``core.lists.profile_write``, ``profile_number``, ``profile_data``
     - ``shaper_profile()`` for every write of the shaper's copy
   * - ``core.lists.queue_profile_write``, ``queue_profile_word``,
       ``queue_profile_data``
     - ``shaper_queue()`` for each of the eight queues of the word
   * - ``core.lists.reset``
     - ``shaper_reset()`` in the first cycle after it falls
   * - ``core.lists.shaper.visit_cycle``, ``visit_queue``
     - ``shaper_visit()``, and an ERROR line when the sweep differs from
       the round counted from the reset (queue R/2 in every even cycle)
   * - ``core.pop_valid``, ``pop_ready``, ``pop_queue``, ``pop_done``,
       ``pop_empty``
     - a grant, judged at the next edge, and its result three cycles after
       the grant
   * - ``core.resp_valid``, ``resp_count``, ``resp_queue``
     - ``shaper_pop()`` with the judgement time of the port's served pop
       and k, and an ERROR line for a response that matches no served pop

The settle time is 260 cycles of 90 MHz. Every top-level case runs the
check, and it judges any queue that a case puts in a profile.

Results
-------

The runs below were made at commit dc8ddb2, with the model and hosts of
the revised Rate shaper section, and are recorded in
runs/2026-12-21-refmodel-long-shaper, section Revised specification.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Result
   * - ``make -C refmodel test``
     - 58 passed, 0 failed.
   * - ``make -C refmodel planted``
     - Every planted fault caught, lost-debits as conformance 25, and the
       new oldest-probe as 10 host order errors with no scoreboard
       violation, because the scoreboard takes the acceptance order as the
       flow's order.
   * - ``make -C refmodel long``
     - 300 million events on three seeds with half of the queues shaped,
       profile, queue, pause and slot limit writes, drops, spill and
       orphaned queues. No violation, no host order error, every burst
       sized exactly, 21.0 to 21.6 million shaped pops a seed judged with a
       least slack of 0, and refused pops down from about 2.1 million to
       about 0.38 million a seed, in 14 min 1 s on three cores. HELD still
       reached the whole store and exceeded SLOT_LIMIT by up to 7,197, the
       spill still filled, 88 % of it with events naming shaped queues,
       and the longest drain was 51.1 ms (see the run record).

The shaper runs below were made at commit 09e64b0 (the model) and 7872a50
(the testbench), and are recorded in runs/2026-12-21-refmodel-long-shaper.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Result
   * - ``make -C refmodel test``
     - 58 passed, 0 failed. The fourteen conformance tests drive a bucket
       written from the specification cycle by cycle: it meets the bound,
       reaches it with no slack, and breaks it by one event with one debit
       short, which is reported once.
   * - ``make -C refmodel planted``
     - Every planted fault caught, each as its own kind only, and
       lost-debits as conformance 21 (one a segment).
   * - ``make -C refmodel long``
     - 300 million events on three seeds with half of the queues shaped,
       about 7,500 profile and 6,800 queue writes, 800 pauses and 2,500 slot
       limit writes a seed, drops, spill and orphaned queues. Every burst
       sized exactly, every burst in doubt decided, 21.6 to 21.9 million
       shaped pops a seed judged against the bound with a least slack of 0,
       and no violation, in 11 min 18 s on three cores. HELD reached the
       whole store on every seed (see the run record).
   * - case shaper_probe (testbench)
     - 399 served pops in 10 segments judged, least slack 0, passes. With
       the shaper's debit made one event short in a copy of the RTL, 7
       conformance violations and the case fails.

The earlier runs below were made at commits 4148a13 and 3897d52, with the
first release's traffic, and are recorded in
runs/2026-12-21-refmodel-long-coalescing.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Result
   * - ``make -C refmodel test``
     - 44 passed, 0 failed. Each of the sixteen new tests plants a violation
       of a new check, among them two hosts' events reordered in a flow, a
       short burst and a burst lost while in doubt, and expects exactly its
       report.
   * - ``make -C refmodel planted``
     - Every planted fault caught, each as its own kind only:
       double_binding 1, order 1, loss 2, duplication 1, and for the new
       ones host-reorder order 1, short-burst burst_size 1, doubt-loss
       loss 8 (a burst of eight). With ``--no-append-order``, host-reorder
       and short-burst pass.
   * - ``make -C refmodel spill-rules``
     - tail 671 and park 648 order violations, each reported at the append
       that breaks the host's acceptance order, park-all none.
   * - ``make -C refmodel long``
     - 300 million events on three seeds with trains of nine, mean bursts
       of 3.91, 4.02 and 3.89, drops, overload and spill episodes, orphaned
       queues and random completion order. Every burst sized exactly, 1.46
       to 1.60 million bursts per seed carried events of more than one host,
       every burst in doubt decided, and no violation, in 9 min 50 s on
       three cores.
