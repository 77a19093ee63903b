Reference model long run with the rate shaper, 2026-12-21
==========================================================

The reference model now carries the rate shaper of the specification
(section Rate shaper): seven profiles, a bucket and an applied index per
queue, the sweep of one visit every second cycle, the profile accumulators,
pops allowed only on a positive count with no pending debit, debits six
cycles after the pop in the cycles that the sweep leaves free, the slot
limit with held queues rejected at the links through the orphan path, and
no refund for events that a drop recovery returns. The scoreboard judges
every shaped queue against the specification's conformance bound

    events <= C_max + 7 + m x I_p + ceiling(m x F_p / 65,536)

over every interval of unchanged settings, exactly, beside the checks of the
earlier runs: no flow held by two cores, order within every flow over all
hosts, every burst sized exactly, and no event lost or duplicated.

The traffic is that of runs/2026-12-21-refmodel-long-coalescing (trains of
nine, four a host, drops, overload phases, spill, orphaned queues lent to
other hosts) with the shaper on. Half of the queues start in a random
profile. One profile draw in ten is slow (43 k to 430 k events/s, below a
busy queue's arrival rate), four in ten have I_p of 1 or 2, and the rest I_p
of 2 to 15. Every 500 us on average the board controller redraws a profile,
moves a queue to another index (0 included), pauses a profile with a rate of
0, or writes a slot limit of 256 to 4,096. The model was built from commit
09e64b0 with g++ 12.4.0 at -O2, and you repeat the run with::

    make refmodel-long

which runs ``refmodel --seed S --events 100000000 --train-length 9
--trains 4`` for S = 11, 12 and 13. The three processes took 11 min 18 s of
wall time together (660 s, 639 s and 678 s each) on a shared machine.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Count
     - Seed 11
     - Seed 12
     - Seed 13
   * - model time (ms)
     - 8,564
     - 8,245
     - 8,482
   * - accepted, appended and consumed
     - 100,000,000
     - 100,000,000
     - 100,000,000
   * - bursts, mean size, sized exactly
     - 25,011,661, 4.00, 25,004,651
     - 24,776,274, 4.04, 24,769,072
     - 25,271,290, 3.96, 25,262,327
   * - drops, bursts returned (events)
     - 2,076, 22,779 (106,706)
     - 2,113, 24,653 (116,374)
     - 2,184, 26,640 (119,838)
   * - bursts in doubt, returned, unresolved
     - 880, 880, 0
     - 990, 990, 0
     - 999, 999, 0
   * - spill episodes, spilled, spill peak
     - 1,616, 23,046,737, 131,072
     - 1,739, 21,865,115, 131,072
     - 1,432, 19,973,702, 131,072
   * - shaper writes: profile, queue, pauses, slot limit
     - 7,500, 6,913, 822, 2,465
     - 7,297, 6,757, 788, 2,503
     - 7,614, 6,787, 826, 2,532
   * - shaped pops (events), refused pops
     - 21,839,068 (88,135,674), 2,156,682
     - 21,610,127 (88,019,100), 1,953,441
     - 21,926,240 (87,623,068), 2,290,528
   * - pops judged for conformance (events)
     - 21,819,203 (88,036,662)
     - 21,590,565 (87,920,793)
     - 21,905,406 (87,520,439)
   * - segments of unchanged settings, interval ends judged
     - 64,654, 300,346,444
     - 63,225, 290,584,778
     - 64,843, 287,471,680
   * - least slack under the bound
     - 0 (queue 5)
     - 0 (queue 52)
     - 0 (queue 45)
   * - count range
     - -8 to 31
     - -8 to 31
     - -8 to 31
   * - slot limit episodes, HELD peak
     - 31,147, 8,192
     - 34,127, 8,192
     - 35,029, 8,192
   * - rejected
     - 35,164,706
     - 32,809,734
     - 37,419,353
   * - violations, internal errors of the model
     - 0, 0
     - 0, 0
     - 0, 0

A slack of 0 means that some queue took exactly the bound over some
interval, so the bound is met and is tight in the model. Pops judged for
conformance are the shaped pops less those within the settle time of 260
cycles after a change (about 20,000 a seed). The count reached -8 where a
queue changed profile between a pop and its debit, which the specification
allows once.

The slot limit and the spill
----------------------------

The slot limit did not keep the store for the unshaped queues. HELD reached
the whole store (8,192) on every seed, a queue was held in 87 % of the
cycles of seed 11, every seed filled the spill, and the longest drain
stopped the hosts for 48.9 ms (seed 11). Nearly a quarter of the counted
enqueues came from the spill (20,644,174 of 88,130,632 on seed 11). Events
of shaped queues go to the spill uncounted during an overload, come back
counted, and then leave only at their queue's rate, so a slow queue holds
store slots that the refill needs, and draining waits for it. The same
2-million-event run on seed 1 took 234.7 ms of model time with one profile
draw in ten slow and 86.6 ms with none, against 88.8 ms with the shaper off,
with a longest drain of 19.3 ms against 0.2 ms. Every event was still
delivered in order and the bound held, so this is a loss of rate, the
failure of finding R11 coming back through the spill. The specification
counts events in the spill only when they come back (section Slot limit).

Planted faults and unit tests
-----------------------------

``make -C refmodel planted`` gained ``lost-debits``, which drops every debit
after the first 2,000 shaped pops. On seed 1 with 300,000 events the model
exits with status 1 and 21 conformance violations, one a segment, and no
other kind::

   scoreboard: conformance at 45132: ... queue 38: 329 events popped in an interval with 233 visits, bound 314 (C_max + 7 = 19, rate 1 + 17367/65536, depth 12)

``make refmodel-test`` gave 58 passed, 0 failed. Fourteen tests are new. A
bucket stepped cycle by cycle as the specification describes, greedy with
bursts of eight, meets the bound for depths 0, 1, 4, 8 and 31 and five
fractions, and reaches it with no slack at depth 31
(clean_greedy_reaches_bound). The same bucket with one debit short by one
event breaks it by exactly one event and is reported once
(fault_short_debit), and pops served while a debit is pending break it
(fault_pop_while_pending). clean_exact_edge passes at the bound and fails one
event above it, clean_pop_at_visit shows a pop in the cycle of a visit
counted before its yield, and a pop reported late, a burst of nine and
visits with no settle time are each reported.

The check on the RTL
--------------------

The testbench's shared scoreboard takes the same calls from probes of the
shaper (see the reference model document, Testbench probes), at commit
7872a50 with the shaper RTL of b9f6e8e merged. Case shaper_probe (in
tests/cases, not in CI) sends 6 M events/s a host into queues 0 to 7, six
of them shaped from the start, and changes a profile and two queue indices
in mid-traffic. It passes with 399 served pops judged in 10 segments and a
least slack of 0, so the RTL meets the bound exactly. A copy of the RTL
whose debit leaves the count one event higher (``new_count = sum[5:0] +
6'd1`` in the debit cycle of queue_shaper) fails it, built apart and not
committed::

   scoreboard: conformance at 74331111: ... queue 0: 26 events popped in an interval with 2 visits, bound 17 (C_max + 7 = 15, rate 1 + 0/65536, depth 8)
   FAIL shared scoreboard: 7 violations, flow order from the append probe, burst sizes 1117 exact, 0 bounded, 0 unchecked

``make tb-smoke`` passed all 19 CI cases with the probes in (no FAIL line,
7 min 11 s with one build job), and in none of them
did the sweep leave the schedule counted from the core reset.

Not checked
-----------

The model is transaction-level. It does not model the register crossings,
the read-ahead of a visit, the three cycles before an eligibility bit
shows a change, the flow engine's limit of one dispatch response a cycle
(its debit queue waited up to 10 deep), SHAPER_STATUS, core resets and the
clearing round, or latency. The slot limit is not judged by the scoreboard,
only used: HELD is checked against the completions at the end (it must
return to 0) and never to fall below 0. The delivered rate of each shaped
queue against its setting is not measured. The conformance check judges
intervals from the first visit 260 cycles after a change, so the first
rounds after a change are not judged.

Revised specification
---------------------

The Rate shaper section of the specification was revised after the run
above. The model now holds shaped queues while HELD is above SLOT_LIMIT or
the spill unit is out of direct mode, through two registers. A visit sets
or clears a queue's held bit from the count before its refill, and a debit
can only set it. The assemblers choose from a registered vector that keeps
a served queue out from its pop until the cycle after its debit, and the
links see the held bits 19 cycles late. The hosts follow the probe rule of
the interface document: after a reject of queue q a host sets aside every
unaccepted event of q and every later event of their flows, probes q with
one event at most every 10 us, and resends the rest when the probe is
accepted. The host checks that each flow's events are accepted in the
order it made them, because the scoreboard takes the acceptance order as
the flow's order and so cannot see a host that reorders. The conformance
check is unchanged, since the revised condition (no setting written in the
256 cycles before the interval) is covered by its wait of 260 cycles.

The model was built from commit dc8ddb2 with g++ 12.4.0 at -O2, with the
same ``make refmodel-long`` and traffic as above. The three processes took
14 min 1 s of wall time together on a shared machine.

.. list-table::
   :header-rows: 1

   * - Count
     - Seed 11
     - Seed 12
     - Seed 13
   * - model time (ms)
     - 8,647
     - 8,360
     - 8,218
   * - accepted, consumed
     - 100,000,000
     - 100,000,000
     - 100,000,000
   * - bursts, mean size, sized exactly
     - 24,759,406, 4.04, 24,758,856
     - 24,328,599, 4.11, 24,328,035
     - 24,841,066, 4.03, 24,840,521
   * - drops, bursts in doubt returned, unresolved
     - 2,135, 937, 0
     - 2,077, 948, 0
     - 2,124, 917, 0
   * - spill episodes, spilled (naming a shaped queue), peak
     - 1,820, 27,787,048 (24,393,824), 131,072
     - 2,147, 26,661,768 (23,478,859), 131,072
     - 1,897, 24,544,148 (21,695,150), 131,072
   * - longest drain
     - 43.0 ms
     - 51.1 ms
     - 43.0 ms
   * - shaper writes: profile, queue, pauses, slot limit
     - 7,581, 6,911, 841, 2,649
     - 7,514, 6,697, 835, 2,544
     - 7,546, 6,558, 820, 2,484
   * - shaped pops (events), refused pops
     - 21,532,987 (87,931,889), 369,926
     - 20,987,709 (87,238,256), 390,599
     - 21,635,880 (87,985,405), 394,808
   * - pops judged for conformance, least slack
     - 21,513,112, 0 (queue 53)
     - 20,967,066, 0 (queue 52)
     - 21,614,206, 0 (queue 24)
   * - count range
     - -8 to 31
     - -8 to 31
     - -7 to 31
   * - HELD peak, most above SLOT_LIMIT (limit then)
     - 8,192, 7,164 (517)
     - 8,192, 7,106 (468)
     - 8,192, 7,197 (484)
   * - counted enqueues from the spill
     - 24,594,133 of 87,951,332
     - 23,654,839 of 87,243,806
     - 21,843,300 of 87,978,932
   * - rejected, probes accepted
     - 16,132,050, 982,308
     - 17,954,243, 1,090,518
     - 17,749,098, 1,167,100
   * - set-aside peak of a host (queues)
     - 86,255 (49)
     - 76,333 (48)
     - 92,820 (47)
   * - violations, internal and host order errors
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - wall time
     - 841 s
     - 799 s
     - 788 s

.. list-table:: Before and after the revision, seeds 11 to 13
   :header-rows: 1

   * - Figure
     - Specification of afd4dc6
     - Revised specification
   * - HELD peak
     - 8,192 on every seed
     - 8,192 on every seed
   * - HELD above SLOT_LIMIT, most
     - not measured
     - 7,106 to 7,197, against 1,152
   * - refused pops
     - 1,953,441 to 2,290,528
     - 369,926 to 394,808
   * - spilled events
     - 19,973,702 to 23,046,737
     - 24,544,148 to 27,787,048
   * - counted enqueues from the spill
     - about a quarter
     - about a quarter (21.8 to 24.6 million)
   * - longest drain
     - 48.9 ms (seed 11)
     - 51.1 ms (seed 12)
   * - violations
     - 0
     - 0

Refused pops fell by about a factor of five, because the pending mark now
keeps a served queue out of the choice. The remaining refusals come from two
assemblers that choose one queue in the same cycle and from profile changes.
The model does not have the assemblers' choice pipeline, so the RTL can see
more of them.

The slot limit still does not keep the store. HELD rose to 8,192 and
exceeded SLOT_LIMIT by up to 7,197 events, against the 1,152 that the
specification allows (ingress buffers, register slices, the enqueue
pipeline and the crossing). The spill still filled through shaped queues
(88 % of the spilled events named a shaped queue), and draining
stopped the hosts for up to 51.1 ms. The cause lies in the hold rule, which
holds only a shaped queue whose count is not positive. A shaped queue whose
pops are limited by its cores rather than by its tokens keeps a positive
count, is never held, and adds its whole backlog to HELD. In this traffic
such backlogs come from the hosts themselves. While the spill is out of
direct mode every shaped queue out of tokens is held, the hosts set aside
thousands of events (up to 92,820 on one host), and when the queues are
released the hosts resend them at the link rate into queues that now have
tokens. The store fills, the spill starts, and the queues are held again.
The specification's sum for SLOT_LIMIT counts the backlog B of unshaped
queues only, so it does not cover this.

On seed 1 with 2 million events the model took 153.3 ms of model time,
with a longest drain of 18.8 ms and 191,539 of 263,240 spilled events
naming a shaped queue. The same run with ``--no-shaper`` took 85.2 ms,
with a longest drain of 0.14 ms. The earlier record gave 234.7 ms and 19.3 ms
for the shaped run.

Not checked
~~~~~~~~~~~

The scoreboard still does not judge the slot limit, so HELD above its
bound fails no run. The choice pipeline of the assemblers, the read-ahead of
a visit and the core reset are still not modelled. A probe costs one event
frame in the model, not the go-back of up to 800 ns that the specification
charges, so the link cost of held queues is not measured. Each host probes
every 10 us whatever the number of its held queues (the interface
document asks for 8 us times that number when it is longer).
