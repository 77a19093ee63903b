Top-level testbench
===================

The top-level testbench runs the device under Verilator at its pins. The
Verilog side holds mudgee_top, behavioural models of the ECP5 primitives that
the I/O ring instantiates, a model of the SRAM and the 25 MHz oscillator. The
C++ side holds four host models, sixteen core models and two scoreboards, and
drives and samples the link pins directly at 1 ps resolution. Every event
carries its own identity in the descriptor payload, so the scoreboards judge
the device only by what crosses its pins.

Simulation loop
---------------

The main program (``tb/sim/main.cpp``) advances time to the earlier of the
next Verilog time slot and the next pin change that a host schedules. At each
step it applies the host pin changes, evaluates the model, and hands the
outbound clocks and lanes to the hosts, which sample them. A run passes
through four stages: board reset, link start-up (every host must complete
link init), traffic for the case's run length, and drain, in which no new
events are made and every event must be completed before the drain limit.

The program prints progress every 20 us of simulated time and ends with one
PASS or FAIL line per check and a line ``N passed, N failed``. It exits
non-zero if any check fails.

.. list-table:: Checks of every run
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Fails when
   * - links came up
     - a host has not completed link init within the start-up limit (200 us)
   * - drained
     - events are still outstanding at the end of the drain limit
   * - scoreboard
     - the testbench's own pin scoreboard, the host link layers or the host
       receivers report an error
   * - shared scoreboard
     - the scoreboard library of the reference model reports a violation, or
       the library is not built in
   * - design assertions
     - the design prints a line containing ERROR, or Verilator counts an
       ``$error`` or ``$fatal``
   * - SRAM input timing
     - an SRAM input changes inside the assumed setup or hold window
   * - traffic delivered
     - fewer events than the case's minimum, and at least one, were completed

A case can add the free-flow latency limit, the delivered rate, the number
of rejects and the number of returned bursts.

Running
-------

Run make in ``tb/``. Models are built in ``build/tb/`` with three compile
jobs, and every case writes its full log to ``build/tb/<model>/logs/``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Runs
   * - ``primitives``
     - the primitive model checks (``tb/primitives/test``)
   * - ``selftest``
     - the host models against a word-level stand-in device, then the
       bad-device cases, each of which must be failed by its check
   * - ``ringtest``
     - the stand-in behind the device's own I/O ring (``rtl/io``), with an
       SRAM write and read-back through the SRAM PHY
   * - ``smoke``
     - ``tests/cases/smoke.case`` on the RTL, for CI
   * - ``cases``
     - every case in ``tests/cases`` on the RTL
   * - ``design-point``
     - ``tests/cases/design_point.case``, 1 ms at 40 M events/s

The RTL sources are taken from ``rtl/files.f`` when it exists, otherwise from
every Verilog file under ``rtl/`` except the clock and I/O skeleton. To run a
single case, give its file to the model, for example
``build/tb/rtl/Vtb_top tests/cases/link_drop.case``.

Host model
----------

Each host (``tb/sim/host.cpp``) owns one link, four cores and a traffic
source.

Transmit PHY
~~~~~~~~~~~~

The host serializes 12-bit words on three lanes at 600 Mb/s, bit 4l+3 of
each word first on lane l. Each bit is driven at the start of its bit time
and the forwarded clock toggles a quarter period later, so every clock edge
sits in the middle of a bit. The clock period of host n at time t is

   T(t) = 3333.33 ps / (1 + 1e-6 (ppm + swing sin(2 pi t / period + n)))

with ppm, swing and period taken from the case, so each host drifts slowly
and differently against the oscillator. A link drop holds the forwarded
clock low and the lanes still for the given time. A stall sends idle words
only, with every timer still running.

Receive PHY
~~~~~~~~~~~

The host samples the four outbound lanes on both edges of the device's
forwarded clock, taking the value the lanes had just before the edge. Every
lane change must lie at least the setup time (300 ps) before and the hold
time (300 ps) after a clock edge, which checks that the device centres its
clock on the data. The receiver aligns after 64 successive idle words at one
of the four bit offsets and hunts again after 16 successive bad frames.

