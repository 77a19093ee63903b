Top-level testbench
===================

The top-level testbench runs the device under Verilator at its pins. The
Verilog side holds mudgee_top, behavioural models of the ECP5 primitives that
the I/O ring instantiates, a model of the SRAM and the 25 MHz oscillator. The
C++ side holds four host models, sixteen core models, a board controller on
the QSPI port and two scoreboards, and drives and samples the pins directly
at 1 ps resolution. Every event carries its own identity in the descriptor
payload, so the scoreboards judge the device only by what crosses its pins.
A few probes into the device time the domain resets, show what a domain is
offered in the first cycle after its reset, and feed the checks named after
them below. The shared scoreboard also takes from them the order in which the
flow engine appends each flow's events and the moment of each dispatch,
which the pins cannot show, and the pin scoreboard the moment of a core
reset.

Simulation loop
---------------

The main program (``tb/sim/main.cpp``) advances time to the earliest of the
next Verilog time slot, the next pin change that a host schedules and the
next QSPI pin change of the board controller. At each step it applies the
pin changes, evaluates the model, and hands the outbound clocks and lanes to
the hosts and the QSPI and interrupt pins to the board controller, which
sample them. A run passes through five stages.

1. Board reset.
2. Start-up. Every host must complete link init, and the board controller
   runs the accesses that the case marks ``at startup``.
3. Traffic for the case's run length, with the timed accesses of the board
   controller.
4. Drain, in which no new events are made and every event must be completed
   before the drain limit.
5. The board controller's accesses marked ``at end``, for counters that are
   judged against the scoreboard.

After a core reset the drain ends when nothing has been delivered for
100 us and every event still open was sent before the reset, because the
device discards the events it held and the testbench learns which ones only
from what it never delivers.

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
   * - SRAM bus
     - the SRAM model reports bus contention, a clock cycle or pulse
       shorter than the part allows, a command while the part sleeps or a
       read of a word never written, the testbench missed an SRAM access, or
       an event discarded by a core reset was written or read again
   * - traffic delivered
     - fewer events than the case's minimum, and at least one, were completed
   * - device acknowledges
     - an acknowledge of the device started less than 0.2 us after the last
       one or more than 2 us after the last one or the session's link init
       frame, an acknowledge or retry request was the first to cover an
       inbound frame more than 0.5 us after the end of that frame's last
       copy (0.6 us when the first frame after an outbound go-back started
       in between), or no acknowledge was seen (see Device acknowledges)
   * - resend gap
     - the first frame after an outbound go-back, resent or new, had fewer
       than twelve idle words directly in front (see Outbound go-backs)

A case can add the checks below.

.. list-table:: Checks a case can add
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Fails when
   * - free-flow latency
     - the maximum pin-to-pin latency of free-flow events, over the run or
       on one host or core, exceeds the case's limit, or no free-flow event
       was seen
   * - delivered rate
     - fewer events a second than the case's minimum were delivered in the
       measurement window
   * - delivered rate of host H
     - fewer of host H's events a second (or of every host's) than the
       case's minimum were first delivered in the case's window. The events
       that the host made in the window are printed beside it
   * - link H down
     - host H's forwarded clock stopped for less than the case's time, or
       ``status[H]`` stayed low for less than that time less the 100 us
       after which the device declares a link down
   * - events parked
     - fewer events, or events of the named flow, than the case's minimum
       were written to the parking FIFO, as the SRAM pins show
   * - spill FIFO empty
     - an event was in the spill FIFO, or was written to it, at some time
       in the case's window
   * - flow F parked
     - fewer of flow F's events than the case's count were in the parking
       FIFO at some time in the case's window
   * - rejects seen, bursts returned
     - fewer rejects or returned bursts than the case's minimum were seen
   * - rejected events sent twice
     - fewer rejects than the case's minimum named an event that the host
       had sent twice with one toggle, because a retry request crossed it,
       and arrived too soon after the second copy to be its answer (see the
       case reject_retry_cross)
   * - lost rejects repeated
     - fewer events than the case's minimum had a reject lost, or such an
       event was not rejected again, with the reject taken by the host,
       within the case's limit of the first loss (see the case reject_lost)
   * - register access
     - a read differs from its expected value, a counter read falls outside
       the range that the scoreboard allows, a QSPI timing or contention
       check fails, a held access misses its time, an interrupt wait times
       out, or an access was not made
   * - ingress buffers full at a link reset
     - no link fabric reset found every active host without credits and
       with events waiting
   * - first cycle after a reset
     - no reset of the named domain ended with a transfer offered in the
       first cycle, as defined under Probes
   * - reject window
     - fewer rejects than the case's minimum were followed, within 200 ns,
       by an event of the same queue that the receiver checked after the
       queue had stopped being orphaned
   * - ingress held while the flow table clears
     - added to every run with a core reset. A link's ingress buffer was
       popped within 4,096 core cycles after the reset ended
   * - link inits of host H
     - host H took more link init frames than the case allows, which
       shows a session that the device ended
   * - spill across a core reset
     - fewer events than the case's first count were in the spill and
       parking FIFOs when the last core reset began, one of them was read
       back or delivered after it, or fewer events than the case's second
       count were written to the spill FIFO after it and read back
   * - hunt after a bad frame
     - added to every run with hunt probes. A probe did not start, or did
       not meet its requirement (see Hunt probes)
   * - completion inside a hunt
     - added to every run with embedded-completion probes. A probe did not
       start, the device took a frame inside the hunt, or the held burst's
       flow was given another burst before the genuine completion, or was
       not released by it
   * - go-backs seen
     - fewer outbound go-backs after retry requests, at a new frame or one
       that follows the last, or after timeouts than the case's minimum
       were seen, or none at all
   * - hunt ended at every go-back
     - the first frame after an outbound go-back started while its host
       was still hunting, or fewer go-backs at a new frame or one that
       follows the last, after a retry request that a hunting host sent,
       than the case's minimum were seen
   * - link H up on its first request
     - host H took its first link init frame after more than one link init
       request
   * - alignment after a loss
     - added to every run with realign probes. A probe did not start, or
       did not meet its requirement (see Hunt probes)
   * - link counters
     - added to every run with a read marked ``expect link``. A read of a
       link counter lies outside the range that the frames at the pins
       allow (see Link counters), or an access was not made
   * - delivered rate of queue Q
     - the event frames of the listed queues that reached a core in the
       case's window, a returned event each time it is delivered, give a
       rate that differs from the case's by more than its tolerance, or
       exceed its most. Also when the window reaches past the traffic
   * - share delivered of queue Q
     - fewer events of the listed queues were first delivered in the
       case's window than the case's share of those that the hosts made in
       it
   * - burst of queue Q
     - the most events of the queue delivered inside any interval of the
       case's length within its window lie outside the case's range
   * - deliveries digest
     - the digest of every event frame delivered differs from the case's
       value, or the run did not drain (see Deliveries digest)

   * - acknowledges of host H at the limit
     - host H's latest acknowledge came sooner than the case's limit or
       later than 0.5 us after the first frame it covered, or two came
       closer than 0.4 us
   * - window places kept for headers on link H
     - fewer burst headers than the case's minimum, or any event frame, went
       out on link H with more than 11 frames unacknowledged, counted as
       described under Device acknowledges

Running
-------

Run make in ``tb/``. Models are built in ``build/tb/`` with three compile
jobs, or in the folder that ``BUILD=`` names, and every case writes its full
log to ``<build>/<model>/logs/``. The RTL model is built with the probes and
offers the feature ``qspi`` to the cases' ``requires`` lines.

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
   * - ``latency-seeds``
     - ``tests/cases/design_point.case`` for 3 ms on each of the seeds 81
       to 84, for the free-flow latency percentiles

``run_cases.sh`` writes one line for each case it runs, with the case name,
``pass`` or ``fail`` and the log, to the file that ``RESULTS`` names. The
``ci-cases`` target writes ``<build>/rtl/ci_results.txt`` and ``cases``
writes ``<build>/rtl/cases_results.txt``, which the trace check reads.

The RTL sources are taken from ``rtl/files.f`` when it exists, otherwise from
every Verilog file under ``rtl/`` except the clock and I/O skeleton. To run a
single case, give its file to the model, for example
``build/tb/rtl/Vtb_top tests/cases/link_drop.case``. The options ``--seed N``
and ``--run MICROSECONDS`` replace the case's seed and run length, and the
run prints that it did. The plusarg
``+trace_events=FILE`` (or a ``plusarg`` line in the case) makes the RTL model
write every event's way through the device to FILE: frame checked in the
receive domain, ingress buffer write, ingress pop, flow-engine enqueue,
ready-list append, ready-list pop, burst header and event frame into the
frame FIFO, store read, and each frame the transmitter takes. It also writes
every pop request of an assembler with its queue and every pop answered
empty with its queue. It also
writes every link cycle in which a frame waits because the window of 15
frames is closed. With ``report slowest N`` the testbench then prints these
times for the N slowest free-flow events.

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
only, with every timer still running. Drop and stall times count from the
start of the traffic, like every other time in a case.

Receive PHY
~~~~~~~~~~~

The host samples the four outbound lanes on both edges of the device's
forwarded clock, taking the value the lanes had just before the edge. Every
lane change must lie at least the setup time (300 ps) before and the hold
time (300 ps) after a clock edge, which checks that the device centres its
clock on the data. The receiver aligns after 64 successive idle words at one
of the four bit offsets and hunts again after 16 successive bad frames.
It delimits frames by their type codes, and after a bad frame or a stray
word it ignores every word until twelve successive idle words have passed,
counting every 128 words of that hunt as a bad frame, and sends a retry
request, as the device does.

Link layer
~~~~~~~~~~

The host link layer follows the Link protocol section of the specification.

* After a restart the host sends 127 idle words, then a link init request
  every 2 us (or a pair of them, see ``init_pair``) until a link init frame
  arrives. With ``start_after`` its lanes carry stray words (12'hFFF) from
  power-on instead, until its receive domain has been out of reset and its
  link granted a session for 1 us, as the probes show, or until the
  start-up accesses are done. It then sends exactly the case's number of
  idle words and at once its first link init request. It sends no request
  once the link init frame has arrived, and a request that starts more than
  1 us after it is a host error. It then clears its reject toggle, resends every
  unaccepted frame from the named inbound number, adopts the outbound
  numbering and sets its credits to the free count.
* Event and completion frames share one window of at most 15 unacknowledged
  frames. Completions enter the window ahead of new events. A go-back-N
  resend starts on a retry request or when no acknowledge has advanced for
  4 us, and is preceded by 16 idle words.
* Received sequenced frames are accepted in order only. After the first
  discard the host sends one retry request and no other until a frame is
  accepted or 4 us have passed. An acknowledge goes out 0.25 us after the
  first accepted frame that it covers and at least every 1.5 us. That is
  sooner than the interface requires and, with frames arriving, more often
  than its 0.4 us spacing allows. A case can set the delay and the spacing
  (see ``acknowledge``). The host keeps its latest acknowledge, counted
  from the first frame it covers, and its least spacing.
* Credits are spent on every event frame sent, returned for every event
  frame a go-back resends, and topped up by the difference in the freed
  count of each acknowledge.
* Every event and completion frame carries the host's reject toggle. A
  resend carries the toggle of the moment it is sent, with its check code
  computed again.
* The host takes a reject only when its bit 9 equals the host's present
  toggle and it names an event frame that the host has sent with that
  toggle and that the device has not accepted. It then sets aside the
  rejected event with every later unaccepted event of its flow, including
  new ones, flips its toggle, resends the rest from the rejected number,
  and puts the set-aside events back at the head of its queue after the
  reject retry time (5 us), in order.
* With ``reject_probe`` the host follows the probe rule of the interface
  instead: a reject sets aside every unaccepted event of the rejected
  event's queue, new ones included, and after the reject retry time the
  host resends only the oldest of them, the probe. When the probe is
  accepted the others follow in their order, and when it is rejected the
  queue waits another reject retry time. Each queue has its own timer. The
  cases written before the probe rule keep the flow rule, which resends
  more often than the probe rule and so asks more of the device.
* A reject with the other toggle repeats one that the host has already
  taken. The host ignores it, counts it as a repeated reject and prints it.
  A reject with the present toggle that names no such event frame is
  ignored too, and is a host error.
* An acknowledge, retry request or link init that names an inbound number
  past the frames the host has sent is a host error.
* If no acknowledge, retry request or reject arrives for 10 us, the host
  takes the session as ended and requests link init again.
* ``mute_acks`` stops the host's acknowledges for the case's time. Its
  retry requests and frames go on, and so does its acceptance of frames.
* After a board reset the host sends stray words for the rest of the run
  and takes nothing from the device.

Outbound go-backs
~~~~~~~~~~~~~~~~~

The host also frames the outbound words as the device sent them, before any
bit error that the case injects, and numbers the sequenced frames on from
the highest sent. It judges the first frame that the device chose after
each go-back, resent or new, by the idle words directly in front of it. A
go-back is a retry request that names a frame from the oldest
unacknowledged one to the next new one, or 4 us without the acknowledges
advancing, as GO_BACKS in the register map counts them.

* A resent frame that goes back to or before the last one starts a
  go-back. It counts as one after a retry request when the host's last
  retry request, which the device decided, named that frame or one before
  it, and as one after a timeout otherwise.
* Any other frame that the host's last retry request named, new,
  following the last one or ahead of it, is the first after the go-back of
  that request, when the device decided the request, the frame started at
  least 170 ns after the request's first bit (the bound under Device
  acknowledges, so the device cannot have chosen it before the request
  took effect), and no other go-back followed within 1 us. A go-back that
  follows that soon shows that the device may have chosen the frame before
  the request took effect, and the frame is then printed without a
  judgement.
* Any other resent frame ahead of the last one is left over from a resend
  that an acknowledge moved forward, or was chosen before the go-back, and
  is printed without a judgement.

The host takes a retry request as decided when its copy of the device
receiver (see Link counters) decides it with a good check code. Frames that
the device had already staged when a retry request arrived, and frames
after an acknowledge that moved a resend forward, may follow with fewer
idle words, and none of them is judged. The host also notes a judged frame
that starts while it is still hunting, and the device's next timeout
go-back, which then ends the hunt, with the time from the frame to it.

Device acknowledges
~~~~~~~~~~~~~~~~~~~

Every host judges the device's acknowledges against the interface from the
words the device sent, before any bit error that the case injects. It keeps
the end of the last copy of every inbound sequence number it sent. An
acknowledge or retry request names the next number the device expects, so
it is the first to cover the frames from the number named before it, and
each of them must end no more than 0.5 us before its first bit, or 0.6 us
when the first frame after an outbound go-back started in between. The end
of the last copy is no earlier than that of the copy the device accepted,
so the check cannot fail a device that keeps the rule. Acknowledges alone must
start at least 0.2 us apart and at most 2 us after the last one or after
the link init frame of their session. A link init frame starts a new
session, with the inbound number it names. A host that realigns can cut
the words inside a frame, so it judges nothing until it has seen twelve
idle words, as the device's hunt does, and then starts from the device's
next link init or acknowledge. The check of
every run fails on any violation and when no acknowledge was judged.

The host also counts, for each new outbound sequenced frame, how many
frames the device had not seen acknowledged when it chose it, the frame
included. An acknowledge of the host counts from 170 ns after its first
bit, sooner than the 205 ns that the specification gives from its first bit
to the window (20 ns of frame and 127 ns of receive path) plus the 58 ns
from a choice to the frame's first bit, so the count is never too high. A
burst header counted above 11 used one of the places that the transmitter
keeps for headers, and an event frame counted above 11 breaks the rule.

Hunt probes
~~~~~~~~~~~

A hunt probe times the device's receiver after a bad frame, word by word.
It starts at its time once every frame that the host has sent is
acknowledged and the host holds a credit. The host sends an acknowledge
whose check code is spoilt, then exactly k idle words, then its next new
event, and then sends 16 idle words and no sequenced frame for 2 us,
although it still sends acknowledges and retry requests. A retry request
that arrives meanwhile is noted, and its go-back waits for the end of the
2 us. The device acknowledges an accepted frame within 0.5 us, so the host
knows by then whether the event was accepted.

.. list-table:: What a hunt probe requires
   :header-rows: 1
   :widths: 20 80

   * - Idle words k
     - Requirement
   * - 2 to 11
     - No acknowledge passes the event within the 2 us, a retry request
       names its sequence number, it is not delivered before the host's
       go-back resend (16 idle words), and it is accepted and delivered
       exactly once after it
   * - 12 or more
     - The event is acknowledged within the 2 us without a resend and is
       delivered once

