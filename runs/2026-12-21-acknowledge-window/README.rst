Acknowledge timing and the outbound window, 2026-12-21
======================================================

The busy-link latency bound of 1,478.9 ns assumed hosts that acknowledge
outbound frames within 0.25 us, while the interface allowed 0.5 us, and
the device held its acknowledges off for 267 ns while the specification
asked for 0.4 us. These runs check the fix: the transmitter keeps four
places of its window of 15 for burst headers, the interface bounds the
wires at 25 ns, the device keeps its hold-off of 36 link cycles (240 ns)
under a rule of 0.2 us spacing and 0.5 us acknowledge time (0.6 us behind
a go-back resend), and every host of the testbench judges the device's
acknowledges. Everything ran under Verilator 5.046 in the top-level
testbench on the register-transfer design. The final figures are from
``make cases`` on commit 6260f78. Commit a0583b1 only registers the
transmitter's slot address, under an assertion, and latency_worst,
latency_ack_limit, busy_cores_latency and design_point gave the same
figures on it, ``make tb-smoke`` passed its 19 cases and ``make
trace-check`` its 19 traces. The copies named below were built in the
build folder with one constant changed.

Cause and fix
-------------

Counted at the pins, the outbound round trip from a frame's choice to its
acknowledge in the window is 264.5 ns in the device, plus the host's
acknowledge time and both wires. At the old limits (0.5 us, 0.2 us each
way) that is 1,164.5 ns, and 814.5 ns with 25 ns wires, against 540 ns
for 15 frames of the worst mix, nine burst headers and six event frames.
No host rule closes that gap: acknowledging within 225.5 ns cannot go with
the host's 0.4 us spacing, and without the spacing would fill 99 % of the
inbound link at the design point. A larger sequence number needs longer
frames, which would take the busy bound past 1.5 us. So the transmitter
sends a new event frame only while fewer than 11 frames are
unacknowledged, and a burst header while fewer than 15 are. Each other core
can take at most one of the four places, because its next frame is an
event frame, so a burst header of an idle core never waits for the window.
Event frames pay for it: 11 frames per round trip carry the design point's
12.5 M frames/s a link only below 880 ns, which the 25 ns wires keep.

From a frame's last bit the device's acknowledge takes about 251 ns plus
the hold-off, so a hold-off of 0.4 us cannot meet 0.5 us. An acknowledge
that falls due while a go-back resend waits for its twelve idle words
waits up to 80 ns more. A hold-off of 24 cycles would meet 0.5 us there
too, but its more frequent acknowledges delayed burst headers on loaded
links, so the hold-off stayed at 36 cycles and the device's limit behind
a go-back resend is 0.6 us.

Results
-------

.. list-table:: make cases on 6260f78
   :header-rows: 1
   :widths: 22 10 68

   * - Case
     - Result
     - Figures
   * - all 33 cases
     - 33 of 33
     - and the trace check over the 10 link traces; every case judged the
       device's acknowledges
   * - latency_worst
     - 15 of 15
     - core 3 of host 0 at most 951.2 ns (release 1.0: 891.2 ns), core 3
       of host 1 706.5 ns (719.8 ns)
   * - busy_cores_latency
     - 11 of 11
     - core 3 of host 0 at most 830.3 ns (release 1.0: 810.3 ns)
   * - latency_ack_limit
     - 17 of 17
     - core 3 of host 0 at most 937.3 ns, 99.9th percentile 890.6 ns, core
       3 of host 1 706.3 ns; host 0's acknowledges at most 484 ns after the
       first frame they covered and at least 413 ns apart; 129 burst
       headers and no event frame of link 0 past 11 unacknowledged frames
   * - design_point
     - 11 of 11
     - 40.21 M events/s, free-flow maximum 1,092.3 ns, 99.9th percentile
       1,076.9 ns (release 1.0: 1,165.7 ns)

Over latency_worst, busy_cores_latency, latency_ack_limit, design_point and
link_drop the device's acknowledges started at least 260 ns apart, at most
1,873 ns apart, at most 478 ns after the frame they covered, and at most
517 ns after it behind a go-back resend (link_drop). The testbench
document, section Acknowledge timing and the window, sets the slowest
event of latency_ack_limit against the budget row by row.

