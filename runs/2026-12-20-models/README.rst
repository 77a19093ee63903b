Protocol model runs, 2026-12-20
===============================

This run checked the link protocol model and the flow-engine pipeline
model with rumur v2025.02.02, the verifiers compiled by gcc 12.4.0 at
``-O2 -mcx16``, on a shared machine with three threads a run. You repeat
it with::

    make model
    make -C model extended

The models and their runs are described in the protocol models document.
``make model`` took 521 s of wall time, of which 174 s were checks of the
pipeline model and 188 s checks of the link model, the rest being the
compilation of 22 verifiers, three at a time. The extended run took 205 s,
177 s of it checking.

Results
-------

.. list-table:: Runs
   :header-rows: 1
   :widths: 36 12 13 9 30

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Result
   * - pipeline
     - 5,398,198
     - 16,702,510
     - 109.0
     - pass
   * - pipeline_no_two_ahead_bypass
     - 521
     - 629
     - 0.0
     - stopped as expected: flow appended twice
   * - pipeline_no_one_ahead_bypass
     - 161
     - 161
     - 0.0
     - stopped as expected: flow appended twice
   * - pipeline_writeback_when_emptied
     - 82,844
     - 239,535
     - 3.9
     - stopped as expected: lists consistent when the pipeline is empty
   * - pipeline_return_without_tail
     - 118,948
     - 326,533
     - 4.6
     - stopped as expected: lists consistent when the pipeline is empty
   * - pipeline_complete_without_append
     - 466,616
     - 1,217,284
     - 18.5
     - stopped as expected: deadlock
   * - pipeline_writeback_releases_flow
     - 941,155
     - 2,694,113
     - 37.1
     - stopped as expected: one holder per flow
   * - pipeline_r3_enqueue_1_after
     - 3,700
     - 7,357
     - 0.1
     - stopped as expected: witness
   * - pipeline_r3_enqueue_2_after
     - 6,733
     - 15,652
     - 0.2
     - stopped as expected: witness
   * - pipeline_r3_enqueue_3_after
     - 10,202
     - 25,362
     - 0.3
     - stopped as expected: witness
   * - link_reject
     - 127,673
     - 502,113
     - 3.6
     - stopped as expected: reject names a frame that is not a sent event
   * - link_reject_host_drops_unmatched
     - 168,690
     - 676,838
     - 4.9
     - stopped as expected: acknowledge names an inbound number the host never sent
   * - link_reject_toggle
     - 6,814,280
     - 37,972,776
     - 98.1
     - pass
   * - link_drop
     - 2,946,017
     - 12,926,263
     - 36.4
     - pass
   * - link_restart
     - 3,401,735
     - 14,887,157
     - 42.6
     - pass
   * - link_drop_early_timers
     - 17,663
     - 53,818
     - 0.5
     - stopped as expected: frame outside a session
   * - link_drop_no_grant
     - 2,123
     - 5,415
     - 0.1
     - stopped as expected: some progress is possible until every event is consumed
   * - link_drop_no_flush
     - 9,218
     - 24,304
     - 0.2
     - stopped as expected: burst that the device does not hold
   * - link_drop_record_kept
     - 338
     - 685
     - 0.0
     - stopped as expected: one holder per flow
   * - link_drop_return_to_tail
     - 37,786
     - 112,529
     - 1.1
     - stopped as expected: event consumed ahead of an earlier event of its flow
   * - link_drop_host_keeps_numbering
     - 8,277
     - 22,426
     - 0.2
     - stopped as expected: acknowledge names an outbound number the device never sent
   * - link_loss_no_sequence_check
     - 148
     - 248
     - 0.0
     - stopped as expected: event accepted twice
   * - link_drop_reject_toggle (extended)
     - 11,561,196
     - 62,106,308
     - 177.3
     - pass


Every run gave its expected result. A state of the link model takes 698
bits and one of the pipeline model 369 bits. The passing runs hit every
cover property that applies to them, among them an enqueue one, two, and three
or more cycles behind a dispatch that took every pending event (62,660,
58,964 and 319,480 states), a stale completion at the head of the
completion FIFO after a link drop (452,564 states), and flow 0 bound
to core 1 while link 0 recovers (365,568 states).

Reject fault
------------

Run ``link_reject``, the link model as specified with orphan changes,
stops after 23 steps on a reject that named a frame the host no longer had. A lost
acknowledge leads the host to resend event 0, the device discards the
copy and owes a retry request, and that retry request reaches the host
after it has sent event 1, so event 1 goes out twice. The device rejects
the first copy, the host sets event 1 aside and gives its number to the
next frame, and the device rejects the second copy too. With the host
ignoring such a reject the run instead accepts the set-aside event
(``link_reject_host_drops_unmatched``). The verifier reported::

    Assertion failed: /work/main/build/model/link_reject.m:823.9-90: reject
    names a frame that is not a sent event
    127673 states, 502113 rules fired in 4s.

The fault lies in the reject rule of the specification. The reject toggle
described in the protocol models document removes it in the model
(``link_reject_toggle`` and the extended ``link_drop_reject_toggle``).

Cutting the link model down
---------------------------

The first form of the link model had both hosts sending events, three
frames in flight a direction, a frame per burst event, the first link
init in the run, losses, drops and restarts together, and every queue open
to orphaning. It passed 52 million states in ten minutes without
finishing. Measured one change at a time, the state space grew about
twenty times with one lost frame, seventy times with one session end and
two to four times with orphan changes, and a second flow that either core
could take multiplied it by about thirty. The model now starts with both
sessions up, carries a burst in one frame, lets only core 1 serve flow 1,
keeps host 1's event on chip from the start, allows two frames in flight,
sends a periodic acknowledge only when it carries news, and combines the
faults as the run table lists. A loss together with a session end still
passed 18 million states in four minutes without finishing and is not
checked.

The pipeline model passed 9.3 million states in 216 s with four events
on each flow. Rumur's liveness check of the same model proved about 2,500
states a second in its final pass, so deadlock is checked by stuttering
detection with a toggle in the final state instead, and flow 2 has three
events.

The models follow the specification as it stands at this run, in which a
return onto an empty list sets the tail, completions waiting in the
completion FIFO are processed before the returns of their link, and a link
init request within 2 us of a session start is ignored. Earlier runs of
this session used older rules and are not recorded.

Not checked
-----------

* A loss together with a session end, a drop together with a restart, and
  a session end together with orphan changes in ``make model`` (the last
  only in the extended run).
* Host 1 sending its event over its link, more than one record a core,
  more than one core a link, and the per-event frames of a burst.
* The second bank of the flow engine, the append buffer stall and the
  arbitration priorities.
* In the link model, a cycle of steps that never reaches the end and
  raises no error, which its deadlock check does not see.