A realign probe times the receiver's alignment in a session the same way.
In place of the one bad acknowledge the host sends sixteen of them, each
behind the twelve idle words that end the hunt of the one before, so the
receiver loses alignment, and then sixteen stray words (12'hFFF), which it
ignores while it unlocks. Exactly k idle words follow, then the event and
the 2 us.

.. list-table:: What a realign probe requires
   :header-rows: 1
   :widths: 20 80

   * - Idle words k
     - Requirement
   * - up to 63
     - No acknowledge passes the event within the 2 us, it is not delivered
       before the host's go-back resend, and it is accepted and delivered
       exactly once after it. The receiver never sees the event, so no
       retry request need name it
   * - 64 or more
     - The event is acknowledged within the 2 us without a resend and is
       delivered once

An embedded-completion probe waits for a burst of one of the host's own
flows that a core holds, keeps it held for 10 us from then and makes two
more events of the flow. Once the device has taken them, the host sends the
spoilt acknowledge and straight after it a carrier: an event frame with the
expected sequence number and the present reject toggle whose words 1 and 2
are idle words and whose words 3 to 5 form a completion of the held burst
with a good check code, the same sequence number and toggle, and the core
and tag of the burst. The carrier's flow field names flow 8191, which no
host makes. The carrier does not enter the window, so when the device
discards it the host sends its next frame with the same number. The 2 us
quiet time follows as above. The probe passes when no acknowledge, retry
request or reject names a later number during the quiet time, the flow has
had no other burst when the core completes the held one, that completion is
acknowledged, and a later burst of the flow follows it. A receiver that
ended its hunt after two idle words would take the completion and release
the flow while the core still holds it, which the pin scoreboard reports as
a double binding once the two waiting events are dispatched.

Cores and traffic
~~~~~~~~~~~~~~~~~

A core model takes a burst header and the events that name its core, holds
the complete burst for a time drawn from the case's distribution, and then
queues the completion with the burst's tag. A link init drops every burst of
the old session, and completions already queued are sent anyway, so the
device sees stale completions. With ``late_completions`` the cores instead
finish the bursts they hold and complete them after link init, which sends
the device completions with the tags of the old epoch while new bursts are
handed out.

Each host offers events at its rate, either as a Poisson stream, evenly
spaced, or in groups of events of one flow sent back to back. The flows of
host n are numbered from 2,048 n unless the case gives a base, chosen by a
Zipf law over the hot flows and uniformly over the cold ones. Each flow has a
fixed queue, a hash of its number over the host's queue list for hot or cold
flows, or over the case's queues when the host has none.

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

Board controller
----------------

The board controller (``tb/sim/board.cpp``) drives ``qspi_sck``,
``qspi_cs_n`` and ``qspi_io`` as the QSPI target section of the interface
document specifies, and watches ``irq_n``. It runs the case's register
accesses one at a time in file order, those marked ``at startup`` from 40 us
after the board reset is released, the timed ones no earlier than their time
counted from the start of the traffic, and those marked ``at end`` after the
drain. The interface gives no time from the board reset to the first
transfer, so the 40 us wait is an assumed figure that covers the PLL lock
and the power-on order.

.. list-table:: QSPI timing of the board controller
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - mode, clock
     - SPI mode 0, ``qspi_sck`` low at rest, 5 MHz (``qspi_clock`` sets a
       lower rate)
   * - select
     - ``qspi_cs_n`` falls half a clock before the first rising edge and
       rises half a clock after the last falling edge, and stays high for a
       whole clock between transfers
   * - command
     - 8 clocks on ``qspi_io[0]``, most significant bit first, the other
       lines not driven
   * - address, write data
     - 4 and 8 clocks on ``qspi_io[3:0]``, most significant nibble first,
       changed on falling edges
   * - read
     - the lines are released at the falling edge after the last address
       clock, 8 turnaround clocks follow, and the data is sampled at the
       rising edges of the next 8 clocks
   * - read data setup
     - at least 10 ns before each sampling edge (assumed figure); the least
       setup seen is printed
   * - contention
     - the device must not drive ``qspi_io`` while the controller drives any
       line
   * - cut short
     - ``cut`` raises ``qspi_cs_n`` in place of the last data clock of a
       write

A held access stops with ``qspi_sck`` low before its last address clock (a
read) or its last data clock (a write), the clock at which the access takes
effect, and goes on at a time taken from the device or a host.
``on_release D offset T`` takes it from the end of the reset of domain D, as
the probes see it, and for the management domain holds the falling edge of
``qspi_cs_n`` instead. The reset must end after the previous access started,
and an access that can no longer make its time is an error.
``on_resend H offset T`` takes it from the time at which host H will put its
set-aside events back in its queue, so a negative offset changes a mask just
before the host resends. ``on_parked F offset T`` takes it from the first
write of an event of flow F to the parking FIFO at the SRAM pins after the
access started. When such a write takes effect, at least one later event of
F must still be in the spill FIFO, or the write did not fall between two of
them and the access is an error.

A read can be judged on a field alone: ``bits H:L`` shifts bits H to L down
before the comparison. ``expect parking`` compares the read with the events
that the SRAM pins show in the parking FIFO at that moment, and ``expect
parked`` with the events written to the parking FIFO so far, each counted
once.

A write to the domain reset register tells the scoreboards what it means. At
a link fabric or core reset every session ends, so 1 us after the write each
host counts as disturbed and the shared scoreboard is told that its link is
down, whatever the host has noticed yet. A core reset is also passed to the
pin scoreboard at the moment the probe sees the core domain enter reset. The
controller prints every host's credits and waiting events at each domain
reset.

A board reset is made only after the drain, so the scoreboards have judged
every event before the device loses the state that it held. The controller
holds ``board_reset_n`` low for the case's time, and from then on every host
sends stray words and takes nothing from the device. A read marked
``until`` is repeated every 1 us until it returns its value, which finds
the moment at which the device answers again, and ``pause`` waits before
the next access. Reads marked ``expect link`` are refused after a board
reset, because the hosts' view of the links ends there.

Probes
------

The RTL model is built with ``TB_PROBES``, which connects the outputs below
of ``tb/tb_top.sv`` to signals inside mudgee_top by hierarchical name. Other
models tie them off.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Probe
     - Use
   * - domain resets
     - the resets of receive domains 0 to 3, the left and right link
       fabric, the core, the SRAM and the management domain. They time held
       accesses and the core reset, and the monitor prints the length and
       end of every domain reset
   * - first cycle
     - per domain, set when a reset ended with a transfer offered to the
       domain in its first cycle, as in the table below
   * - ingress pops after a core reset
     - pops of the ingress buffers within 4,096 core cycles after a core
       reset ended, while the flow table is still being cleared. The
       monitor also prints the cycle of the first register request and the
       first pop after each core reset
   * - core ports in reset
     - a pop of an ingress buffer or a completion FIFO, a frame written to a
       frame FIFO or an SRAM command taken while the core is in reset is
       printed as an ERROR
   * - reject window
     - on every link, events checked by the receiver within 200 ns of a
       reject of their queue after the queue stopped being orphaned; an
       acceptance of such an event is printed as an ERROR
   * - QSPI drive
     - the device's output enable of ``qspi_io``, for the contention check
   * - session grants
     - the core's grant of a new session to each link, which releases a
       host held by ``start_after ready``
   * - SRAM drive
     - the output enables of the device's ``sram_dq`` pads, for the SRAM
       model's contention check

.. list-table:: What counts as offered in the first cycle after a reset
   :header-rows: 1
   :widths: 25 75

   * - Domain
     - Offered
   * - receive n
     - a word other than idle on the lanes of link n
   * - link fabric
     - a frame at the read side of a link's receive FIFO, or a word other
       than idle arriving on one of the side's two links
   * - core
     - a register request at the bridge or the register bus, an event at an
       ingress buffer or a completion at a completion FIFO
   * - SRAM
     - a spill command waiting at the SRAM controller. The controller
       holds its crossing in reset until both sides have seen each other
       in reset, so the command reaches the pins some 20 SRAM cycles later
   * - management
     - ``qspi_cs_n`` low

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

The pin scoreboard follows a flow by the order in which its host made the
events, so it cannot judge a flow that several hosts send to. Such a flow is
marked shared when a second host makes an event of it, and from then on the
pin scoreboard only checks that each of its events is completed, and leaves
its order to the shared scoreboard.

The shared scoreboard is the library of the reference model, described in
the reference model document. The testbench calls it with events in each
host's acceptance order, burst headers and event frames as they arrive,
completions as they leave the host and as the host learns that the device
took them, link down when a host stops taking frames of its session, and
link up at link init. In the RTL build it runs with the append order and
completion acknowledgements on, so it checks order within every flow over
all hosts, the exact size of every burst, and decides every burst in doubt
at link init. The last check line of the shared scoreboard says which order
it checked and how many bursts it sized exactly, within bounds or not at
all. A build without probes (the stand-in and the gate-level netlist)
checks order per host only and no burst size.

Queue rates and the deliveries digest
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin scoreboard notes the time and queue of every event that a host
makes and of every event frame that reaches a core. A queue's delivered
rate counts every event frame, so an event that a drop returns counts again
when it is delivered the second time, as the shaper debits it again. The
share check counts first deliveries only, against the events made in the
same window. The times are those of the host pins, so a window at the pins
differs from the same window at the queue lists by the events on their way
between the two at either end, a burst or two at the rates of the cases.
The specification bounds the events that a shaped queue pops in an
interval, and a window of W seconds measures a rate r within
(C_max + 9) / (r W) of its setting once the queue is backlogged (section
Sizes of the shaper). The shaper cases choose their windows so that this
bound takes at most about half of their 1 % tolerance and leaves the rest
for the pins.

The deliveries digest is a 64-bit FNV-1a hash, folded to 32 bits, over
every event frame delivered, in delivery order: its time in picoseconds,
the host, the core and the event id. Every run prints it. Two runs of one
testbench on one seed give the same digest only if every event reaches the
same core at the same picosecond, which shows that a change of the device
changed no scheduling decision. The value that design_point_unshaped
expects, 0x5A0172CB, is the digest of design_point on the same RTL and
testbench, taken in the release run at 3ba7352, where both cases printed
it. Release 1.0's RTL cannot run with this testbench, whose hosts speak the
new frame codes, so the comparison with release 1.0 at profile index 0
rests on the shaper's unit testbench, which runs the queue lists of release
1.0 beside the new ones cycle by cycle. Any change of the testbench or the device that moves a pin
event moves the digest; take the value again from design_point on the same
commit::

   build/tb/rtl/Vtb_top tests/cases/design_point.case | grep digest

Append and dispatch probes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow engine serializes the events of a flow where it accepts their
enqueue operations, because both banks keep their operations in acceptance
order and the bypass gives each operation the result of those ahead of it.
A dispatch operation accepted in a later cycle sees every one of those
enqueues in its pending count, and no later one. ``tb_top`` watches the
signals below in clk_core and calls the C++ side through DPI
(``tb_event_appended``, ``tb_dispatch_accepted``, ``tb_dispatch_bound``),
nothing while the core domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signal under ``dut.core``
     - Use
   * - ``store_write``, ``store_write_slot``, ``store_write_data[63:32]``
     - the event id held in each store slot; the table is written before it
       is read, because the store write can share its cycle with the
       enqueue of its slot
   * - ``enq_valid && enq_ready``, ``enq_slot``
     - the append of the slot's event to its flow, as ``appended()``
   * - ``asm_valid[n] && asm_ready[n] && !asm_op[n]``
     - a dispatch operation of assembler n accepted; the append mark is
       kept for it
   * - ``assembler[n].unit.response``, ``chain_core``, ``bind_tag``
     - the dispatch response that binds the burst to core 4n +
       ``chain_core`` with tag ``bind_tag[13 chain_core +: 13]``, passed
       with the kept mark as ``dispatched()``

An assembler has one dispatch operation outstanding at a time, so the kept
mark belongs to its next response.

Across a core reset
~~~~~~~~~~~~~~~~~~~

A core reset discards every event held on chip, whether waiting in the store
or in a burst that a core holds, and keeps the events in the ingress
buffers. The pin scoreboard learns which events were discarded from what the
device delivers afterwards, and checks the result in four ways.

* The first burst of a flow after the reset may start past the flow's first
  uncompleted event. The events it passes over are counted as discarded, and
  each of them must have been sent before the reset.
* An event that is still open at the end counts as discarded if it was
  accepted, sent before the last core reset and not delivered after it.
  Any other open event is lost.
* The ingress buffer of a link is a FIFO, so for every host the discarded
  events must come before the kept ones in the host's acceptance order. An
  event counts as kept when it is delivered more than 2 us after the reset,
  the time that frames already in the transmit path take to leave.
* The counters are judged by the copy of each completion that the device
  can have accepted. A copy sent after a core reset reaches the link after
  the reset has ended the session, so the device never accepts it in that
  session. A completion that the device accepted after the session of its
  burst had ended is stale. One that it accepted in its burst's own session
  found its record cleared if no copy of it was sent before the reset, and
  may have if the last copy sent before the reset left in the 2 us before
  it, because the link may have accepted it without the core having taken
  it. In both of these cases the burst's events were still held at the
  reset.
* A read of DISCARDED at the end must lie between the number of discarded
  events, plus the events of bursts whose completion found its record
  cleared, and that number plus the events of bursts whose completion may
  have. STALE_COMPLETIONS must lie between the number of stale completions
  of which a copy was sent after the last core reset, plus the completions
  that found their record cleared, and that number plus the completions
  that may have.

At the core reset the shared scoreboard is given a discard point. Events
appended before it are left out of burst sizes, and a burst dispatched
before it is not sized. Its report of a loss is taken as explained when it
names an event that the pin scoreboard counts as discarded, and every other
report stays a violation.

Measurements
~~~~~~~~~~~~

The delivered rate counts first deliveries of events inside the measurement
window, which starts 10 us (or a fifth of the run, if less) after the traffic
and ends with it. An event is a free-flow event when every earlier event of
its flow had an accepted completion when its first bit was sent, and it was
sent once only. Its pin-to-pin latency runs from the clock edge that samples
the first bit of its event frame at the input pins to the clock edge that
samples the first bit of its burst header at the output pins. The testbench
prints the maximum, the mean, the 99th and 99.9th percentiles (nearest rank)
and a histogram in 25 ns bins, the count and
maximum for every host and core, and for every core the number of bursts,
their average length and the share of bursts of eight. Drops and resends
lengthen the latency of some free-flow events, so only cases without them
set a latency limit.

Link counters
~~~~~~~~~~~~~

A read marked ``expect link`` is judged against the events that the host of
that link made or saw at the pins, counted as the register map defines each
counter. Each host keeps a copy of the device receiver that follows the
words it sends: alignment after 64 idle words, frames by type and length,
the check code, reserved bits and control kind of every frame, the hunt for
twelve idle words after a bad frame, every 128 words of hunting as a bad
frame, and the loss of alignment after 16 bad frames in a row. It also
frames the outbound words as the device sent them, before any bit error
that the case injects, through drops too, and numbers the sequenced frames
from the outbound number of every link init frame it sees, taken or not.

Each counter event is noted with its time as sure, when the device must
count it, or as possible. A read made from time R1 to R2 after a clear
written from C1 to C2 must lie between the sure events from C2 + 3 us to
R1 - 5.5 us and all events from C1 - 5.5 us to R2 + 3 us. The 2.5 us is
the register map's bound on the carry to the core, and the 3 us covers the
time between the link fabric's decision and the pins, an acknowledge lost
on the wire included. Without a clear the count runs from power-on. Once
the links are quiet, after the drain, the counts that the receiver copy
and the acknowledges give are mostly single values, and each outbound
count has a possible event for every reset and long drop.

.. list-table:: How each link counter is derived
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Events at the pins
   * - FRAMES_ACCEPTED
     - event and completion frames that an acknowledge, retry request,
       reject or link init frame retires from the host's window, at the
       time the host learns it
   * - CHECK_ERRORS, TYPE_ERRORS
     - frames with a bad check code, reserved bit or control kind, and
       stray words, that the receiver copy decides at a frame start
   * - SEQUENCE_DISCARDS
     - good event and completion frames that the receiver copy decides,
       less FRAMES_ACCEPTED and REJECTS_SENT, because each such frame is
       accepted, rejected or discarded once
   * - RETRIES_SENT, REJECTS_SENT, LINK_INITS
     - outbound control frames of that kind
   * - FRAMES_SENT, FRAMES_RESENT
     - burst header and event frames whose number is past the highest sent,
       and the others
   * - RETRIES_RECEIVED, LINK_INIT_REQUESTS
     - good retry requests and link init requests that the receiver copy
       decides
   * - GO_BACKS
     - at least the first frames after a go-back that the host judged (see
       Outbound go-backs), at most these plus the good retry requests
       received and the frames ahead of the last one that were not judged,
       because a retry request can name a frame that the device goes back
       to without a frame that the host can tell from the others
   * - SESSION_ENDS
     - link fabric and core resets written while the host was in a
       session, drops of 110 us or more, and link init frames that the host
       did not take, because its next request ends that session
   * - LINK_DOWNS
     - drops of 110 us or more, one each
   * - ALIGNMENT_LOSSES
     - the 16th bad frame in a row in the receiver copy, and a receive
       domain reset while the copy is aligned
   * - CLOCK_LOSSES
     - one after power-on, because the receive domains leave reset 640 ns
       after the link fabric (pin plan, section Resets), every receive
       domain reset, and one or two for each drop

Some events are only possible, and widen the range:

* Frames that the receiver decides cannot be told from the pins from
  power-on or a drop until the host takes a link init frame, from a
  receive domain reset until 64 idle words have followed it by 5 us, and
  from 3 us before a link fabric reset to 5 us after it. The link init
  request that the device answered counts as sure.
* A link fabric or core reset, and a drop of 110 us, may cut off one
  outbound frame that the transmitter had chosen, which the register map
  has the device count anyway, so each adds one possible event to each
  outbound counter.
* A drop may lose alignment once, which the register map does not settle,
  and may stop the receive domain twice. A drop of 50 to 110 us may or may
  not be declared down.
* A reset written while the host is between sessions may or may not end
  one.

The status words are judged at the read, and only on a link that has been
in a session with its window empty and nothing changed for 5.5 us, or that
has had no clock for 105.5 us. Any other status read fails. In a session,
LINK_STATUS must have bits 0 to 3 set and bit 4 clear, the host's reject
toggle in bit 5, the epoch of the last link init frame in [13:8] and the
host's next inbound number in [19:16], and LINK_CREDITS must hold the
host's credits in [8:0] and the freed count of the last acknowledge in
[24:16]. A link declared down must show bits 1 to 3 clear, bit 4 set and
the last epoch. The bit offset in [7:6] does not show at the pins, and
neither do the alignment, reject toggle and next inbound number of a link
without a clock, so these are not judged.

The case link_counters moves every counter. Hosts send 3 M events/s each
with one frame in 200 spoilt each way. Queue 40 is served by core 0 alone
and orphaned from 10 to 20 us and from 170 to 190 us, so link 0 sends
rejects before and after the resets. Host 1 sends four bad type words at
30 us and stalls for 6 us at 45 us, which makes the device go back after
4 us. Host 2 sends sixteen bad acknowledges in a row at 35 us, which loses
alignment. Receive domain 2 is reset at 60 us, the link fabric at 75 us
and the core at 110 us. Link 3 has no clock from 140 to 260 us, and its
status is read at 248 us. FRAMES_ACCEPTED of link 0 is cleared at 25 us
and read back at once, FRAMES_SENT of link 1 and RETRIES_RECEIVED of link 2 are cleared
at 25 us and read after the drain, and FRAMES_SENT of link 0 is read after
each reset. After the drain, writes to status and unused words of link 0
are made, every word of the four blocks is read, and two counters are
cleared and read back as zero.

Because every count after the drain runs from power-on or from a clear in
traffic, the end reads show that a receive domain, a link fabric and a core
reset left the counters counting, as the register map states. The case does
not make a clear meet an increment in one cycle, which the pins cannot
show, so the outcome that the register map's Simultaneous updates section
gives for that is not tested. The mid-traffic clear is judged on its range
only.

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
   * - DP16KD
     - Block RAM, described under Gate-level smoke

The 25 ps step, the 10 us lock time and the absence of clock insertion delay
are assumed figures. Intra-assignment delays are avoided because Verilator
5.046 blocks the process for the delay and misses events in the meantime.

SRAM model
~~~~~~~~~~

``tb/board/zbt_sram.v`` models a pipelined no-turnaround SRAM of 512K x 36.
A command is taken on the rising clock edge while CEN_n is low: ADV/LD low
loads a read, a write or a deselect, ADV/LD high continues the last command
with the next address of a linear burst of four. Byte write enables are taken
with the command, and write data is taken two edges after it. The outputs of
a read turn on 1.5 ns after the following edge, carry valid data from 4.2 ns
after that edge to 1.5 ns after the next one, and turn off 4.2 ns after the
next edge unless another read follows. Those are the clock to data valid
and output hold figures of the Pin, clock and reset plan, section Timing of
the SRAM interface. The model has no figures of its own for low and high
impedance: it turns on at the output hold time, which equals the plan's low
impedance time, and turns off at the clock to data valid time, 0.7 ns later
than the plan's high impedance time, so a read followed by a write is
harder in simulation than in the budget. Outside the valid window the model
drives the data with alternate nibbles inverted, so a read that the device
samples at the wrong time returns a wrong event and the scoreboards fail it.

The model reports these as SRAM bus errors:

* the device driving ``sram_dq`` while the SRAM's outputs are on, seen
  through the SRAM drive probe, and at every rising edge as read data that
  differs from what the model drives
* a clock cycle shorter than 7.5 ns, or a high or low pulse shorter than
  2.5 ns, with 5 ps allowed for the 1 ps rounding of the clock edges
* a command while ZZ is high
* a read of a word that was never written

The testbench checks every input against the setup and hold times of the
same table at the SRAM's rising clock, write data at the edges that take
it.

The model also hands every word it writes, or drives as read data, to the
testbench, which gathers the four words of an event, takes D[127:0] from
them and recognizes the event by its check word. As the SRAM commands
section of the specification lays out, event e sits at words 4e to 4e+3, so
events 0 to 114,687 are in the spill FIFO and the others in the parking
FIFO. The specification does not say which bits each word holds, and the
testbench takes word 4e+w to hold E[36w+35:36w], as the SRAM controller
does. A write puts an event in its FIFO and a read takes it out, and a
command resent after an SRAM reset changes nothing. These counts drive the
spill checks and the ``on_parked`` hold, and the run prints the totals and
the parking writes of every flow. Words that form no event, such as the
read-latency pattern, are counted as unrecognized. A core reset empties both
FIFOs, and the events in them are discarded. Commands that reach the pins
within 1 us of the reset were issued before it and act on discarded events,
and any later write or read of a discarded event is an error.

Case files
----------

A case is a text file in ``tests/cases``. Each line holds a keyword and its
values, and ``#`` starts a comment. Times carry a unit (ps, ns, us, ms) and
count from the start of the traffic, rates may carry k or M, and register
addresses and values are numbers in C notation. A line the parser does not
know stops the run with its file and line number.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Line
     - Meaning
   * - ``name NAME``, ``describe TEXT``
     - case name and one-line description
   * - ``seed N``
     - random seed
   * - ``run TIME``, ``drain TIME``, ``startup TIME``
     - traffic time, the longest time allowed to drain (200 us), and the
       start-up limit (200 us)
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
   * - ``host H|all queues LIST [cold LIST]``
     - queues of the host's hot flows and of its cold flows
   * - ``host H|all late_completions``
     - cores complete the bursts of an ended session after link init
   * - ``host H|all lose_rejects N``
     - the host loses the first N rejects that arrive, as if a bit error
       had spoilt their check code
   * - ``host H|all acknowledge DELAY [spacing S]``
     - the host acknowledges DELAY after the first frame an acknowledge
       covers (0.25 us, at most 0.5 us) and no sooner than S after the last
       one (0.4 to 1.5 us, 0.4 us when the setting is given, none without
       it)
   * - ``queues LIST``
     - queues used, for example ``0-7 40``
   * - ``hold fixed T``, ``hold uniform LOW HIGH``, ``hold exp MEAN``, each
       with an optional ``after T``
     - time a core holds a burst (exponential, 500 ns)
   * - ``frame_error in P out P [type]``
     - chance that a frame gets one flipped bit, inbound and outbound. The
       flip spares the frame's type code unless ``type`` is given
   * - ``stall H at T for D``
     - host H sends idle words only
   * - ``drop H at T for D``
     - host H stops its forwarded clock and ignores the device
   * - ``write ADDR DATA at WHEN [cut]``, ``read ADDR at WHEN [expect VALUE
       [mask MASK]]``
     - a register access by the board controller. WHEN is ``startup``,
       ``end`` or a time. ``cut`` cuts the write short
   * - ``read ADDR at WHEN expect discarded|stale|spilled|refilled``,
       ``read ADDR at WHEN [bits H:L] [min VALUE] [max VALUE]``
     - a counter read judged against the range that the scoreboard allows,
       against the events written to or read from the spill FIFO at the SRAM
       pins since the last core reset, or against a least and a largest
       value
   * - ``read ADDR at WHEN expect image_check``
     - a read judged against the complement of the XOR of the last reads
       of IMAGE_ID, IMAGE_VERSION and IMAGE_COMMIT, which must come before
       it
   * - ``read ADDR at WHEN [bits H:L] expect parking|parked``
     - a read of bits H to L judged against the events in the parking FIFO
       now, or against the events parked so far
   * - ``... on_release DOMAIN [offset T]``, ``... on_resend H [offset T]``
     - hold the access until the end of a domain reset (rx0 to rx3, link or
       link_left, link_right, core, sram, mgmt) or until host H resends
       set-aside events, plus T
   * - ``... on_parked F [offset T] [within L]``
     - hold the access until an event of flow F is written to the parking
       FIFO, plus T, for at most L (100 us)
   * - ``domain_reset DOMAIN... at WHEN``
     - a write of the domain reset register, domains rx0 to rx3, link,
       core, sram and mgmt
   * - ``wait_irq at WHEN [within T]``
     - wait for ``irq_n`` low, at most T (100 us)
   * - ``qspi_clock F``, ``startup_wait T``
     - QSPI clock (5 MHz, at most 5 MHz) and the wait before the first
       transfer (40 us)
   * - ``expect delivered_min N``
     - completed events
   * - ``expect latency_max T [host H [core C]]``, ``expect rate_min R
       [host H] [from T to T]``
     - free-flow latency limit, over the run or on one host or core, and
       delivered rate, of every host in the measurement window unless a host
       or a window is given. Each latency_max line is a check of its own
   * - ``expect link_down H T``
     - the link down check above
   * - ``expect parked_min N [flow F]``, ``expect spill_empty from T to T``,
       ``expect parked_flow F N from T to T``
     - the events parked, spill FIFO empty and flow parked checks above
   * - ``expect rejects_min N``, ``expect returned_min N``
     - rejects and returned bursts that must be seen
   * - ``expect ingress_full``, ``expect reject_window_min N``,
       ``expect first_cycle DOMAIN...``
     - the checks of the same names above
   * - ``expect spill_reset HELD AFTER``
     - the spill across a core reset check above
   * - ``requires FEATURE``
     - the case fails at once if the build lacks the feature
   * - ``report dispatch_gap``
     - print when the next event of each burst's flow arrived
   * - ``report rate_timeline T``
     - print the delivered rate in windows of length T
   * - ``report slowest N [host H [core C]]``
     - print the N slowest free-flow events, over the run or of one host or
       core, with their way through the device when an event trace is
       written. For one host or core the count, mean, 99.9th percentile and
       maximum of its free-flow latency are printed too
   * - ``plusarg NAME``
     - hand ``+NAME`` to the design
   * - ``stub_fault KIND at T``, ``stub_orphan Q at T for D``
     - stand-in device only: inject a fault, reject queue Q
   * - ``resend_idles N``, ``rx_window SETUP HOLD``, ``reject_retry T``,
       ``reject_probe``
     - host settings (16, 300 ps 300 ps, 5 us, the flow rule for rejects)
   * - ``retry_cross H queue Q at T [idles N]``
     - from T, host H puts an acknowledge with a bad check code and N idle
       words (16, at least 12) in front of its next new event frame of
       queue Q, and then sends only idle words until a retry request
       arrives, for at most 1 us
   * - ``hunt_probe H at T idles K``, ``embedded_completion H at T``,
       ``realign_probe H at T idles K``
     - a hunt probe of host H with K idle words after the bad frame, an
       embedded-completion probe, or a realign probe with K idle words after
       the stray words, from T (see Hunt probes). A case with probes must
       keep ``resend_idles`` at 12 or more
   * - ``expect resend_gaps_min R T [F]``
     - the go-backs seen check, with at least R go-backs after retry
       requests, F of them at a new frame or one that follows the last, and
       T after timeouts
   * - ``expect hunts_end [N]``
     - the hunt ended at every go-back check, with at least N go-backs at a
       new frame or one that follows the last after a retry request that a
       hunting host sent
   * - ``mute_acks H at T for D``
     - host H sends no acknowledge
   * - ``spoil_go_back H at T``
     - from T, host H takes the first frame of the device's next go-back (a
       resent frame that does not follow the last one) as if a bit error had
       spoilt its check code, so it hunts through the frames behind it
   * - ``expect rejected_twice_min N``
     - the check of the same name above
   * - ``expect lost_rejects_min N within T``
     - the lost rejects repeated check above, with at least N events whose
       reject was lost and the limit T
   * - ``host H|all init_pair GAP``
     - the host sends each link init request twice, GAP apart (below 2 us),
       and prints at link init how long before it the last request started
   * - ``expect link_inits_max H N``
     - the link inits of host H check above
   * - ``expect acknowledge_latest_min H T``, ``expect reserve_headers_min
       H N``
     - the checks of host H's acknowledges at the limit and of the window
       places kept for headers above
   * - ``read ADDR at WHEN expect link``
     - a read of a word of a link block (0x0C0 to 0x13F), judged as
       described under Link counters. A counter read is judged after the
       run, a status word at once, and an unused word must read zero
   * - ``expect queue_rate QUEUES RATE within P% from T to T``,
       ``expect queue_rate QUEUES max RATE from T to T``
     - the delivered rate of queues check above, near RATE within P
       percent or at most RATE. QUEUES is one word of numbers and ranges
       joined by commas, for example ``0,8-15``
   * - ``expect queue_share QUEUES SHARE from T to T``
     - the share delivered check above
   * - ``expect queue_burst Q [min N] [max N] within L from T to T``
     - the burst check above
   * - ``expect digest VALUE``
     - the deliveries digest check above
   * - ``report queue_rates [from T to T]``
     - print, for every queue with traffic, the events made, delivered and
       first delivered a second in the measurement window, and in the
       given window
   * - ``host H|all bad_frames N [type] at T``
     - from T, host H sends N bad frames back to back, each behind twelve
       idle words so that the receiver decides every one: acknowledges
       with a spoilt check code, or with ``type`` stray words 12'hFFF
   * - ``host H|all flip in|out FRAME BIT at T|startup``
     - host H flips bit F[BIT] of the next frame of type FRAME (idle,
       event, completion, control, header or link_init; for idle the bit
       of the idle word) that it sends or receives from T on, or from
       power-on. Flips of one host and direction are made in file order.
       Each flip is judged caught when the flipped word reads as a stray
       word and, inbound, the device sends a retry request within 3 us
       naming the frame (any retry request for an idle word or control
       frame), and the event is delivered once or the completion accepted,
       or, outbound, the host's hunt ends and the frame is accepted after
       the resend
   * - ``host H|all start_after ready|startup [idles N]``
     - host H sends stray words from power-on until 1 us after its receive
       domain has left reset and its link has been granted a session
       (``ready``), or until the start-up accesses are done (``startup``),
       then exactly N idle words (64) and its first link init request
   * - ``expect first_request H``
     - the link H up on its first request check above
   * - ``board_reset D at end``, ``pause D at WHEN``
     - the board controller holds ``board_reset_n`` low for D after the
       drain, or makes no access for D
   * - ``read ADDR at WHEN until VALUE [within T]``
     - a read repeated every 1 us until it returns VALUE, for at most T
       (100 us)

