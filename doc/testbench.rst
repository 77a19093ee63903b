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
them below. Apart from the moment of a core reset, the scoreboards take
nothing from them.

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
   * - traffic delivered
     - fewer events than the case's minimum, and at least one, were completed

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
   * - rejects seen, bursts returned
     - fewer rejects or returned bursts than the case's minimum were seen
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

The RTL sources are taken from ``rtl/files.f`` when it exists, otherwise from
every Verilog file under ``rtl/`` except the clock and I/O skeleton. To run a
single case, give its file to the model, for example
``build/tb/rtl/Vtb_top tests/cases/link_drop.case``. The plusarg
``+trace_events=FILE`` (or a ``plusarg`` line in the case) makes the RTL model
write every event's way through the device to FILE: ingress buffer write,
ingress pop, flow-engine enqueue, ready-list pop, burst header and event
frame into the frame FIFO, and store read. With ``report slowest N`` the
testbench then prints these times for the N slowest free-flow events.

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
  queue after the reject retry time (5 us), in order.
* If no acknowledge, retry request or reject arrives for 10 us, the host
  takes the session as ended and requests link init again.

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
before the host resends.

A write to the domain reset register tells the scoreboards what it means. At
a link fabric or core reset every session ends, so 1 us after the write each
host counts as disturbed and the shared scoreboard is told that its link is
down, whatever the host has noticed yet. A core reset is also passed to the
pin scoreboard at the moment the probe sees the core domain enter reset. The
controller prints every host's credits and waiting events at each domain
reset.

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
   * - reject window
     - on every link, events checked by the receiver within 200 ns of a
       reject of their queue after the queue stopped being orphaned; an
       acceptance of such an event is printed as an ERROR
   * - QSPI drive
     - the device's output enable of ``qspi_io``, for the contention check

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
     - an SRAM command on the pins (``sram_ce1_n`` low)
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

The shared scoreboard is the library of the reference model, described in
the reference model document. The testbench calls it with events in each
host's acceptance order, burst headers and event frames as they arrive,
completions as they leave the host, link down when a host stops taking
frames of its session, and link up at link init.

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
* A read of DISCARDED at the end must lie between the number of discarded
  events and that number plus the events of bursts whose completion was sent
  in the 2 us before the reset, since such a completion may have been taken
  without its burst being freed. STALE_COMPLETIONS must lie between the
  number of completions of ended sessions that were sent after the last core
  reset and accepted, and that number plus the completions sent in the 2 us
  before the reset.

The shared scoreboard has no call for a discard. Its report of a loss is
taken as explained when it names an event that the pin scoreboard counts as
discarded, and every other report stays a violation.

Measurements
~~~~~~~~~~~~