Link layer
~~~~~~~~~~

The host link layer follows the Link protocol section of the specification.

* After a restart the host sends 128 idle words, then a link init request
  every 2 us until a link init frame arrives. It then resends every
  unaccepted frame from the named inbound number, adopts the outbound
  numbering and sets its credits to the free count.
* Event and completion frames share one window of at most 15 unacknowledged
  frames. Completions enter the window ahead of new events. A go-back-N
  resend starts on a retry request or when no acknowledge has advanced for
  4 us, and is preceded by 16 idle words.
* Received sequenced frames are accepted in order only. After the first
  discard the host sends one retry request and no other until a frame is
  accepted or 4 us have passed. Acknowledges go out 0.25 us after an
  accepted frame and at least every 1.5 us.
* Credits are spent on every event frame sent, returned for every event
  frame a go-back resends, and topped up by the difference in the freed
  count of each acknowledge.
* On a reject the host sets aside the rejected event with every later
  unaccepted event of its flow, including new ones, resends the rest from
  the rejected number, and puts the set-aside events back at the head of its
  queue after 5 us, in order.
* If no valid frame arrives for 20 us, the host requests link init again.

Cores and traffic
~~~~~~~~~~~~~~~~~

A core model takes a burst header and the events that name its core, holds
the complete burst for a time drawn from the case's distribution, and then
queues the completion with the burst's tag. A link init drops every burst of
the old session, and completions already queued are sent anyway, so the
device sees stale completions.

Each host offers events at its rate, either as a Poisson stream, evenly
spaced, or in groups of events of one flow sent back to back. The flows of
host n are numbered from 2,048 n unless the case gives a base, chosen by a
Zipf law over the hot flows and uniformly over the cold ones. Each flow has a
fixed queue, a hash of its number over the case's queues.

Descriptor payload
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - D[12:0], D[21:16]
     - flow and queue
   * - D[15:13], D[31:22]
     - zero
   * - D[63:32]
     - event id, unique in the run
   * - D[95:64]
     - index of the event in its flow
   * - D[127:96]
     - check word over id, index, flow and queue

Scoreboards
-----------

Two scoreboards watch the same pins. The testbench's own scoreboard
(``tb/sim/checker.cpp``) follows each flow. A burst must start at the flow's
first event that has no accepted completion and carry the following events
of the same flow in order, unchanged. A new burst of a flow whose previous
burst is still held by a core is a double binding, unless that core's link
has been disturbed since, in which case the device may have returned the
burst and the new one must start where the returned one did. A completion
sent at least 20 ns (its own three words) before a new header may have
released the flow. Every inference is confirmed when the host learns which
completions the device accepted, from an acknowledge or from the inbound
number of link init. At the end every event must be completed.

The shared scoreboard is the library of the reference model, described in
the reference model document. The testbench calls it with events in each
host's acceptance order, burst headers and event frames as they arrive,
completions as they leave the host, link down when a host stops taking
frames of its session, and link up at link init.

Measurements
~~~~~~~~~~~~

The delivered rate counts first deliveries of events inside the measurement
window, which starts 10 us (or a fifth of the run, if less) after the traffic
and ends with it. An event is a free-flow event when every earlier event of
its flow had an accepted completion when its first bit was sent, and it was
sent once only. Its pin-to-pin latency runs from the clock edge that samples
the first bit of its event frame at the input pins to the clock edge that
samples the first bit of its burst header at the output pins. The testbench
prints the maximum, the mean and a histogram in 25 ns bins. Drops and
resends lengthen the latency of some free-flow events, so only cases without
them set a latency limit.

Primitive models
----------------