Cases
-----

The cases below run on the RTL model. The ones that reset a domain or use the
registers need the ``qspi`` feature.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Checks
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
   * - shared_flows
     - every host sends to the same 24 flows at 6 M events/s, host 2 loses
       its clock for 120 us with bursts in flight, frame errors both ways;
       the shared scoreboard checks order over all hosts in each flow
   * - misframing
     - random bit errors in any bit, the type codes included, one frame in
       fifty each way
   * - type_bit_errors
     - every bit of the type code of every frame type and of the idle word
       flipped once, both ways, see below
   * - spill_overload
     - design review fault R1: 12.5 M events/s a host for 1 ms with slow
       cores, so the store fills and events spill, then 10 M events/s with
       fast cores; the delivered rate is printed every 50 us to show that
       the spill drains, and SPILLED must not be zero at the end
   * - registers
     - reset values, the image identifier registers of an unwritten image
       with writes to them ignored and IMAGE_CHECK the complement of the
       XOR of the other three, write and read-back of configuration
       registers, the clamping of INFLIGHT_LIMIT, a write cut short, each
       bit of the domain reset register alone with its read-back, link 3's
       SEQUENCE_DISCARDS at start-up against the hosts, the link-down
       interrupt, an access refused during a core reset with the bridge
       status set and cleared, and the configuration kept across core and
       management resets
   * - reject_orphan
     - design review case S2, see below
   * - reject_retry_cross
     - run link_reject of the Murphi link model: a retry request crosses a
       rejected event, so the host sends it twice with one toggle, see below
   * - reject_lost
     - host 0 loses a reject, and the device must repeat it when the host's
       retry timer resends the event, see below
   * - reject_retry_unorphan
     - run link_reject_host_drops_unmatched of the Murphi link model: the
       queue of a rejected event is served again between the two copies
       that a crossing retry request causes, see below
   * - link_init_request_late
     - run link_drop_early_timers of the Murphi link model: link init
       requests that reach the device after the session has started, see
       below
   * - hunt_length
     - the receiver's hunt after a bad frame: 2 to 12 idle words between a
       bad acknowledge and an event, on every host, see below
   * - hunt_embedded_completion
     - a completion of a held burst hidden in an event frame behind two
       idle words, sent straight after a bad frame, see below
   * - resend_gap
     - twelve idle words in front of every outbound go-back, after retry
       requests and after timeouts, see below
   * - go_back_new_frame
     - twelve idle words in front of a new frame that is the first after a
       go-back, when a retry request names the next new frame during a
       timeout resend, once with the host hunting, see below
   * - go_back_gap_errors
     - one outbound frame in fifty spoilt at 5 M events/s a host for
       300 us; twelve idle words in front of the first frame after every
       go-back, and no host still hunting when such a frame starts
   * - align_64_idle
     - a link init request straight after exactly 64 idle words at
       power-up, and after 65 to 67 on the other links; each link up on its
       first request with no check or type error counted, see below
   * - realign_64_idle
     - the first event after 64 or 65 idle words that realign the receiver
       in a session is accepted without a resend, and one after 63 is not,
       see below
   * - board_reset_link_registers
     - LINK_STATUS and LINK_CREDITS of every link at their reset values
       after a board reset that follows two sessions, see below
   * - power_up_link_registers
     - the same status words after power-up from random register values,
       see below
   * - core_reset
     - design review fault R6: a core reset at 6 M events/s a host with
       bursts held and late completions of the old epoch; no double
       binding, the discard rules and counters above, the interrupt status,
       and a register read held to the end of the reset. The spill drains
       across the reset, so events wait in every ingress buffer and meet the
       first core cycle after it, see below
   * - core_reset_spill
     - two core resets while the spill holds events in the SRAM, one while
       it writes and one while it drains, see below; DISCARDED and
       STALE_COMPLETIONS exact, no event of the SRAM back after the reset,
       SPILLED and REFILLED against the pins, traffic resumed
   * - link_reset
     - design review faults R7, S4 and S5: a link fabric reset while every
       ingress buffer is full and the credits have run out, then a second
       one while events are being accepted on every link; returned bursts
       handed out again, nothing lost or duplicated, a frame arriving in the
       first link fabric cycle after each reset
   * - rx0_reset to rx3_reset
     - receive domain n reset alone three times at 10 M events/s a host
       (11 M on host n); link n realigns and recovers by go-back-N, the
       other links run on, and a frame word arrives in the first receive
       cycle after a reset
   * - sram_reset
     - the SRAM domain reset alone twice while the store is full and new
       events go to the spill, then the spill drains; an SRAM command must
       be under way in the first SRAM cycle after a reset
   * - spill_orphan
     - design review fault S1, see below: host 0 drops while the spill
       holds events of two flows whose queues only its cores serve. The
       spill must park them and return to direct mode, hosts 1 to 3 keep
       their rate, and both flows leave in order after their queues are
       reassigned, one of them just after its first event was parked
   * - orphan_20ms
     - design review fault R8, see below: link 0 down for 20 ms while its
       cores are the only servers of queues 40 and 41. The orphan interrupt
       is raised, the queues are rejected for the whole drop, the store does
       not fill and hosts 1 to 3 keep their rate
   * - mgmt_reset
     - the management domain reset alone twice in traffic; a read whose
       ``qspi_cs_n`` falls in the first management cycle after the reset is
       served, a write started inside the 4 us of the reset does nothing,
       and configuration and counters keep their values
   * - design_point
     - 1 ms at 40 M events/s with bursts of about four, see below: the
       delivered rate (98 % of offered) and the 1.5 us free-flow latency
       limit
   * - busy_cores_latency
     - design review faults R2 and S6, see below: the 1.5 us limit for
       free-flow events of one core while the other three cores of its link
       receive bursts of eight
   * - latency_worst
     - the latency budget of the specification, see below: free-flow events
       of an idle core on a link whose other cores receive bursts of eight,
       and of an idle core on a quiet link, each against its bound and
       against 1.5 us, with the spill empty
   * - latency_ack_limit
     - latency_worst with every host acknowledging at the limits of the
       interface, see below: the same bounds, the hosts' acknowledges at
       the limit, and burst headers of link 0 sent on the places of the
       window kept for them
   * - spill_latency
     - the free-flow latency of an idle core while the spill holds events,
       printed and not judged; SPILL_EVENTS must show events in the spill at
       six times across the window
   * - link_counters
     - every link counter and status word of the four links after traffic
       that moves each counter, a clear in mid-traffic and after the drain,
       and the counters across a receive domain, a link fabric and a core
       reset, see Link counters
   * - shaped_rates
     - five shaped queues in four profiles (5 M, 2 M, 1 M and twice 500 k
       events/s) at the design point, each within 1 % of its rate over
       5 ms, the unshaped queues at 98 % of what they are offered, HELD
       against the shaped backlog, nothing spilled, see below
   * - shaper_reconfigure
     - a queue unshaped, then enabled, its rate raised, moved to another
       profile, held by a lower SLOT_LIMIT, paused by a rate of 0 and
       unshaped again, each phase at its rate within 1 %; a depth write
       that cuts the burst after an idle spell from 31 events to at most
       16, see below
   * - shaper_backlog
     - design review fault R11: a queue shaped to a tenth of its arrival
       rate for 50 ms at the design point; the queue at its rate within
       1 %, the other queues and every host at their rate, HELD near the
       limit, no spill, no orphan interrupt, the rejects and go-backs of
       every link read and judged against the pins, see below
   * - shaper_drop
     - a link drop while its cores hold bursts of a shaped queue; the
       returned events are debited again when they are delivered again, so
       from the recovery on the queue stays within 1 % of its rate counting
       every delivery, and at most 2.15 M events/s against its 2 M in the
       first 200 us
   * - shaper_core_reset
     - a core reset with a shaped queue backlogged; SHAPER_STATUS read in
       the first core cycles after the reset shows HELD at 0, a profile
       index written during the flow table's clearing takes effect, the
       queue runs at its rate within 1 % before and after, the settings
       read back, DISCARDED and STALE_COMPLETIONS match the pins
   * - design_point_unshaped
     - design_point with every profile set, SLOT_LIMIT at 0 and every
       profile index written as 0 in the traffic; the deliveries digest of
       design_point on the same RTL and testbench, and HELD at 0
   * - design_point_shaped
     - design_point with every queue in a profile at least twice its
       offered rate; the design point's rate and latency limits, every
       queue at 98 % of what it is offered, HELD counting the events on
       chip with none held