The delivered rate counts first deliveries of events inside the measurement
window, which starts 10 us (or a fifth of the run, if less) after the traffic
and ends with it. An event is a free-flow event when every earlier event of
its flow had an accepted completion when its first bit was sent, and it was
sent once only. Its pin-to-pin latency runs from the clock edge that samples
the first bit of its event frame at the input pins to the clock edge that
samples the first bit of its burst header at the output pins. The testbench
prints the maximum, the mean and a histogram in 25 ns bins, the count and
maximum for every host and core, and for every core the number of bursts,
their average length and the share of bursts of eight. Drops and resends
lengthen the latency of some free-flow events, so only cases without them
set a latency limit.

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
   * - ``host H|all queues LIST [cold LIST]``
     - queues of the host's hot flows and of its cold flows
   * - ``host H|all late_completions``
     - cores complete the bursts of an ended session after link init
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
   * - ``write ADDR DATA at WHEN [cut]``, ``read ADDR at WHEN [expect VALUE
       [mask MASK]]``
     - a register access by the board controller. WHEN is ``startup``,
       ``end`` or a time. ``cut`` cuts the write short
   * - ``read ADDR at WHEN expect discarded|stale``, ``read ADDR at WHEN min
       VALUE``
     - a counter read judged against the range that the scoreboard allows,
       or against a least value
   * - ``... on_release DOMAIN [offset T]``, ``... on_resend H [offset T]``
     - hold the access until the end of a domain reset (rx0 to rx3, link or
       link_left, link_right, core, sram, mgmt) or until host H resends
       set-aside events, plus T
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
   * - ``expect latency_max T [host H [core C]]``, ``expect rate_min R``
     - free-flow latency limit, over the run or on one host or core, and
       delivered rate
   * - ``expect rejects_min N``, ``expect returned_min N``
     - rejects and returned bursts that must be seen
   * - ``expect ingress_full``, ``expect reject_window_min N``,
       ``expect first_cycle DOMAIN...``
     - the checks of the same names above
   * - ``requires FEATURE``
     - the case fails at once if the build lacks the feature
   * - ``report dispatch_gap``
     - print when the next event of each burst's flow arrived
   * - ``report rate_timeline T``
     - print the delivered rate in windows of length T
   * - ``report slowest N``
     - print the N slowest free-flow events, with their way through the
       device when an event trace is written
   * - ``plusarg NAME``
     - hand ``+NAME`` to the design
   * - ``stub_fault KIND at T``, ``stub_orphan Q at T for D``
     - stand-in device only: inject a fault, reject queue Q
   * - ``resend_idles N``, ``rx_window SETUP HOLD``, ``reject_retry T``
     - host settings (16, 300 ps 300 ps, 5 us)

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
   * - misframing
     - bit errors in the bits that set the frame length, which misframe the
       word stream
   * - spill_overload
     - design review fault R1: 12.5 M events/s a host for 1 ms with slow
       cores, so the store fills and events spill, then 10 M events/s with
       fast cores; the delivered rate is printed every 50 us to show that
       the spill drains, and SPILLED must not be zero at the end
   * - registers
     - reset values, write and read-back of configuration registers, the
       clamping of INFLIGHT_LIMIT, a write cut short, each bit of the
       domain reset register alone with its read-back, the link-down
       interrupt, an access refused during a core reset with the bridge
       status set and cleared, and the configuration kept across core and
       management resets
   * - reject_orphan
     - design review case S2, see below
   * - core_reset
     - design review fault R6: a core reset at 6 M events/s a host with
       bursts held and late completions of the old epoch; no double
       binding, the discard rules and counters above, the interrupt status,
       and a register read held to the end of the reset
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

Murphi counterexamples are to be added as cases named after their files
``tests/cases/murphi_*.txt``, each one that applies at the pins. None of
these files exists yet.

Planned cases
-------------

These cases belong to parts that are not built into the design yet. They are
written down here so that they are run as soon as the parts are in.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it must show
   * - spill_orphan
     - Host 0 drops while the spill holds F1 then F2 of a flow F whose queue
       only host 0's cores serve. The spill must return to direct mode while
       F1 and F2 sit in the parking FIFO, hosts 1 to 3 must keep their rate,
       and when the board controller reassigns the queue just after F1 has
       reached the head, F must leave as F1, F2 (design review S1).
   * - orphan_20ms
     - One link down for 20 ms with its cores the only servers of some
       queues. The other hosts keep their rate, the queues are rejected and
       the orphan interrupt is raised (design review R8).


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

Runs on the device
~~~~~~~~~~~~~~~~~~

The figures below come from ``make cases BUILD=build/tb2``, run with this
testbench on the design of commit 30ee778 and the file list in rtl/files.f,
which leaves out the spill unit and the SRAM controller. The run took
2 min 29 s of wall time on one core.
Latency figures are pin to pin for free-flow events.