The models in ``tb/primitives`` are written from the behaviour that Lattice
documents for the ECP5 (the ECP5 and ECP5-5G High-Speed I/O Interface
technical note and the sysCLOCK PLL/DLL design and usage guide). They are
behavioural and add no delay except where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Primitive
     - Model
   * - EHXPLLL
     - Measures the CLKI period, locks after 10 us, then produces every
       output at the VCO frequency CLKI / CLKI_DIV x CLKFB_DIV x the
       divider of the fed-back output, divided by its own divider, with 50 %
       duty. Output x rises (CPHASE_x + FPHASE_x / 8) - (CPHASE_fb +
       FPHASE_fb / 8) VCO cycles after the fed-back output, which rises on
       a CLKI rising edge. Every edge is computed from the lock time, so
       rounding to 1 ps never accumulates. RST stops the outputs and drops
       LOCK. The enables, trim delays and dynamic phase shift are not
       modelled.
   * - ECLKSYNCB
     - Passes the clock, STOP sampled while the clock is low
   * - CLKDIVF
     - Divides by 2 (DIV "2.0" only), output low in RST, each ALIGNWD rising
       edge holds the output for one more input cycle
   * - IDDRX2F
     - Samples D on both ECLK edges and presents the four bits before each
       SCLK rising edge, Q0 the earliest. Q changes in the SCLK event, so
       fabric registers on SCLK take the word one cycle later. Each ALIGNWD
       rising edge seen at SCLK moves the word boundary by one bit.
   * - ODDRX2F
     - Takes D0 to D3 on the SCLK rising edge and sends them from the next
       ECLK rising edge on, D0 first, one bit per ECLK edge
   * - ODDRX1F, IDDRX1F
     - D0 during SCLK high and D1 during SCLK low; Q0 from the rising and Q1
       from the falling edge, both presented at the rising edge
   * - DELAYG, DELAYF
     - Transport delay of 25 ps a step in USER_DEFINED mode. The other modes
       compensate clock insertion delay, which the model does not have, so
       they add none. DELAYF steps once per MOVE rising edge, DIRECTION low
       adding a step, and reloads DEL_VALUE while LOADN is low.
   * - IB, OB, BB, OBZ, TRELLIS_IO, ILVDS, OLVDS
     - Wires and tristate drivers, the LVDS inputs modelled on the true pin
   * - IFS1P3DX/BX/IX/JX, OFS1P3DX/BX/IX/JX
     - I/O registers with clock enable and asynchronous (DX, BX) or
       synchronous (IX, JX) clear or preset
   * - DCCA, DCSC, OSCG, GSR, SGSR, PUR, USRMCLK
     - Clock gate, clock select, 310 MHz / DIV oscillator, and empty cells

The 25 ps step, the 10 us lock time and the absence of clock insertion delay
are assumed figures. Intra-assignment delays are avoided because Verilator
5.046 blocks the process for the delay and misses events in the meantime.

SRAM model
~~~~~~~~~~

``tb/board/zbt_sram.v`` models a pipelined no-turnaround SRAM of 512K x 36.
A command is taken on the rising clock edge while CEN_n is low: ADV/LD low
loads a read, a write or a deselect, ADV/LD high continues the last command
with the next address of a linear burst of four. Byte write enables are taken
with the command. Read data is driven 3.0 ns after the following edge and
released 1.3 ns after the edge after that. Write data is taken two edges
after its command. The testbench checks every input against a setup time of
1.5 ns and a hold time of 0.5 ns at the SRAM's rising clock, write data at
the edges that take it. These are assumed figures of a 133 MHz part.

Case files
----------