The design point offers 10 M events/s a host, 40 M in all, for 1 ms. A
device that keeps the rules hands a flow one burst at a time, so a flow can
take at most 8 events per round of hold, burst and completion, and the
traffic must leave each flow room under that bound. Per host, 96 % of the
events go to 8 hot flows of 1.2 M events/s each and 4 % to 400 cold flows of
1 k events/s each. A core holds a burst for 1.5 to 2.5 us. A hot flow comes
back for its next burst about 1.9 us after the hold ends (the burst on the
wire, the completion and the next dispatch), so a round lasts about 3.9 us
and takes 1.2 M/s x 3.9 us = 4.6 events. The most a hot flow can take, 8
events every 4.7 us or 1.7 M events/s, leaves 30 % in hand. Cold events find
their flow idle and leave in bursts of one. That gives 2.1 M hot and 0.4 M
cold bursts a second per host, an average burst of 4.0, and about 10 of the
host's 32 in-flight records in use. An earlier version of the case, with 16
hot flows a host and an exponential hold of mean 10 us, could not be met by
any device: with bursts capped at eight, one burst per flow at a time gives
a hot flow at most E[min(8, lambda T)] / E[T] = 0.41 M events/s of the
0.5625 M offered.

The busy-cores case sets the queue masks at start-up so that cores 0 to 2 of
host 0 serve queue 0 alone, core 3 serves queue 1 alone and each other host's
cores serve a queue of their own. Hosts 1 to 3 send 5.85 M events/s each to
four flows of queue 0, 17.6 M in all, a little more than link 0 can carry in
bursts of eight (2.4 Gb/s / (32 + 8 x 144) bits x 8 = 16.2 M events/s), so
those flows stay backlogged and every burst to cores 0 to 2 has eight
events. Host 0 sends 0.5 M events/s, evenly spaced, to 200 flows of queue 1,
each a free flow for the idle core 3, and the limit applies to those events.
Hosts 1 to 3 also send 3.15 M events/s each to cold flows served by their own
cores, which keeps the other assemblers reading the store. The backlog grows
by about 2.4 M events/s, since link 0 also carries core 3's bursts and the
acknowledges, some 2,400 events by the end of the run and well inside the
store.

The core reset case makes the first core cycle after the reset meet
requests without relying on the traffic. From about 28 us the spill
threshold is 16,383, so every new event goes to the spill, and the refill
threshold of 16,383 keeps it from draining. At about 44 us the refill
threshold drops to 0 and the spill, holding some 380 events, drains. While
it drains the core takes no new event, so the events that arrive wait in the
ingress buffers, and the reset write lands about 4 us into the drain, which
lasts at least 11 us at the SRAM's 33 M events/s. The core reset keeps the
ingress buffers, and the core takes nothing from them until the flow table
has been cleared, so each buffer still holds its waiting events in the first
cycle after the reset. Both thresholds are set back after the reset.

The spill reset case sets the spill threshold to 7,680 free slots and the
refill threshold to 7,936, so the spill takes new events once the store holds
more than 512 and drains once it holds fewer than 256. The cores hold every
burst received from 20 us for 400 us, so the store passes the spill threshold
at about 40 us, and the first core reset lands at about 66 us while the spill
writes. After link init the cores still hold their bursts, the spill fills
again, and at about 186 us the refill threshold drops to 0, so the spill
drains while the cores hold their records. The second reset lands about
4 us into that drain, while refilled events pass through the spill unit's
read-back stages and the enqueue unit and new events wait in the ingress
buffers. No completion is sent from 22 us until the cores drop their bursts
at the second link init, so the 2 us margin of the discard and stale counts
is empty and both reads must equal the scoreboard's figures. After the second
link init the cores hold bursts for 60 us, which spills events again, and
then for 0.5 to 1.5 us, so the spill drains and the traffic resumes.

The latency case builds the waits of the latency budget on two links at
once. On link 0, cores 0 to 2 serve queue 0 alone, and hosts 2 and 3 send
7.5 M events/s each to four flows of queue 0, 15 M in all, just under the
16.2 M events/s that link 0 carries in bursts of eight. Those cores then
receive bursts of eight with write-backs almost all the time, and whenever
one of them becomes free its assembler can choose it ahead of core 3. Core 3
of host 0 serves queue 1 alone, and host 0 sends 0.5 M events/s, evenly
spaced, to 200 flows of queue 1, so each of its events finds its flow idle
and core 3 idle. Link 1 is quiet: core 3 of host 1 serves queue 5 alone,
host 1 sends to queue 5 in the same way, and the other cores of host 1 serve
no queue that is used. Hosts 2 and 3 also send 2.5 M events/s each to 400
cold flows of a queue of their own cores, which loads the enqueue port, the
flow engine and the append buffer. The events of core 3 of host 0 are judged
against 2,379 ns, the budget with a busy link and three choices ahead, and
those of core 3 of host 1 against 1,222 ns, the budget with a quiet link,
and both against 1.5 us. The spill FIFO must stay empty for the whole run.
The case runs 2 ms of traffic.

The case latency_ack_limit runs the same traffic with every host set to
``acknowledge 410ns spacing 400ns``. An acknowledge then goes out 410 ns
after the first frame it covers, or later behind a word boundary and an
inbound event frame of 80 ns, but never later than 0.5 us, and never within
0.4 us of the last one. Host 0 must show a latest acknowledge of at least
470 ns, so the case fails if the host runs ahead of the limit. The round
trip of link 0 is then about 750 ns, more than 11 of its event frames, so
the transmitter holds event frames back at 11 unacknowledged frames and
sends burst headers on the places it keeps for them. The case requires at
least one such header, and no event frame past 11, as the host counts them
(see Device acknowledges).

The spill latency case keeps the spill holding events while an idle core
receives events of free flows. Hosts 1 to 3 offer 12.5 M events/s each to
queues 0 to 7 while the cores hold bursts for 25 us on average, so the store
fills and events go to the spill. From 300 us host 0 sends 200 k events/s,
evenly spaced, to 400 flows of queue 40, which core 3 of host 0 serves
alone. SPILL_EVENTS is read every 200 us from 300 us to 1,300 us and must
not be zero. The case prints the latency of core 3's free-flow events and
sets no limit on it.

The reject case serves queue 40 by core 0 of host 0 alone, and host 0 sends
flow 7 of queue 40 in pairs of back-to-back events every 0.5 to 1.5 us. Each
of 24 trials takes queue 40 out of core 0's mask, which orphans it, so the
next pair is rejected and set aside for 5 us, and then puts the queue back
with the write's last data clock held to 230 ns before host 0's resend, 10 ns
later in each trial. In the trials that hit, the queue stops being orphaned
between the first resent event, which is rejected again, and the next one,
which the receiver must discard. The reject window check counts those
trials, and the scoreboards check that the flow leaves in order.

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

The retry-crossing case replays run link_reject of the Murphi link model at
the pins. Queue 40 is served by core 0 of host 0 alone, and host 0 sends
flow 7 of queue 40 among cold flows of queues 0 to 7. In each of 10 trials
the board controller takes queue 40 out of core 0's mask, so the next event
of flow 7 is rejected and set aside for 5 us. When the host sends it again,
an acknowledge with a bad check code and 16 idle words go in front of it.
The device discards the bad frame and sends a retry request, which reaches
the host while the event is on the wire, so the host goes back and sends
the event a second time with the same toggle. The reject of the first copy
arrives before the second copy could have been answered, which the host
judges against the time the device took to answer the bad frame. A device
without the toggle rejects the second copy too, and that reject names a
frame that the host no longer holds, or one that it has given to the next
event. A device that keeps the toggle discards the second copy. The case
passes only if at least 8 trials reach the crossing, nothing is lost,
duplicated or reordered, and no host error is reported.