Lines from the logs::

    acknowledges host 0: 4962 sent, latest 484 ns after the first frame covered, least spacing 413 ns; device 5813,
      least spacing 260 ns, longest gap 1820 ns, latest 451 ns after the frame (0 ns behind a go-back) over 5787
      frames, 0 too close, 0 gaps too long, 0 late; outbound at least 12 frames unacknowledged, 129 headers and 0
      event frames past 11
    event 130 host 0 core 3 tag 131: 937.3 ns, in 116.610 us, header out 117.547 us, rx_frame 116.734,
      ingress 116.790, pop 116.842, enqueue 116.876, append 116.909, ready_pop 117.264, header 117.376,
      read 117.442, frame 117.487, tx_take 117.503
    PASS window places kept for headers on link 0: 129 burst headers and 0 event frames sent with more than 11
      frames unacknowledged, at least 1 and none expected

The trace of event 130 comes from the same case on commit 360589c with
``+trace_events``, whose figures are the same as on 1e016a7 and 6260f78.

On the way
----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Design and testbench
     - Outcome
   * - 360589c, hold-off 36 cycles, hosts spaced 0.4 us by default
     - tb-smoke 15 of 19: link_drop (an acknowledge 536 ns after its frame,
       behind a go-back resend), misframing (two acknowledges 187 ns apart,
       most likely a frame cut from inside a device frame by the host after
       it realigned, not traced), hunt_length (probe events judged from an
       old end time, a testbench fault) and reject_retry_unorphan (1 of 3
       reject windows) failed
   * - 145e4ed, hold-off 24 cycles, hosts unspaced by default
     - tb-smoke 18 of 19: registers failed the shared scoreboard with a
       burst-size report for a burst dispatched with no append between it
       and a core reset, which the scoreboard cannot judge (fixed in
       c9ec2bb); make cases on c9ec2bb 32 of 33, design_point failed with
       a free-flow maximum of 1,738.2 ns
   * - copies of 1f90742 with the hold-off at 40 cycles, and at 24 with
       the plain window of 15
     - design_point 1,296.8 ns with 40 cycles (one acknowledge late, 0.5 us
       rule), 1,738.2 ns with 24 cycles and either window, so the
       hold-off, not the window, moved design_point
   * - 1e016a7, hold-off 36 cycles
     - make cases stopped after 14 cases with link_counters failed: two
       acknowledges 67 ns apart on link 1. Reading the transmitter showed
       that a retry request chosen while a discard was owed became an
       acknowledge when an acceptance cleared the discard before the load,
       past the hold-off; the event was not traced. 6260f78 keeps the kind
       chosen, so such a frame goes out as a retry request

Which of the hosts' spacing and the hold-off made reject_retry_unorphan
miss its windows was not isolated. It passes with the default host
unspaced, as in release 1.0, and the hold-off of 36 cycles.

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Copy of 360589c
     - Case
     - Result
   * - ACK_HOLDOFF 20 cycles
     - smoke
     - device acknowledges FAIL, 364 acknowledges 153 ns after the last
   * - ACK_HOLDOFF 60 cycles, 0.4 us
     - smoke
     - device acknowledges FAIL, 100 frames covered late, up to 611 ns
   * - ACK_PERIOD 400 cycles, 2.67 us
     - smoke, registers, mgmt_reset
     - smoke passed, its traffic leaving no gap; registers and mgmt_reset
       failed device acknowledges with gaps of 2.687 us
   * - EVENT_WINDOW 15, the plain window
     - latency_ack_limit
     - window places kept for headers FAIL, 1,728 event frames past 11;
       core 3 of host 0 at most 830.6 ns

With the period at 2.67 us, registers also failed the shared scoreboard
with one burst-size report, the fault that c9ec2bb later fixed.

A probe with bursts of one to cores 0 to 2 (latency_ack_limit with hosts 2
and 3 at 7 M events/s to 1,600 flows each, seed 217, not committed) took
core 3 of host 0 to 1,670.1 ns on 360589c, and 1,650.1 ns with the plain
window. The waits were between the append and the pop (1,122 ns for the
slowest event), while the assembler chose flows for cores 0 to 2 first,
which is outside the budget's conditions. The transmitter's part was about
110 ns.

What was not checked
--------------------

No case has shown a closed window holding a header back, so the window
wait that the fix removes was never built in the testbench, with or
without the fix. The window count of the hosts is a lower bound taken from
the pins, not the transmitter's own count. The testbench has no wire
delay, so the 25 ns wires and the round trips with them are derived, not
run. The default host acknowledges more often than the interface's 0.4 us
allows, so only latency_ack_limit runs hosts that keep the spacing. The
gate-level smoke test and the design point on seeds 82 to 84 were not run.