.. list-table:: make cases on the RTL
   :header-rows: 1
   :widths: 22 10 68

   * - Case
     - Result
     - Figures
   * - smoke
     - passed
     - 16.6 M events/s, 196 free-flow events, latency mean 793 ns, max
       1,757 ns (no limit set), 65 us/s
   * - random_traffic
     - passed
     - 31.4 M events/s, bursts of 1.96, latency mean 3.5 us, max 15.5 us
   * - link_drop
     - passed
     - 27.7 M events/s, 21 bursts returned
   * - r3_enqueue_after_dispatch
     - passed
     - 424 bursts of 7.87 events on average
   * - misframing
     - passed
     - 24.1 M events/s
   * - spill_overload
     - failed
     - SPILLED reads 0, because the spill is not in the design. 33.6 M
       events/s over the run, all events delivered in order
   * - registers
     - failed
     - 47 transfers, 29 reads checked, all right. Least read data setup
       43 ns at 5 MHz. 1 ingress pop within 4,096 cycles of the core reset
   * - reject_orphan
     - passed
     - 29 rejects, 3 trials with the queue served again between the
       rejected event and the next (the next one discarded every time),
       flow order kept
   * - core_reset
     - failed
     - no double binding, 109 events discarded (DISCARDED reads 109,
       allowed 105 to 112), STALE_COMPLETIONS 31 (allowed 27 to 33), the
       read held to the end of the reset served, its request on the
       register bus in core cycle 10. 1 ingress pop within 4,096 cycles of
       the reset
   * - link_reset
     - passed
     - first reset with every host at 0 credits and 232 to 263 events
       waiting, second with 250 to 252 credits, 86 bursts returned, nothing lost,
       a frame arriving in the first link fabric cycle after both resets
   * - rx0_reset to rx3_reset
     - passed
     - 38.9 to 39.9 M events/s through three resets each, a frame word in
       the first receive cycle after a reset
   * - sram_reset
     - failed
     - no SRAM command in the first SRAM cycle after either reset, because
       the spill is not in the design. Nothing lost
   * - mgmt_reset
     - failed
     - the read released in the first management cycle after the reset was
       served, but a write started 0.4 us after the second reset was
       written took effect. The monitor shows a management reset of 80 ns, not 4 us
   * - design_point
     - failed
     - 40.07 M events/s delivered (limit 39.2), bursts of 3.82 events
       (6 to 9 % of eight). 1,683 free-flow events, latency mean 804 ns,
       median under 775 ns, 99 % under 1,525 ns, 17 over 1.5 us, max
       2,162 ns
   * - busy_cores_latency
     - passed
     - cores 0 to 2 of host 0 received 2,243 bursts, 96 to 97 % of them of
       eight. Core 3's 500 free-flow events reached their header within
       930 ns at most

The event trace of design_point (the same run with ``report slowest 6`` and
an event trace) shows where the slow free-flow events wait. In each of the
six slowest, the flow-engine enqueue came 60 to 90 ns after the ingress
write, and then 1.18 to 1.47 us passed before an assembler popped the flow
from its ready list. From the pop to the first bit of the header took 250 to
570 ns. Over the run the four assemblers made 26,220 pops, 15,732 of which
found their queue empty, and each busy assembler tried a pop every 122 ns.
The assemblers apparently step through the eligible queues together, so
most pops lose the race for the same queue and a newly ready queue waits its
turn at the pace of one assembler.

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
  reset, because the bridge synchronizes the reset and the request. A read
  released at the pins as the reset ends reaches the register bus in core
  cycle 10, and the core's first-cycle check counts the events waiting at
  the ingress buffers instead.
* The SRAM first-cycle check and the SPILLED check of spill_overload cannot
  pass until the spill drives the SRAM.
* Bit 1 of the bridge status (an access abandoned) is not covered. The only
  source of a core reset is a QSPI write, which cannot overlap another
  access, and the core answers well within 5 us.
* The reference model's scoreboard has no call for a discarded event. Across
  a core reset its loss reports are matched against the pin scoreboard's
  discards, and only the first 1,000 reports are kept for that.
* The DISCARDED and STALE_COMPLETIONS ranges allow for completions sent in
  the 2 us before a core reset, whose fate the pins cannot show.
* The reject window depends on the host's resend reaching the receiver about
  150 ns after it is scheduled. The case steps the offset over 240 ns to
  cover the uncertainty, and the count shows how many trials hit.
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