The lost-reject case serves queue 40 by core 0 of host 0 alone, as the
retry-crossing case does, and orphans it from 10 to 30 us and from 45 to
55 us. Host 0 loses the first reject it receives, so it keeps its toggle and
goes on sending frames that the device discards. No acknowledge advances, so
the host's retry timer goes back within 4 us of its last progress and sends
the rejected event again with the old toggle. The device must answer that
copy with the same reject, and the host, which never flipped its toggle,
takes it. If the copy reaches the receiver while the receiver's limit of one
reject or retry request per 4 us still runs from the first reject, the
receiver discards it silently. The host's next resend then comes 4 us later
and draws the repeat, because that limit started before the loss. The host
must therefore take the repeat within two retry periods of the loss, plus
2 us for the resend idles, the frames and the wire delays both ways, which
makes 10 us. The case passes only if host 0 lost a reject that it would
have taken, took a reject of the same event within 10 us, took at least
four rejects in all over the two orphan windows, and nothing is lost,
duplicated or reordered. A device that flips its toggle on a reject
but never repeats it discards every copy of the event, and the link stalls.

The spill orphan case serves queues 40 and 41 by host 0's cores alone and
queues 0 to 7 by the others. Hosts 1 to 3 send 6 M events/s each, evenly
spaced. At 20 us the board controller writes 16,383 to both thresholds, so
the free slots are always below the spill threshold and never above the
refill threshold, and every new event goes to the spill FIFO without any
draining back (SPILL_STATUS reads mode 1). From 80 to 100 us host 0 sends
40 events, 2 M events/s, each of flow 8 (queue 41) or flow 9 (queue 40),
which land in the spill FIFO between the other hosts' events. Host 0 drops
at 110 us, link 0 is declared down 100 us later and both queues are
orphaned, which the case checks by the interrupt and ORPHAN_HIGH. At 230 us
the thresholds go back to 256 and 4,096 and the spill drains, with flow 8's
first event some 950 events behind the head. The write that gives queue 41
to core 4 is held until that event has been written to the parking FIFO
and lands 100 ns later. At that moment later events of flow 8 must still be
in the spill FIFO, which the hold checks, so the reassignment falls between
two events of the flow as in the design review's case. In the window from
600 to 780 us the spill FIFO must stay empty, at least two events of flow 9
must stay in the parking FIFO, SPILL_STATUS must read direct mode and the
parking count that the pins show, and each of hosts 1 to 3 must deliver at
least 5.7 M events/s. Queue 40 goes to core 8 at 800 us, and the parking
FIFO must then empty. The scoreboards check the order of both flows, and at
the end SPILLED and PARKED must agree with the pins. Host 0 comes back at
850 us.

The 20 ms orphan case serves queues 40 and 41 by host 0's cores alone.
Hosts 1 to 3 send 6 M events/s each to queues 0 to 7, with 2 % of it to one
flow of queue 40 or 41 each, and only the orphan interrupt is enabled.
Host 0 stops its clock at 200 us for 20 ms. From 100 us later, when link 0
is declared down, the two queues are orphaned, the interrupt must come and
ORPHAN_HIGH must read 0x300 at 5, 10 and 19.8 ms. Each host's flow of those
queues is rejected about every 5.3 us, the reject retry time and the resend,
which makes some 11,000 rejects over the drop. FREE_SLOTS must stay above
7,000 at the same three times. Without the reject, the 0.36 M events/s of
those queues would hold some 7,000 slots by 19.8 ms. Hosts 1 to 3 must each deliver at
least 5.7 M events/s from 1 to 20 ms, of the 5.88 M events/s that go to
served queues. The link down check confirms that host 0's clock stopped for
20 ms and that ``status[0]`` stayed low for at least 19.9 ms. After host 0
comes back, ORPHAN_HIGH must read zero, every set-aside event is delivered
in order, and SPILLED must read zero.

The unorphan case runs the retry-crossing trials with the queue put back
around the resend. In each of 12 trials the board controller orphans queue
40, the next event of flow 7 is rejected and set aside, and the crossing is
set up for its resend 5 us later. The write that serves the queue again is
held to 105 to 215 ns after host 0's resend, 10 ns later in each trial, so
that in some trials it takes effect after the device has rejected the first
copy and before the second copy arrives. Without the toggle the device
would accept the second copy and acknowledge a sequence number that the
host has since given to another frame. With it the second copy carries the
old toggle, so the device discards it and repeats the reject, which the
host ignores. The case passes only if at least 5 trials reach the crossing,
at least 3 of them with the queue served again before the second copy, no
acknowledge names a frame the host has not sent, and nothing is lost,
duplicated or reordered.

The late link init case has every host send its link init requests in pairs
120 ns apart. A request takes about 0.2 us to draw its link init frame, so
when the device answers the first request of a pair, the second is already
on the wire and reaches the device after the session has started, within
the 2 us in which the specification has it ignored. Hosts 1 and 2 drop in
mid-traffic and go through link init again, host 1 twice, so the situation
arises seven times. At each link init the host prints how long before it
its last request started. A figure below 0.2 us shows that the device
answered the first request of the pair. A device that took the late request
for a new request would end the session, and the host would need another
link init. The case limits each host to one link init plus one for each of
its drops.

The hunt-length case runs eleven hunt probes on each host, with k = 2 to 12
idle words in a different order on each, six microseconds apart, among
1 M events/s a host. Specification, section Alignment, has the receiver
ignore every word after a bad frame until twelve successive idle words
have passed, so the event is inside the hunt for k up to 11 and is the
first frame after it for k = 12. The case passes only if all 44 probes meet
their requirement and nothing is lost, duplicated or reordered.

The embedded-completion case runs five probes on each host, 15 us apart,
at 1 M events/s a host, with bursts held for 0.5 to 1.5 us. The cores of
each host serve only that host's queues, so the probe finds a held burst of
one of its own flows quickly. The two events made behind the held burst are
what a second core would be given if the flow were released. The case
passes only if all 20 probes pass and nothing is lost, duplicated or
reordered.

The resend-gap case offers 5 M events/s a host and has each host lose one
outbound frame in fifty, so the hosts send retry requests, and stall three
times for 6 us while bursts are on the wire, so the device goes back after
4 us without an advancing acknowledge. Specification, section Alignment,
has a sender put at least twelve idle words in front of every go-back
resend. The case checks every outbound go-back at the pins and needs at
least 40 after retry requests and 8 after timeouts.

The new-frame case offers 5 M events/s a host, and each host sends no
acknowledge for 6 us, twice. The device's window fills with frames that the
host has accepted, and 4 us after its last acknowledge advanced the device
goes back and resends them back to back. The host discards the first one
and sends a retry request, which names the next new frame because the host
has accepted every frame before it. The request reaches the device while
the resend is still under way. It is a go-back that has nothing to resend
(register map, GO_BACKS), so the device drops the rest of the resend and
sends the new frame, which must have twelve idle words in front, as the
first frame after every go-back must. In the second
round the host takes the first resent frame as spoilt, so it hunts through
the resend and sends the retry request from inside its hunt. Without the
gap the new frame starts inside the hunt and the host ignores it, and
because the host may send no second retry request for 4 us, only the
device's own timeout resend ends the wait. The case needs 8 go-backs at a
new frame, 4 of them after a retry request sent in a hunt, and 8 after
timeouts.

In go_back_gap_errors each host offers 5 M events/s for 300 us, and one
outbound frame in fifty, acknowledges included, has a bit flipped outside
its type code. A flipped control frame makes the host hunt and send a retry
request that names the next new frame. The case needs at least 40 go-backs
after retry requests and 3 at a new frame or one that follows the last
after a retry request sent in a hunt.

The alignment case keeps the lanes of every host on stray words from
power-on, so the receivers cannot align, and releases host n 1 us after its
receive domain has left reset and the core has granted its link a session.
Host 0 then sends exactly 64 idle words and at once a link init request,
and hosts 1 to 3 send 65, 66 and 67. Specification, section Alignment, has
the receiver aligned after 64 successive idle words, so each request must
be decoded and answered, and the host's next request, 2 us later, must not
be needed. After the drain LINK_INIT_REQUESTS and LINK_INITS of every link
must read 1, and CHECK_ERRORS and TYPE_ERRORS 0. The bit offset of each
link's alignment is printed from LINK_STATUS, whose other fields are judged
as under Link counters.

The realignment case runs four realign probes on each host, 10 us apart at
1 M events/s a host, with k = 64 twice, 63 and 65 in a different order on
each. The receiver loses alignment after sixteen bad frames in a row and is
aligned again after 64 successive idle words, so the event is the first
frame after the alignment for k = 64 and must be accepted without the
go-back that would otherwise recover it.

The board reset case runs 3 M events/s a host for 30 us, with a link fabric
reset at 12 us, so every link goes through link init twice and its second
session starts with slots already freed. After the drain the board
controller holds ``board_reset_n`` low for 1 us, and the hosts send stray
words from then on, so no link aligns and no session starts. The
controller reads IMAGE_ID until it answers 0x4D5301FF, waits 10 us, more
than the 2.5 us that a status word takes to reach the core once the link
fabric has left reset, and reads LINK_STATUS and LINK_CREDITS of every
link. The register map gives the link block the reset value 0, and the
free count of LINK_CREDITS is then 256, the empty ingress buffer. With the
receive clock running and nothing else, LINK_STATUS must read 0x00000002,
with epoch 0 and bit offset 0, and LINK_CREDITS 0x00000100, with a freed
count of 0.

The power-up case starts every register of the model from a random value
(``plusarg verilator+rand+reset+2`` with a fixed ``verilator+seed``), keeps
the hosts on stray words until the start-up accesses are done, and makes
the same reads at start-up. Until the power-on reset sequence ends, flops
with a synchronous reset keep their random values, because their PLL has
not locked, and the design's own checks report them, for example a receive
FIFO whose write count exceeds its depth. A run from random values
therefore counts the design's ERROR lines only from the end of that
sequence, as the probes show it, and prints how many came before. On the
device every flop starts from its initial value at configuration, so the
board reset case is the one that a board can meet.

The type-bit case flips one bit at a time, 6 us apart on each host and
direction, at 2 M events/s a host. Inbound, host 0 flips each of the three
top bits of an idle word and of an event frame, and host 1 those of a
completion and of a control frame. Outbound, host 0 flips the two bits of
the burst header's code, host 1 the four of the event frame's, host 3 the
seven of the control frame's, and host 2 the seven top bits of the idle
word and, at start-up, of seven link init frames in turn, so its link comes
up only at the eighth. Among them are the six positions whose single error
changed a frame's length with the two-bit types of release 1.0 (bits 11
and 10 of the idle word, 143 and 142 of an event frame, 34 of a completion
and of a control frame), and the outbound type and kind bits that did the
same. Each flipped word must read as a stray word. After the drain the
case reads CHECK_ERRORS and TYPE_ERRORS of every link, which must be
exactly 0 and 6, 0 and 6, 0 and 0, 0 and 0, and judges eight more counters
of every link against the pins, so a receiver that misframed on a flip
and decided other frames than the host's copy would be caught.

The shaper cases feed each shaped queue through the cold flows of one host,
whose queue list names only that queue, so that the queue's offered rate is
the host's rate times the cold share. The hot flows go to unshaped queues.
In shaped_rates every host offers 10 M events/s. Host 0 sends 52 % of its
events over 16 flows to queue 0 (5 M events/s, depth 16), host 1 22 % over
8 flows to queue 1 (2 M, depth 8), host 2 11 % over 8 flows to queue 2
(1 M, depth 4), and host 3 14 % over 16 flows to queues 3 and 4, which
share profile 4 (500 k, depth 0). Each shaped queue is offered 3 % to 60 %
more than its rate, so its backlog grows through the run, some 0.9 M
events/s in all, and SLOT_LIMIT is set to 7,000 so that no queue is held.
With a cap of 2 a 5 ms window measures 500 k events/s within 0.52 %, and the
higher rates more closely.

In shaper_reconfigure host 0 offers 2.2 M events/s to queue 1 beside
unshaped traffic, and every phase of queue 1 is measured from 0.2 ms after
its write, which leaves one round and the way to the pins behind it. While
the rate is 1.5 M in profile 2 the backlog passes 4,096, and SLOT_LIMIT at
1,000 holds the queue, so host 0's events of it are rejected from then
until the queue is unshaped. The hosts probe held queues every 10 us.
From 12 ms SPILL_THRESHOLD and REFILL_THRESHOLD are 16,383 for about
30 us, so the spill takes every new event and does not drain, and the hold
condition must be true while HELD is below SLOT_LIMIT. With the refill
threshold left at 4,096 the spill drains as soon as it has taken an event,
returns to direct mode and starts again, so a read can find it in direct
mode. Host 3 sends only to queue 5, in bursts of
12 M events/s for 10 us after idle spells of 1.5 to 2.5 ms, in which the
bucket of profile 3 (400 k events/s) fills to its cap. A burst with a depth
of 31 can pop 31 events plus one more burst of up to 8 at once, and one
with a depth of 2 at most 2 plus 8 and the refill of the 4 us.

shaper_backlog is design review fault R11 at the design point. Each host
sends 8 hot flows to the unshaped queues 0 to 6 and one flow of
156 k events/s to queue 7, which is shaped to 62.5 k. The backlog of queue
7 passes the default SLOT_LIMIT after about 7 ms, and from then on the
queue is held whenever it has no token. The hosts follow the probe rule
(``reject_probe``) with a resend interval of 10 us, so each link pays for
one probe every 10 us whatever the number of the queue's flows, four a
host here. At 50 ms queue 7 is unshaped, and the hosts send their set-aside
events, some 6,000 a host, at the link rate, so the store fills and the
spill takes part of them. SPILLED is read as 0 at 49 ms and against the
SRAM pins after the drain. REJECTS_SENT and GO_BACKS of every link are read after the
drain and judged against the pins.

The counterexamples of both Murphi models are kept in
``tests/cases/murphi_*.txt``, and ``tests/cases/murphi_traces.csv`` lists
the run that replays each of them, the situation it must reach and the log
lines that show it. The link traces replay as the cases above: link_reject
as reject_retry_cross, link_reject_host_drops_unmatched as
reject_retry_unorphan, link_reject_no_repeat as reject_lost,
link_drop_early_timers as link_init_request_late, and the five drop traces
and link_loss_no_sequence_check as link_drop. The pipeline traces replay in
the flow-engine unit testbench (see the unit test document). For link_drop
the report prints how many returned bursts had a later event of their flow
already accepted by the device when the host's link went down, the situation
of trace link_drop_return_to_tail.

``scripts/check_traces.py`` reads the list and the result list of a run and
fails on a trace file without an entry, an entry whose run is missing or
failed, a run whose log lacks one of the entry's lines, and any line of the
list or of a result list that it cannot parse. It ends with a line
``traces: N passed, N failed``, named so that it cannot be taken for the
cases' own count. ``make trace-check`` runs it in CI over the unit tests and
the CI cases, and ``make cases`` runs it over every case after the cases.
The release run's summary prints the cases' count and the trace check's
count from the log of ``make cases``, and fails when either is missing,
repeated or shows a failure. Every link trace replays in a CI case, so the
check over ``make cases`` judges the same entries on that run's logs.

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

Release checks
--------------

Three checks of the sign-off run only at a release. Their targets are in
``tb/release.mk``, which the top-level Makefile includes, and they build in
``build/release/``. Each stops with an error when a tool, a file, a report
or a verdict is missing, so a check that cannot run never passes.

.. list-table:: Release targets
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Runs
     - Fails when
   * - ``make coverage``
     - the RTL model with Verilator line coverage on the landing cases
       (``CI_CASES`` in ``tb/Makefile``) and design_point, then
       ``scripts/coverage.py`` on the merged counters
     - less than 90 % of the RTL lines are hit, or a case times out, ends
       without its verdict line or writes no counters, or the report is
       missing or cannot be parsed
   * - ``make fourstate``
     - mudgee_top under Icarus Verilog with the links idle, until 50 us
       after the last domain reset ends
     - an output is X or Z after the reset sequence, the sequence does not
       end within 100 us, the run prints an ERROR line, the design does not
       compile or Icarus is missing
   * - ``make gate-smoke``
     - the smoke case on the netlist that ``flow/synth.tcl`` maps, under
       Verilator
     - the smoke case fails, or yosys, the netlist or a cell model is
       missing

Line coverage
~~~~~~~~~~~~~

The coverage model is the testbench's RTL build, probes included, with
``--coverage-line`` added. The main program never calls the model's final
step, so the build force-includes ``scripts/coverage.h``. Its deleter of
the model, in ``scripts/coverage.cpp``, writes the counters just before the
model is destroyed. ``scripts/coverage.sh`` runs every case in its own
folder under ``build/release/coverage/runs/``, three at a time, with a limit
of one hour each. A case that fails its own checks still exercised the
design, so its counters are counted and its name is printed. The runs are
merged with ``verilator_coverage`` and written in lcov format, and
``scripts/coverage.py`` counts, for every file in ``rtl/files.f``, the lines
hit at least once. A line counts as hit when any instance of its module hit
it. The testbench, the SRAM model and the primitive models are listed but
not counted.