A case is a text file in ``tests/cases``. Each line holds a keyword and its
values, and ``#`` starts a comment. Times carry a unit (ps, ns, us, ms) and
rates may carry k or M. A line the parser does not know stops the run with
its file and line number.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Line
     - Meaning
   * - ``name NAME``, ``describe TEXT``
     - case name and one-line description
   * - ``seed N``
     - random seed
   * - ``run TIME``, ``drain TIME``
     - traffic time, and the longest time allowed to drain (200 us)
   * - ``host H|all rate R [after T]``, ``host H off``
     - events per second offered by the host (1 M), from T after the start
       of the traffic if given, or none
   * - ``host H|all pattern poisson|periodic``
     - arrival process
   * - ``host H|all pattern groups N GAP``
     - N events of one flow at once, every 0.5 to 1.5 GAP
   * - ``host H|all flows N [skew S] [base B] [cold M SHARE]``
     - N hot flows under a Zipf law of exponent S, numbered from B, and M
       cold flows taking SHARE of the events
   * - ``host H|all ppm P [SWING PERIOD]``
     - forwarded clock offset and its sine drift
   * - ``queues LIST``
     - queues used, for example ``0-7 40``
   * - ``hold fixed T``, ``hold uniform LOW HIGH``, ``hold exp MEAN``, each
       with an optional ``after T``
     - time a core holds a burst (exponential, 500 ns)
   * - ``frame_error in P out P [type]``
     - chance that a frame gets one flipped bit, inbound and outbound. The
       flip spares the bits that set the frame length (the type, and the
       kind of an outbound control frame) unless ``type`` is given
   * - ``stall H at T for D``
     - host H sends idle words only
   * - ``drop H at T for D``
     - host H stops its forwarded clock and ignores the device
   * - ``expect delivered_min N``
     - completed events
   * - ``expect latency_max T``, ``expect rate_min R``
     - free-flow latency limit and delivered rate
   * - ``expect rejects_min N``, ``expect returned_min N``
     - rejects and returned bursts that must be seen
   * - ``requires FEATURE``
     - the case fails at once if the build lacks the feature
   * - ``report dispatch_gap``
     - print when the next event of each burst's flow arrived
   * - ``report rate_timeline T``
     - print the delivered rate in windows of length T
   * - ``plusarg NAME``
     - hand ``+NAME`` to the design
   * - ``stub_fault KIND at T``, ``stub_orphan Q at T for D``
     - stand-in device only: inject a fault, reject queue Q
   * - ``resend_idles N``, ``rx_window SETUP HOLD``, ``reject_retry T``
     - host settings (16, 300 ps 300 ps, 5 us)

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Covers
   * - smoke
     - start-up of four drifting links and about 20 us of light traffic with
       a few frame errors, for CI
   * - random_traffic
     - 8 M events/s a host over skewed flows and all queues, 1 % frame
       errors both ways, stalls shorter and longer than the 4 us retry timer
   * - link_drop
     - design review faults R4 and R5: host 1 loses its clock for 150 us
       with bursts in every stage of its outbound path, host 3 for 30 us,
       frame errors both ways around the drops; the device must return the
       bursts and restart both links
   * - r3_enqueue_after_dispatch
     - design review fault R3, see below
   * - reject_orphan
     - reject for an orphaned queue with the mask changed between two
       back-to-back events of one flow; needs register access
   * - core_reset, link_reset
     - design review faults R6 and R7; need register access
   * - spill_overload
     - design review fault R1: 12.5 M events/s a host for 1 ms with slow
       cores, so the store fills and events spill, then 10 M events/s with
       fast cores; the delivered rate is printed every 50 us to show that
       the spill drains
   * - misframing
     - bit errors in the bits that set the frame length, which misframe the
       word stream
   * - design_point
     - 1 ms at 10 M events/s a host with bursts averaging about four, the
       delivered rate and the 1.5 us free-flow latency limit

The R3 case aims at the hazard of an enqueue that lands right after a
dispatch that took every pending event. Each host sends its one flow in
groups of five event frames back to back, 80 ns apart, every 0.6 to 1.8 us.
The core holding the flow completes after a time drawn uniformly from 0 to
1 us, so the completion reaches the device at a random point of a group. The
released flow is dispatched with k equal to pending (at most five), and the
next event of the group is enqueued 0 to 7 clk_core cycles after that
dispatch. The four hosts use flows of one flow-table bank. At the pins the
testbench prints, for every burst, when the next event of its flow arrived
relative to the burst header, which shows the spread that the case reaches.
About 600 groups give each cycle offset many times over, but the pins cannot
show which cycle each enqueue hit.