Verilator instruments the statements of procedural blocks and the branches
of their conditions. Continuous assignments and instances are not lines, so
a file of wiring alone has no line points and is reported as such. A
function that is evaluated only while the design is elaborated, to compute
a parameter, is instrumented too but can never be hit, and its lines count
as missed.

To judge a merged report again without running the cases, give it to the
script::

   python3 scripts/coverage.py build/release/coverage/runs/merged.info

Four-state run
~~~~~~~~~~~~~~

``tb/fourstate/fourstate_top.v`` holds mudgee_top from ``rtl/files.f``, the
testbench's primitive models, the SRAM model and the 25 MHz oscillator. The
board reset is held for 1 us. Every host sends idle words (1100 on each
lane, with the forwarded clock edge in the middle of each bit), and the
QSPI port stays deselected with its lines released. The bench takes the end
of the reset sequence from the nine domain resets in the I/O ring, the
signals that the probes use, and then watches every output port for 50 us.
An output that is X or Z fails. ``sram_dq`` and ``qspi_io`` float when
nothing drives them, so only X fails there. Each pin group prints when it
first becomes known, and the first unknown value of a group is reported
with its time and name. Every ERROR line of the run also fails it,
including those of the SRAM model's contention check, which is given the
device's output enables.

The primitive models need Icarus Verilog 13. Icarus 12 refuses a ``break``
statement in the PLL model, and the check then fails to compile. To run the
bench on a copy of the design, name the folder that holds the copy's
``rtl/``::

   make fourstate FOURSTATE_SOURCE=/path/to/copy

Gate-level smoke
~~~~~~~~~~~~~~~~

``tb/gate/netlist.tcl`` runs ``flow/synth.tcl`` and writes the mapped design
with ``write_verilog`` to ``build/release/gate/``. ``tb/gate/gate.mk`` is
read after ``tb/Makefile`` and builds the testbench around the netlist with
the same Verilator options as the RTL model, but without ``TB_PROBES``. The
cell models are taken from three places.

.. list-table:: Cell models of the gate-level build
   :header-rows: 1
   :widths: 40 60

   * - Cells
     - Model
   * - LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4, ``$_TBUF_``
     - yosys's own, read at build time from the folder that
       ``yosys-config --datdir`` names (``ecp5/common_sim.vh``,
       ``ecp5/ccu2c_sim.vh`` and ``simcells.v``)
   * - EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYG, IDDRX2F, ODDRX2F, ODDRX1F,
       TRELLIS_IO
     - the testbench's primitive models. Yosys has only black boxes for the
       clocking and gearing cells, and its TRELLIS_IO compares the
       tristate control with z, which Verilator does not accept
   * - DP16KD
     - the testbench's model ``tb/primitives/dp16kd.v``, because the
       DP16KD in yosys's simulation library is an empty black box. The
       register-transfer build uses the same model for the retry buffer,
       which instantiates the cell

Verilator keeps the first of two models of one cell, so the testbench's
models are read first, and a second model of any cell other than the I/O
cells of ``tb/primitives/io.v`` stops the build.

The block RAM model covers what yosys's mapping sets. Each port can be 1, 2,
4, 9 or 18 bits wide, with ADx1 and ADx0 as byte enables at 18 bits, or the
RAM is a 36-bit pseudo dual port that writes through port A, with ADA3 to
ADA0 as byte enables, and reads through port B. It has the three write
modes, a synchronous or asynchronous output reset and the output register
of REGMODE OUTREG, which adds a cycle, starts from INITVAL, and stops with
an error on other widths or register modes. A narrow port
is placed nine bits to a byte inside the 18-bit words. That order is
assumed, and it matters only where two ports of different widths share a
RAM, which the netlist does not have.

Without the probes the checks below are off or blind in the gate-level
build. The smoke case uses none of them.

* The domain reset monitor, the first-cycle checks and accesses held for
  the end of a domain reset.
* The core reset as the pin scoreboard learns it, and the check that the
  ingress is held while the flow table clears, which passes without seeing
  a pop.
* The reject window and the event trace.
* The QSPI contention check and the SRAM model's contention check, which no
  longer see the device's output enables.

Synthesis removes the design's own assertions, so the design-assertion
check sees only the testbench's models.

Results of the release checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs below were made on commit f676f20, the design with the spill unit
and the SRAM controller built in, with Verilator 5.046, Icarus Verilog 13.0
and Yosys 0.69.

.. list-table:: Release checks on commit f676f20
   :header-rows: 1
   :widths: 18 10 72

   * - Run
     - Result
     - Figures
   * - make coverage
     - passed
     - 2,431 of 2,498 RTL lines hit (97.3 %) over 12 cases, each of which
       also passed its own checks. 2 min 17 s of wall time with three jobs,
       the model build included
   * - make fourstate
     - passed
     - every domain out of reset at 24.493 us, 23.5 us after the board
       reset was released, and every output known for the 50 us after
       that. 49 s of wall time, compile included
   * - make gate-smoke
     - passed
     - smoke on the netlist of 25,044 LUT4, 27,101 TRELLIS_FF, 1,515 CCU2C,
       823 TRELLIS_DPR16X4 and 135 DP16KD. All 8 checks passed, with 335
       events completed, 16.19 M events/s and a free-flow latency of
       704.4 ns mean and 1,082.7 ns max, the same figures as the RTL model.
       47 min 9 s of wall time, of which 12 min 49 s synthesis, 34 min
       9 s model build with three jobs and 6.6 s simulation of 93.3 us

On commit 9b42bfa, which registers the decode of the core registers,
``make coverage`` gave 2,434 of 2,501 lines (97.3 %) and ``make fourstate``
passed again. ``make gate-smoke`` passed at commit 3f956bf, whose RTL is
that of 9b42bfa, with the same figures as above, in 45 min 16 s.

All other files of ``rtl/files.f`` reach 100 %, apart from
``rtl/common/pulse_sync.v``, which no module instantiates and which has no
line points. Three of the files below are short only because of functions
that are evaluated at elaboration.

.. list-table:: Files under 100 % line coverage, make coverage on commit f676f20
   :header-rows: 1
   :widths: 28 8 8 56

   * - File
     - Lines
     - Hit
     - Lines not hit
   * - rtl/link/crc8.v
     - 6
     - 0
     - the step function, evaluated at elaboration only
   * - rtl/core/secded_encode.v
     - 17
     - 0
     - the coverage function, evaluated at elaboration only
   * - rtl/core/secded_decode.v
     - 21
     - 10
     - the data_position function, evaluated at elaboration only
   * - rtl/mgmt/mgmt_unit.v
     - 65
     - 59
     - an access abandoned at a core reset or after the time-out
   * - rtl/sram/sram_controller.v
     - 107
     - 100
     - a repeated calibration and the fallback latency, because the
       calibration never fails against the SRAM model
   * - rtl/core/link_sessions.v
     - 68
     - 64
     - a session that ends in the cycle in which it comes up, and the
       default state
   * - rtl/mgmt/qspi_target.v
     - 76
     - 72
     - a command other than read or write, an address wider than 12 bits,
       and a default branch
   * - rtl/core/core_registers.v
     - 125
     - 120
     - writes that clear the counters, DISCARDED and RETURNED included, and
       a default branch
   * - rtl/core/spill_unit.v
     - 282
     - 278
     - a park pass retried for lack of room, one reservation case and two
       default branches
   * - rtl/core/burst_assembler.v
     - 321
     - 319
     - the default state of the chain state machine
   * - rtl/link/link_rx_align.v
     - 45
     - 44
     - the loss of alignment after 16 bad frames in a row

Each check was also run on bad inputs and failed them, as below. The
gate-level run used the netlist of the design before the spill was built
in, and the others used commit 1e42dc4.

.. list-table:: Bad inputs and the checks that failed them
   :header-rows: 1
   :widths: 16 48 36

   * - Check
     - Bad input
     - Result
   * - coverage
     - the smoke case alone
     - 87.2 %, failed
   * - coverage
     - a report cut short, a line ``DA:fifty,1``, an unknown record, an
       empty report and a missing one
     - an error naming the file, and the line where there is one, failed
   * - coverage
     - design_point with a limit of 2 s
     - timed out, failed
   * - fourstate
     - a copy of the design whose ``sram_zz`` comes from a register with
       no initial value and no reset, loaded only by a write that never
       comes
     - ``ERROR: 24.493000 us: sram_zz is x``, failed
   * - fourstate
     - a copy with an ``endmodule`` misspelled in crc8.v, and a run with
       no Icarus on the path
     - does not compile, and Icarus missing, both failed
   * - gate-smoke
     - the netlist with the write enable of one event store RAM tied low
     - 367 scoreboard errors, 398 violations of the shared scoreboard and
       189 events never delivered, failed


Results
-------

Runs on the device
~~~~~~~~~~~~~~~~~~

The figures below come from ``make cases`` on commit 7b58d17, the design
with the spill unit, the SRAM controller and the reject toggle, run on a
shared machine. Every case passed all of its checks. Latency figures are
pin to pin for free-flow events, and a case that holds bursts or drops a
link on purpose has long latencies by design. The delivered rate is the
measurement window's.

.. list-table:: make cases on the RTL, commit 7b58d17
   :header-rows: 1
   :widths: 22 14 64

   * - Case
     - Result
     - Figures
   * - busy_cores_latency
     - passed, 10 checks
     - 24.52 M events/s; free-flow latency mean 678 ns, max 2,752 ns; free core 3: max 1,010.3 ns; 1,318 us simulated in 23 s
   * - core_reset
     - passed, 11 checks
     - 20.34 M events/s; free-flow latency mean 2,473 ns, max 11,877 ns; 364 us simulated in 4 s
   * - design_point
     - passed, 10 checks
     - 40.26 M events/s; free-flow latency mean 742 ns, max 1,180 ns; bursts of 3.67 events on average; 1,076 us simulated in 15 s
   * - link_drop
     - passed, 9 checks
     - 27.83 M events/s; free-flow latency mean 1,557 ns, max 101,433 ns; 463 us simulated in 6 s
   * - link_reset
     - passed, 13 checks
     - 24.26 M events/s; free-flow latency mean 923 ns, max 3,831 ns; 716 us simulated in 8 s
   * - mgmt_reset
     - passed, 10 checks
     - 32.02 M events/s; free-flow latency mean 847 ns, max 2,778 ns; 200 us simulated in 2 s
   * - misframing
     - passed, 8 checks
     - 24.15 M events/s; free-flow latency mean 975 ns, max 6,939 ns; 379 us simulated in 5 s
   * - orphan_20ms
     - passed, 14 checks
     - 17.87 M events/s; free-flow latency mean 1,009 ns, max 19,995,611 ns; link 0 down 20 ms, 11,277 rejects, hosts 1 to 3 at 5.87 to 5.88 M events/s; 21,241 us simulated in 318 s
   * - r3_enqueue_after_dispatch
     - passed, 8 checks
     - 14.13 M events/s; free-flow latency mean 730 ns, max 805 ns; 309 us simulated in 6 s
   * - random_traffic
     - passed, 8 checks
     - 31.95 M events/s; free-flow latency mean 1,090 ns, max 13,593 ns; 279 us simulated in 4 s
   * - registers
     - passed, 10 checks
     - 4.11 M events/s; free-flow latency mean 817 ns, max 11,926 ns; 430 us simulated in 9 s
   * - reject_lost
     - passed, 11 checks
     - 15.93 M events/s; free-flow latency mean 679 ns, max 1,024 ns; 1 reject lost and taken again 4.34 us later; 197 us simulated in 3 s
   * - reject_orphan
     - passed, 11 checks
     - 13.77 M events/s; free-flow latency mean 671 ns, max 1,572 ns; 460 us simulated in 8 s
   * - reject_retry_cross
     - passed, 11 checks
     - 16.11 M events/s; free-flow latency mean 680 ns, max 1,086 ns; 10 rejected events sent twice, none accepted twice; 284 us simulated in 5 s
   * - rx0_reset
     - passed, 10 checks
     - 38.11 M events/s; free-flow latency mean 1,160 ns, max 8,124 ns; 314 us simulated in 6 s
   * - rx1_reset
     - passed, 10 checks
     - 38.27 M events/s; free-flow latency mean 1,141 ns, max 7,740 ns; 318 us simulated in 6 s
   * - rx2_reset
     - passed, 10 checks
     - 37.78 M events/s; free-flow latency mean 1,122 ns, max 7,145 ns; 323 us simulated in 6 s
   * - rx3_reset
     - passed, 10 checks
     - 38.54 M events/s; free-flow latency mean 1,171 ns, max 8,233 ns; 314 us simulated in 5 s
   * - smoke
     - passed, 8 checks
     - 16.19 M events/s; free-flow latency mean 704 ns, max 1,083 ns; 93 us simulated in 2 s
   * - spill_orphan
     - passed, 16 checks
     - 18.05 M events/s; free-flow latency mean 4,342 ns, max 727,900 ns; 24 events parked; hosts 1 to 3 at 5.98 to 6.01 M events/s in direct mode with events parked; 1,048 us simulated in 15 s
   * - spill_overload
     - passed, 9 checks
     - 32.89 M events/s; free-flow latency mean 43,516 ns, max 653,460 ns; SPILLED 11,944, matching the pins; 3,240 us simulated in 47 s
   * - sram_reset
     - passed, 10 checks
     - 9.92 M events/s; free-flow latency mean 790 ns, max 1,239 ns; 637 us simulated in 10 s

Shared scoreboard with the append probe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make cases`` on commit 4148a13, which adds the append and dispatch probes,
the new shared scoreboard checks and the case shared_flows, passed all 23
cases in 8 min 49 s. The delivered rates and latency maxima of
design_point (40.26 M events/s, bursts of 3.67, 1,179.9 ns), smoke,
core_reset, link_drop, misframing, orphan_20ms, spill_overload and sram_reset
are those of the table above, and the other cases were not compared.
``make tb-smoke`` passed its 12 cases. Every burst that
reached a core was sized exactly except four in core_reset, which were
dispatched before the core reset and so are not sized. No case needed the
bounds.

To see the size check fail on the device, a copy of the design at 0487012
had its flow bank answer a dispatch of more than eight pending events with a
count of seven. r3_enqueue_after_dispatch then failed with 395 burst_size
reports, beside the assembler's own assertion on the count and the losses
that follow. The copy was not kept.

.. code-block:: text

   scoreboard: burst_size at 76992500: event 000000000000004a host 0 flow 100 core 15 other core -1: burst of 7 events, 8 of its flow were waiting at the dispatch

.. list-table:: Shared scoreboard counts, make cases at 4148a13
   :header-rows: 1
   :widths: 26 16 14 44

   * - Case
     - Bursts sized exactly
     - Mean burst
     - Bursts in doubt, and how they were decided
   * - design_point
     - 10,979
     - 3.67
     - none
   * - spill_overload
     - 31,320
     - 3.51
     - none
   * - shared_flows
     - 1,535
     - 3.13
     - none; 680 bursts carried events of more than one host
   * - link_reset
     - 5,220
     - 3.68
     - 13, of which 11 returned and 2 taken
   * - link_drop
     - 5,036
     - 1.90
     - 4, of which 3 returned and 1 taken
   * - core_reset
     - 2,206 (4 not sized)
     - 1.64
     - 22, of which 18 returned and 4 taken
   * - registers
     - 694
     - 1.08
     - 2, of which 1 returned and 1 taken
   * - orphan_20ms
     - 318,170
     - 1.18
     - none
   * - the other 15 cases
     - 302 to 12,163 each
     - 1.11 to 7.85
     - none

The two cases for the Murphi traces were added on commit f418efc, whose RTL
is that of the run above. ``make cases`` on that commit passed all 24 cases
in 16 min 55 s on a shared machine, with the figures of link_drop,
reject_retry_cross and reject_lost unchanged, and its trace check passed
the 10 link traces (runs/2026-12-21-trace-replay).

.. list-table:: make cases on the RTL, commit f418efc, cases added
   :header-rows: 1
   :widths: 22 14 64

   * - Case
     - Result
     - Figures
   * - link_init_request_late
     - passed, 12 checks
     - 24.16 M events/s; free-flow latency mean 892 ns, max 25,490 ns; 7 link inits, each 83 to 85 ns after the last request started, one per host and drop; 225 us simulated in 4 s
   * - reject_retry_unorphan
     - passed, 12 checks
     - 15.99 M events/s; free-flow latency mean 681 ns, max 1,160 ns; 11 rejected events sent twice, 5 second copies checked after the queue was served again; 316 us simulated in 6 s

In link_drop, 14 of the 25 returned bursts had a later event of their flow
accepted by the device when host 1's or host 3's link went down.

The case core_reset changed after that run, and core_reset_spill was added.
Both passed on twenty seeds each at commit 49befa4, core_reset with every
seed meeting the first core cycle after the reset and core_reset_spill with
DISCARDED and STALE_COMPLETIONS equal to the scoreboard's figures
(runs/2026-12-21-core-reset).

The cases latency_worst and spill_latency came later. In ``make cases`` on
commit 13f4c3d, latency_worst passed its 14 checks with a maximum of
1,004.6 ns (99.9th percentile 971.2 ns) for core 3 of host 0 against its
budget of 2,506 ns and 1.5 us, and 706.5 ns for core 3 of host 1 against
1,202 ns. spill_latency passed its 9 checks, and the 161 free-flow events of
core 3 of host 0 took 948 us on average and at most 1,263 us while the spill
held events. Run 2026-12-21-latency-bound gives the trace and the design
point on four seeds. At commit f697e75, against budgets of 2,379 ns and
1,222 ns, latency_worst passed its 14 checks with a maximum of 931.2 ns for
core 3 of host 0 and 706.5 ns for core 3 of host 1.

Hunt, resend gap and image registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make tb-smoke`` on commit 6e3c053, the design with the twelve-word hunt
and the testbench with the hunt probes and the resend gap check, passed
all 17 cases in 1 min 53 s on a shared machine. The wall times below are
from that run.

.. list-table:: New and changed cases, make tb-smoke at 6e3c053
   :header-rows: 1
   :widths: 24 14 62

   * - Case
     - Result
     - Figures
   * - hunt_length
     - passed, 9 checks
     - 44 of 44 probes met their rule: for 2 to 11 idle words the event was
       not acknowledged or delivered within 2 us, a retry request named it,
       and it was accepted once after the go-back; for 12 it was accepted
       directly. 147 us simulated in 2.9 s
   * - hunt_embedded_completion
     - passed, 10 checks
     - 20 of 20 probes kept the held burst bound until its genuine
       completion, and the flow's next burst followed that completion.
       208 us simulated in 3.5 s
   * - resend_gap
     - passed, 9 checks
     - 56 go-backs after retry requests and 15 after timeouts, each with at
       least 12 idle words in front, 12 the least. 158 us simulated in 2.7 s
   * - registers
     - passed, 10 checks
     - IMAGE_ID 0x4D5301FF, IMAGE_VERSION and IMAGE_COMMIT zero, IMAGE_CHECK
       0xB2ACFE00 and equal to the complement of the XOR of the other
       three, before and after a write to each. 507 us simulated in 8.6 s

The resend gap was then printed in every run and checked only in
resend_gap. In the same run
misframing saw 245 go-backs after retry requests and 5 after timeouts and
link_drop 144 and 2, and random_traffic, run alone on the same model, 112
and 6, every one with at least 12 idle words in front. Misframing and
random_traffic also show a few event frames sent with one idle word in
front although the host had acknowledged them. When a retry request names
a frame while the device is resending older ones, the device drops the
acknowledged frames that it has not started, sends those already on their
way, and then goes back to the named frame with twelve idle words. The host
discards them as out of sequence, and the specification puts no gap in
front of them, so they are printed and not counted as go-backs.

Each check was seen to fail on a copy of the design with one change, built
with the testbench of 6e3c053. Each hunt copy passed resend_gap and each
resend gap copy passed both hunt cases, and the 11- and 13-word hunts
passed hunt_embedded_completion, whose carrier only a two-word hunt takes.
No copy was kept.

.. list-table:: Copies of the design and the checks that failed them
   :header-rows: 1
   :widths: 34 22 44

   * - Change
     - Case
     - Result
   * - hunt ends after 2 idle words
     - hunt_length
     - 4 of 44 probes met their rule, only those with 12 idle words; the
       others were acknowledged inside the hunt
   * - hunt ends after 2 idle words
     - hunt_embedded_completion
     - 0 of 20 probes passed. The device took every carrier's completion,
       the host saw acknowledges naming a frame it never sent, the pin
       scoreboard reported 7 double bindings among 68 errors, and the
       shared scoreboard 78 violations
   * - hunt ends after 11 idle words
     - hunt_length
     - 40 of 44, the four probes with 11 idle words acknowledged
   * - hunt ends after 13 idle words
     - hunt_length
     - 40 of 44, the four probes with 12 idle words not acknowledged
   * - no idle words owed before a resend
     - resend_gap
     - 53 of 73 go-backs with fewer than 12 idle words in front, least 0
   * - 11 idle words owed before a resend
     - resend_gap
     - 58 of 78 go-backs with fewer than 12, least 11
   * - IMAGE_VERSION reads 0x00010000
     - registers
     - the reads of 0x009 and both image_check reads failed, IMAGE_CHECK
       reading 0xB2ACFE00 against 0xB2ADFE00

To repeat one, copy the sources to a scratch folder, change the copy and
build the testbench there, for example for the two-word hunt::

   mkdir -p build/bad/src && cp -r rtl tb refmodel build/bad/src/
   sed -i "s/HUNT_IDLES = 4'd12/HUNT_IDLES = 4'd2/" build/bad/src/rtl/link/link_rx_frame.v
   make -C build/bad/src/tb $PWD/build/bad/tb/rtl/Vtb_top BUILD=$PWD/build/bad/tb
   build/bad/tb/rtl/Vtb_top tests/cases/hunt_length.case

The resend gap copies changed the idle count of the transmitter
(``rtl/link/link_transmitter.v``): the removed gap holds ``gap_wait`` at
zero, and the short one starts ``quiet`` at 7 instead of 6.

Link counters and status words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case link_counters passed its 12 checks in ``make tb-smoke`` on commit
51af16b, with 73 counter reads inside their ranges, and 9 status reads and
2 reads of unused words as expected. It simulated 1,018 us in 14.5 s of
wall time there, and all 19 cases of ``make tb-smoke`` passed in 2 min 18 s
on a shared machine. The table gives the reads after the drain, with the range that the pins allow in brackets
where it is not a single value. FRAMES_ACCEPTED of link 0, FRAMES_SENT of
link 1 and RETRIES_RECEIVED of link 2 count from their clear at 25 us.

.. list-table:: Link counters after the drain, case link_counters
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Counter
     - Link 0
     - Link 1
     - Link 2
     - Link 3
   * - FRAMES_ACCEPTED
     - 1,616 (1,585 to 1,656)
     - 1,827
     - 1,759
     - 1,370
   * - CHECK_ERRORS
     - 20
     - 18 (17 to 18)
     - 26
     - 10
   * - TYPE_ERRORS
     - 0
     - 4
     - 0
     - 0
   * - SEQUENCE_DISCARDS
     - 88 (58 to 91)
     - 90 (52 to 104)
     - 77 (44 to 103)
     - 70 (39 to 82)
   * - RETRIES_SENT
     - 18 (18 to 20)
     - 17 (17 to 19)
     - 11 (11 to 13)
     - 9 (9 to 12)
   * - REJECTS_SENT
     - 5 (5 to 7)
     - 0 (0 to 2)
     - 0 (0 to 2)
     - 0 (0 to 3)
   * - FRAMES_SENT
     - 2,006 (2,004 to 2,006)
     - 1,703 (1,677 to 1,733)
     - 1,834 (1,834 to 1,836)
     - 1,047 (1,047 to 1,050)
   * - FRAMES_RESENT
     - 35 (35 to 37)
     - 61 (61 to 63)
     - 25 (25 to 27)
     - 13 (13 to 16)
   * - RETRIES_RECEIVED
     - 5
     - 15
     - 4 (4 to 5)
     - 5
   * - GO_BACKS
     - 6 (6 to 11)
     - 16 (15 to 30)
     - 5 (5 to 10)
     - 5 (5 to 10)
   * - LINK_INIT_REQUESTS
     - 47 (26 to 60)
     - 43 (23 to 56)
     - 44 (23 to 57)
     - 32 (11 to 46)
   * - LINK_INITS
     - 4 (4 to 6)
     - 3 (3 to 5)
     - 3 (3 to 5)
     - 3 (3 to 6)
   * - SESSION_ENDS
     - 3
     - 2
     - 2
     - 2 (2 to 3)
   * - LINK_DOWNS
     - 0
     - 0
     - 0
     - 1
   * - ALIGNMENT_LOSSES
     - 0
     - 0
     - 2
     - 1 (0 to 1)
   * - CLOCK_LOSSES
     - 1
     - 1
     - 2
     - 2 (2 to 3)

Link 3's status read at 248 us, while the link was declared down, showed
no clock, no session, the down bit and epoch 2. Every LINK_CREDITS read
after the drain showed 256 free slots and the host's freed count. The
bit offset read 2 on links 0 to 2 and 1 on link 3.

The first runs found two faults of the testbench, both fixed before the
run above. The host's copy of the outbound numbering was reset only by the
link init frames that it took, so after a link init frame lost to an
injected bit error it counted new frames as resent. And the host gave back
the credit of every event that a go-back would resend, and kept it when an
acknowledge then showed that the device had accepted an earlier copy. The
host then held two credits more than LINK_CREDITS allowed. It now takes
such a credit back.

Each check was seen to fail on a copy of the design with one change, built
with the testbench of commit dd7eed1, as described under Hunt, resend gap
and image registers. No copy was kept.

.. list-table:: Copies of the design and the link counter checks that failed them
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Result in link_counters
   * - every link event counted twice (both increments of the link-side
       counters doubled)
     - 54 of 73 counter reads outside their ranges, each of the 16
       counters on at least one link, REJECTS_SENT of link 0 reading 10
       against 5 to 7
   * - the session bit of LINK_STATUS tied to zero
     - the four status reads in a session failed, link 0 reading
       0x000804AB against 0x0008042F; the read while link 3 was down
       passed
   * - a write does not clear a link counter
     - 5 reads outside: FRAMES_ACCEPTED of link 0 read back at once after
       its clear (210 against 0 to 103), after the drain and after the
       second clear (1,800 against 0), FRAMES_SENT of link 1, and
       CLOCK_LOSSES of link 3 after its clear (2 against 0)
   * - the link-side counters reset by a link fabric reset
     - 11 reads outside: SESSION_ENDS of every link one short, because the
       reset lost its own session end, and FRAMES_ACCEPTED and FRAMES_SENT
       short by 2 to 9 on several links, the events not yet carried at the
       reset
   * - the core's copies cleared by a core reset
     - 50 reads outside, each count holding only what followed the core
       reset, for example FRAMES_SENT of link 0 reading 4 at 125 us against
       720 to 722

Type bit errors
~~~~~~~~~~~~~~~

Case type_bit_errors, run alone on commit 9896143, the design with the type
codes two bits apart, caught 39 of 39 flips: every flipped word read as a
stray word, each inbound flip drew a retry request from the device 176 to
190 ns later naming the flipped frame, and each outbound flip ended the
host's hunt 80 to 240 ns later, the sequenced frames accepted after the
resend. CHECK_ERRORS read 0 on every link and TYPE_ERRORS 6, 6, 0 and 0,
all 40 counter reads lay inside the range the pins allow, and the
scoreboards found nothing; 457 us simulated in 11.0 s. ``make ci`` on
commit 741cbdf passed all 20 CI cases with it, in 174 s
(runs/2026-12-21-type-codes).

The case was seen to fail on two copies of the sources of 9896143, one
with a change in the design and one in the testbench. The copies were not
kept.

.. list-table:: Copies and how type_bit_errors failed them
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Result
   * - the receiver delimits frames by the top two bits, as release 1.0
       did, with the new codes
     - 4 of 40 counter reads outside: CHECK_ERRORS 4 and 5 against 0 on
       links 0 and 1, TYPE_ERRORS 2 and 1 against 6. The flips of idle
       bits 11 and 10, event bit 142 and control bit 34 misframed the
       receiver. Each misframed frame failed its check code, as 255 in 256
       do, so the device still asked for the resend and the per-flip
       verdicts and the scoreboards passed
   * - the host decodes control and link init frames from their first
       four bits and bit 9
     - 30 of 39 flips caught: three link init, three idle word and three
       control frame flips read as a control or link init frame

To repeat the first, copy the sources as for the hunt copies above and
change the type decode of ``rtl/link/link_rx_frame.v``::

   mkdir -p build/bad/src && cp -r rtl tb refmodel build/bad/src/
   sed -i -e "s/word\[11:9\] == TYPE_EVENT;/word[11:10] == 2'b01;/" \
       -e "s/word\[11:9\] == TYPE_COMPLETION;/word[11:10] == 2'b10;/" \
       -e "s/word_event || word_completion || word\[11:9\] == TYPE_CONTROL;/word[11:10] != 2'b11;/" \
       build/bad/src/rtl/link/link_rx_frame.v
   make -C build/bad/src/tb $PWD/build/bad/tb/rtl/Vtb_top BUILD=$PWD/build/bad/tb
   build/bad/tb/rtl/Vtb_top tests/cases/type_bit_errors.case

The second replaces the two lines of ``outbound_type`` in
``tb/sim/frames.cpp`` that compare the top seven bits with one that
returns a link init when the top four bits are 1100 and bit 9 is set and
a control frame otherwise.

Release run
~~~~~~~~~~~

The release run of release 1.0 ran ``make cases`` on commit 2b1bad1 from a
clean checkout, and all 32 cases passed, with the trace check over the 10
link traces (runs/2026-12-21-release-1.0). design_point delivered
40.23 M events/s with an average burst of 3.74 and a free-flow maximum of
1,165.7 ns. latency_worst measured at most 891.2 ns for core 3 of host 0
and 719.8 ns for core 3 of host 1, against budgets of 2,379 ns and
1,222 ns. spill_latency now drains for 8 ms, because after the transmitter
began to choose its next frame late the tail of a few flows' backlogs ended
at 5.71 ms on the RTL of commit 2c51b97 and at 5.64 ms in the release run, past
its earlier 4 ms drain, with no event lost.

Rate shaper cases
~~~~~~~~~~~~~~~~~

Every case in ``tests/cases`` ran on the model of commit 46662e7, which
holds the shaper RTL of 8dc7c96, four at a time on a shared machine, and
all 40 passed. shaper_reconfigure failed there once, because its spill
phase then left the refill threshold at 4,096, so the spill drained at once
and SHAPER_STATUS found it in direct mode; the case now holds the refill
threshold as well and passed on the same model. The trace check passed its
10 link traces over the run. The figures of the shaper cases are in the
table, each queue rate with its error against the setting, and the shared
scoreboard found no conformance violation in any of them.