Murphi counterexamples are to be added as cases named after their files
``tests/cases/murphi_*.txt``, each one that applies at the pins. None of
these files exists yet.

Self-tests
----------

The stand-in device (``tb/selftest/stub_top.v`` with
``tb/sim/device_stub.cpp``) replaces mudgee_top with the testbench's own
primitives and a word-level device behind DPI: alignment, the full link
protocol, credits, rejects for a queue window, drop recovery after 100 us, and
a plain scheduler with eight records a core. ``ringtest`` puts the device's
own I/O ring in front of it instead, which checks the primitive models
against the way the ring uses them and exercises the SRAM PHY with the SRAM
model.

The bad-device cases in ``tb/selftest/faults`` each break one rule and pass
only if the named check fails them.

.. list-table:: Bad-device cases, make selftest
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Fault
     - Caught by
   * - stub_fault_duplicate
     - an event sent twice in one burst
     - both scoreboards
   * - stub_fault_lose
     - an accepted event dropped
     - both scoreboards (order, then loss)
   * - stub_fault_exclusive
     - a flow bound 200 ns earlier given to a second burst
     - both scoreboards (double binding)
   * - stub_fault_reorder
     - two events of a burst swapped
     - both scoreboards (order)
   * - stub_fault_edge_aligned
     - forwarded clock without its quarter-period delay
     - host receive setup check
   * - stub_fault_sram_clock
     - SRAM clock forwarded in phase with the commands
     - SRAM input timing check

Results
-------

The runs below used the stand-in device (``make selftest``, ``make
ringtest``, and the stand-in model run on the files in ``tests/cases``). They
check the testbench, its models and the I/O ring. They say nothing about the
rate or latency of the scheduler, which was not in the tree.

.. list-table:: Runs on the stand-in device
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Result
     - Notes
   * - make primitives
     - 13 passed
     - PLL frequencies and phases, also past 2.2 ms, gearing round trip,
       ALIGNWD, DELAYG, ODDRX1F, ECLKSYNCB STOP
   * - make selftest, good cases
     - 5 passed
     - 107 to 141 us of simulated time per wall second
   * - make selftest, bad-device cases
     - 6 caught
     - each by the check named in the table above
   * - make ringtest
     - 5 passed
     - 64 to 86 us/s; SRAM read data returns 4 clk_sram cycles after the
       read command leaves the fabric
   * - smoke, random_traffic, link_drop
     - passed
     - 122, 86 and 98 us/s; link_drop returned bursts on both links
   * - r3_enqueue_after_dispatch
     - passed
     - 941 bursts, 3.56 events on average
   * - misframing
     - passed
     - the 8-bit check caught every misframed word in this seed
   * - design_point
     - passed
     - 39.42 M events/s delivered, bursts of 3.99 events on average, 61 us/s
   * - spill_overload
     - passed
     - 79 us/s; the stand-in has no spill, so this run checks only the case

The device itself has not been run yet, because the scheduler core
(sched_core) is not in the tree, so ``make smoke`` stops at the build.

Limitations
-----------

* Register access through the QSPI port is not built, because the register
  protocol is not specified yet. The reject, core reset and link reset cases
  fail for that reason, and per-domain resets are not driven.
* The primitive models have no clock insertion delay and no jitter, and the
  host receivers check a fixed window rather than a data-sheet figure.
* The latency measurement cannot tell whether the target core had a free
  record or whether the spill held events, so a case that wants the limit
  must keep the load within the design point.
* The pin scoreboard treats flows as owned by one host; events of one flow
  from two hosts are not generated.
* A bit error in the bits that set a frame's length (the type, and the kind
  of an outbound control frame) misframes the word stream, and misframed
  words pass the 8-bit check code one time in 256. The random cases keep
  their bit errors out of those bits, and only the misframing case lets them
  in.