.. list-table:: Shaper cases on the model of commit 46662e7
   :header-rows: 1
   :widths: 22 12 66

   * - Case
     - Result
     - Figures
   * - shaped_rates
     - passed, 16 checks
     - queue 0 5.0006 M events/s (+0.012 %), queue 1 2.0000 M
       (0.000 %), queue 2 1.0010 M (+0.100 %), queues 3 and 4 0.5008 M
       (+0.161 %) and 0.4992 M (-0.159 %), from 1.5 to 6.5 ms; unshaped
       queues 30.16 M events/s, share 1.0000; HELD 3,717 at 4 ms; 39.20 M
       events/s delivered; 7 ms of traffic and the drain in 281 s
   * - shaper_reconfigure
     - passed, 19 checks
     - queue 1 at 1.0017 M (+0.174 %), 2.0000 M (0.000 %), 1.5006 M
       (+0.040 %) and 0 events while paused; HELD 3,645 with both hold bits
       at 9.3 ms and the hold bit alone while the spill took events; 379
       rejects after 379 probes; queue 5 delivered 30 events within 4 us
       with a depth of 31 and at most 8 with a depth of 2; 13 ms of
       traffic in 322 s
   * - shaper_backlog
     - passed, 19 checks
     - queue 7 at 62.6 k events/s (+0.168 %) of 620.5 k offered from 10 to
       50 ms; queues 0 to 6 39.36 M events/s, share 1.0000; hosts 9.84 to
       9.88 M events/s; HELD 4,108, 4,116 and 4,143 at 20, 30 and 45 ms;
       no spill before 50 ms, 4,016 events spilled in the drain;
       REJECTS_SENT 4,118 to 4,120 a link, one for each probe, some 10.4 us
       apart; GO_BACKS 0 on every link, 4,118 to 4,120 inbound go-backs a
       host with 11,669 to 11,960 frames resent; 50 ms of traffic in
       1,237 s
   * - shaper_drop
     - passed, 13 checks
     - queue 2 at 2.0028 M (+0.139 %) from 0.7 to 2.5 ms and 2.025 M in
       the 200 us after the recovery; RETURNED 87, 8 returned bursts seen
       at the pins, 57 events delivered twice; 66 s
   * - shaper_core_reset
     - passed, 13 checks
     - queue 1 at 1.9981 M (-0.093 %) before the reset and 1.5020 M
       (+0.136 %) in profile 2 after it; SHAPER_STATUS 0 in core cycle 10
       after the reset; DISCARDED 1,078 and STALE_COMPLETIONS 33 as the
       pins allow; 183 s
   * - design_point_unshaped
     - passed, 12 checks
     - 40.23 M events/s, average burst 3.74, free-flow latency max
       1,165.7 ns, 99.9th percentile 1,137.4 ns, digest 0x8937BDE7, the
       figures and digest of design_point on the same model; HELD 0
       throughout
   * - design_point_shaped
     - passed, 12 checks
     - 40.14 M events/s, average burst 3.74, free-flow latency max
       1,233.8 ns; every queue at share 1.0004 of its offered rate; HELD
       195 to 219 in the traffic

Each new check was seen to fail, as below, with the testbench of commit
7ce684d. The release 1.0 model was built as described under Queue rates and
the deliveries digest, and gave design_point the digest 0x8937BDE7 with that
testbench too. The other runs used the shaper RTL of cc25b89. The copies of
the cases were made for the run and not kept.

.. list-table:: Bad inputs and the queue checks that failed them
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - Result
   * - delivered rate, near
     - shaped_rates and shaper_reconfigure on the release 1.0 RTL, which
       has no shaper
     - +2.7 % to +61 % in shaped_rates, +14.8 % to +122 % in
       shaper_reconfigure, failed
   * - delivered rate, at most
     - shaper_drop and shaper_reconfigure on the release 1.0 RTL
     - 3.83 M events/s against 2.15 M after the recovery, 2.17 M against
       1 k while paused, failed
   * - share delivered
     - shaper_backlog for 25 ms with SLOT_LIMIT at 16,383, which is design
       review fault R11 without its fix
     - the spill filled (114,688 events), queues 0 to 6 got 10.22 of
       39.37 M events/s (share 0.26) from 10 to 25 ms, failed; the spill
       FIFO empty and host rate checks failed as well
   * - burst, at least
     - shaper_reconfigure with queue 5 at a depth of 2 from the start
     - 8 events within 4 us against at least 28, failed
   * - burst, at most
     - shaper_reconfigure on the release 1.0 RTL
     - 46 events within 4 us against at most 16, failed
   * - deliveries digest
     - design_point_unshaped with queue 0 in profile 6 (10 M events/s,
       depth 31), far above its 2.4 M
     - 0xCDCD4940 against 0x8937BDE7, failed
   * - register read, at most
     - shaped_rates with HELD allowed up to 3,500
     - 3,673 read at 4 ms, failed (a bad limit, not a bad device)
   * - window past the traffic
     - design_point_shaped with ``--run 500``
     - the share check failed although its rates were met

Acknowledge timing and the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 2026-12-21-acknowledge-window ran ``make cases`` on commit 6260f78,
the design with the device's hold-off of 36 cycles, the window places for
burst headers and the retry buffer's registered read, and the testbench
that judges the device's acknowledges. latency_worst measured at most
951.2 ns for core 3 of host 0 and 706.5 ns for core 3 of host 1,
busy_cores_latency 830.3 ns, and latency_ack_limit 937.3 ns for core 3 of
host 0 (99.9th percentile 890.6 ns) and 706.3 ns for core 3 of host 1,
with 129 burst headers of link 0 sent past 11 unacknowledged frames and no
event frame, and host 0's acknowledges at most 484 ns after the first
frame they covered and at least 413 ns apart. design_point delivered
40.21 M events/s with a free-flow maximum of 1,092.3 ns. Over those five
cases the device's acknowledges started at least 260 ns apart, at most
1,840 ns apart, and at most 478 ns after the frame they covered. All 33
cases passed, and the same latency cases and design_point gave the same
figures on commit a0583b1, which registers the transmitter's slot address.

The slowest event of latency_ack_limit (event 130, 937.3 ns) is set
against the busy column of the budget below, from its trace. It stays
542 ns below the bound because most arbiters did not lose their rounds at
once. The trace gives the time of each stage but not each arbiter's round,
so the waits not reached are read from how far a stage stayed above its
fixed cycles and from the traffic of the case.

.. list-table:: Slowest event of latency_ack_limit against the budget
   :header-rows: 1
   :widths: 40 14 14 32

   * - Budget rows
     - Bound, ns
     - Case, ns
     - Wait not reached
   * - inbound frame, gearing, alignment and frame check
     - 126.7
     - 124
     - none, fixed
   * - receive FIFO, sequence check and ingress write
     - 60.0
     - 56
     - none, fixed
   * - ingress buffer into clk_core
     - 55.6
     - 52
     - none, fixed
   * - enqueue behind three links, four assembler requests on the bank
       and an urgent completion
     - 277.8
     - 34
     - no event of another link and no assembler request met the event at
       the enqueue port; hosts 2 and 3 offer 10 M events/s, which leave the
       port free in most cycles
   * - flow-engine stages to the append
     - 33.3
     - 33
     - none, fixed
   * - append buffer, choice lane and pop
     - 444.4
     - 355
     - part of the 15 appends ahead and of the other pop ports; the
       cold flows of hosts 2 and 3 keep the append buffer in use
   * - dispatch to the header in the frame FIFO
     - 266.7
     - 112
     - no write-back already offered and no dispatch of another assembler
       or urgent completion ahead of it
   * - frame FIFO to the take, frame in progress, acknowledge hold,
       headers of the other cores and one acknowledge
     - 214.4
     - 127
     - the other cores of link 0 carry bursts of eight, so their headers
       are seldom waiting at once, and no inbound acknowledge met the
       choice
   * - transmit pipeline
     - 44.4
     - 44
     - none, fixed
   * - total
     - 1,523.3
     - 937.3
     -

The fixed rows are met to within a cycle. The window holds no row, because
the transmitter keeps places for burst headers. The same case on a copy of
commit 360589c whose transmitter uses the plain window of 15 (EVENT_WINDOW
15), with hosts then spaced 0.4 us apart by default, sent 1,728
event frames past 11 unacknowledged frames and failed the window check, as
it must, while its core 3 of host 0 measured 830.6 ns. That traffic never
closed the whole window to a header, and a probe with bursts of one to
cores 0 to 2 (hosts 2 and 3 at 7 M events/s to 1,600 flows each) did not
either, because the choices for cores 0 to 2 kept headers below the rate
that fills the window. That probe took core 3 of host 0 to 1,670.1 ns
(1,650.1 ns with the plain window), beyond 1.5 us and inside 2,379 ns, in
waits between the append and the pop, when the assembler chose flows for
the other cores first, which is outside the budget's conditions. No case
has yet shown a closed window holding a header back.

The check of the device's acknowledges was seen failing on copies of
commit 360589c: with a hold-off of 20 cycles it found acknowledges 153 ns
apart in smoke, with 60 cycles (0.4 us) acknowledges up to 611 ns after
their frame in smoke, and with the periodic acknowledge at 400 cycles gaps
of 2.687 us in registers and mgmt_reset. It also caught the design itself
twice: an acknowledge 536 ns after its frame behind a go-back resend in
link_drop, which the 0.6 us rule now covers, and in misframing an
acknowledge 187 ns after the last, most likely a frame that the host had
cut from inside a device frame after realigning, which the wait for twelve
idle words now excludes (misframing passes with it; the frame was not
traced). With a hold-off of 24 cycles every case passed but
design_point, whose free-flow maximum rose to 1,738.2 ns, which is why the
hold-off stayed at 36 cycles.

Runs on the stand-in device
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs check the testbench, its models and the I/O ring, and say nothing
about the scheduler. The stand-in has no QSPI port, so the cases that need
it stop at their ``requires`` line.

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
     - with drop and stall times counted from the start of the traffic
   * - make selftest, bad-device cases
     - 6 caught
     - each by the check named in the table above
   * - make ringtest
     - 5 passed
     - 99 to 146 us/s; SRAM read data returns 4 clk_sram cycles after the
       read command leaves the fabric
   * - smoke, random_traffic, link_drop, misframing
     - passed
     - 120, 110, 83 and 110 us/s
   * - r3_enqueue_after_dispatch
     - passed
     - 941 bursts, 3.56 events on average
   * - design_point
     - passed
     - 40.19 M events/s, bursts of 2.72 events, free-flow latency max
       304 ns; the stand-in dispatches at once, so its bursts are shorter

Limitations
-----------

* The interface gives no time from the board reset to the first QSPI
  transfer, and no setup time for read data at the board controller. The
  40 us wait and the 10 ns setup are assumed figures.
* The probes name signals inside mudgee_top. A renamed signal stops the RTL
  build. The first-cycle, ingress-held and reject-window checks watch
  internal ports, so they say what those ports saw and not what the pins
  show.
* A register request cannot reach the core in the first cycle after a core
  reset, because the bridge synchronizes the reset and the request, and the
  management unit refuses an access while the core is in reset. A read
  released at the pins as the reset ends reaches the register bus in core
  cycle 10, and the core's first-cycle check counts the events waiting at
  the ingress buffers instead.
* A first-cycle check passes when any reset of its domain met a transfer.
  core_reset_spill builds that situation for its second core reset only,
  and its first reset meets one by chance.
* The SRAM first-cycle check of sram_reset fails with the spill in the
  design. Both resets ended with the SRAM idle, because the SRAM controller
  keeps both sides of its crossing in reset for at least seven cycles of the
  other side after a domain reset ends, and the PHY deselects the part
  meanwhile.
* The spill checks follow events at the SRAM pins. The specification places
  event e at words 4e to 4e+3 but does not say which bits each word holds,
  so the testbench takes that from the SRAM controller.
* The SRAM figures are assumed. The contention check needs the SRAM drive
  probe, and in a build without probes the model sees contention only at
  rising edges, and only where the device drives a one against a zero.
* The windows of spill_orphan are fixed times, set with room from the run
  below. A design that drains the spill much more slowly fails the spill
  FIFO empty and rate checks rather than waiting for it.
* orphan_20ms takes about 5 minutes of wall time, so it runs in ``make
  cases`` and not in CI.
* Bit 1 of the bridge status (an access abandoned) is not covered. The only
  source of a core reset is a QSPI write, which cannot overlap another
  access, and the core answers well within 5 us.
* Across a core reset the shared scoreboard's loss reports are matched
  against the pin scoreboard's discards, and only the first 1,000 reports
  are kept for that.
* The append order and the dispatch marks come from probes inside the flow
  engine, not from the pins. A fault that reorders a flow before the
  enqueue operation, for example in the spill, is caught by the check that
  each host's events are appended in acceptance order.

* The reference model's scoreboard has no call for a discarded event. Across
  a core reset its loss reports are matched against the pin scoreboard's
  discards.
* The DISCARDED and STALE_COMPLETIONS ranges allow for completions sent in
  the 2 us before a core reset, whose fate the pins cannot show. The 2 us is
  an assumed bound on the time from the pins to the in-flight lists' check,
  and at the traffic of core_reset some 30 completions fall in it. The
  ranges also assume that the sessions that a core reset ends had not
  already ended for another reason.
* The retry crossing needs the device to take longer to answer the bad
  frame than the 16 idle words last (107 ns) and less than the quiet time
  behind the event, and to answer the event about as fast, so that its
  reject arrives after the second copy has started. The host prints the
  answer time of every trial.
* The stand-in device of the self-tests keeps the reject toggle and repeats
  a reject for a frame with the old toggle, but it has no retry limit, so
  it does not show the timing of the receiver's retry requests.
* reject_retry_unorphan hits the gap between the two copies in 5 of its 12
  trials on its seed. Whether a trial hits depends on the offset and on the
  phase of the clocks, so a change of the device's answer time can move the
  hits away, which fails the case (at least 3 required) rather than passing
  it unchecked.
* link_init_request_late shows at the pins that a request reached the device
  after the session start and that the session stood, but not which rule of
  the device ignored the request.
* For link_loss_no_sequence_check, link_drop shows retry-timer resends after
  lost acknowledges and no event accepted twice, but the pins do not show
  which resent frames the device had already accepted.
* reject_lost runs one seed with one lost reject, and reaches only the path
  in which the first resend after the loss draws the repeat.
* The reject window depends on the host's resend reaching the receiver about
  150 ns after it is scheduled. The case steps the offset over 240 ns to
  cover the uncertainty, and the count shows how many trials hit.
* The primitive models have no clock insertion delay and no jitter, and the
  host receivers check a fixed window rather than a data-sheet figure.
* The latency measurement cannot tell whether the target core had a free
  record or whether the spill held events, so a case that wants the limit
  must keep the load within the design point.
* Only shared_flows sends one flow's events from several hosts. The pin
  scoreboard checks no order for such flows, so their order rests on the
  shared scoreboard alone.
* A bit error in the bits that set a frame's length (the type, and the kind
  of an outbound control frame) misframes the word stream, and misframed
  words pass the 8-bit check code one time in 256. The random cases keep
  their bit errors out of those bits, and only the misframing case lets them
  in.
* The hunt probes always use a bad acknowledge as the frame that starts the
  hunt. A bad event or completion frame starts one only in the random
  cases.
* The embedded-completion probe hides its completion behind two idle
  words, so it tells a two-word hunt from a longer one. The hunt length
  itself is checked by hunt_length.
* A hunt probe takes an event as accepted inside the hunt only from an
  acknowledge within 2 us or a delivery before the resend. It relies on the
  device acknowledging within 0.5 us.
* The link counter ranges rest on the host's copy of the receiver, which
  follows the framing rules of the specification. Where the receiver's
  state cannot be told from the pins (before the first link init after
  power-on or a drop, after a receive domain reset, around a link fabric
  reset) the frames count as possible only, so in link_counters the
  ranges after the drain span 33 to 35 counts for LINK_INIT_REQUESTS and
  33 to 59 for SEQUENCE_DISCARDS. A read in traffic is judged over 5.5 us before and 3 us
  after it, which widens its range further.
* GO_BACKS may exceed the go-backs seen at the pins by the good retry
  requests received, so doubling it is caught only where those are few
  against the go-backs (links 0 and 1 in link_counters).
* No case makes a counter clear meet an increment in one cycle, which the
  pins cannot show, so the outcome that the register map gives for it is
  not tested. A clear in traffic is judged on its range only.
* The status words are judged only in a quiet session and while a link is
  declared down. The bit offset is never judged, and neither are the
  alignment, toggle and next inbound number of a link without a clock.
* The resend gap check sorts go-backs into those after retry requests and
  after timeouts from the retry requests that the host sent and that its
  copy of the receiver decided, not from the device. A resent frame ahead
  of the last one that no retry request named is taken for a leftover and
  not judged, so a device that went back after a timeout to such a frame
  without its gap would not be caught. A timeout goes back to the oldest
  unacknowledged frame, which is never ahead of the last one.
* The first frame after a retry request's go-back that does not go back
  is judged only when no other go-back comes within 1 us. In runs
  with many bit errors a second go-back can come that soon, and that frame
  is then printed without a judgement.
* The host takes a frame that starts less than 170 ns after its retry
  request as chosen before the request took effect. A device whose receive
  path is faster than the specification's would have such a frame judged
  by nobody.
* go_back_gap_errors reaches a first frame after a go-back that starts
  while its host hunts only by chance, so go_back_new_frame builds that
  situation four times.
* The alignment, board reset and power-up cases need the probes, to release
  the hosts at the session grant and to count the design's errors from the
  end of the power-on reset sequence.
* The power-up case shows the random state of one seed. Registers that only
  an event loads reach a register read with whatever value that seed gives
  them, and a register whose random value happens to be the reset value is
  not caught.

