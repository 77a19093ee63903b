User guide
==========

mudgee-sched is an event-scheduling coprocessor in one LFE5U-85F-8BG756. Four
host SoCs, each with four cores, reach it over LVDS links of the project's own
framing. The device holds their events, binds each atomic flow to one core at
a time and hands the cores bursts of events in flow order. It needs a 25 MHz
oscillator, a 512K x 36 synchronous SRAM for the spill, an SPI configuration
flash and a board controller on its QSPI port.

The pins, registers and protocol are specified in other documents, and this
guide cites them by title and section instead of repeating their figures. The
Interface document describes everything seen at the pins and registers. The
Specification gives the frame formats and the link protocol. The Register map
lists the registers, and the Pin, clock and reset plan gives every ball,
bank and clock. The ball of every port is in ``constraints/pin_table.csv``.

Board requirements
------------------

Banks and supplies
~~~~~~~~~~~~~~~~~~

Supply each I/O bank at the VCCIO below. The core and auxiliary supplies and
the power-up order follow the ECP5 family data sheet, to which the design
adds no requirement.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Bank
     - Side
     - VCCIO
     - Carries
   * - 0
     - top
     - 3.3 V
     - oscillator input, QSPI port
   * - 1
     - top
     - 3.3 V
     - board reset input, interrupt output, four link status outputs
   * - 7
     - left, upper
     - 2.5 V
     - transmit pairs of links 0 and 1
   * - 6
     - left, lower
     - 2.5 V
     - receive pairs of links 0 and 1
   * - 2
     - right, upper
     - 2.5 V
     - transmit pairs of links 2 and 3
   * - 3
     - right, lower
     - 3.3 V
     - receive pairs of links 2 and 3, SRAM data and byte writes, CEN and ZZ
   * - 4
     - bottom
     - 3.3 V
     - SRAM clock, address, WE, CE1, ADV/LD and OE
   * - 8
     - bottom left
     - 3.3 V
     - configuration flash (sysCONFIG pins)

The pin counts of each bank and the reasons for this split are in the Pin,
clock and reset plan, sections Banks and Bank choices.

Link pairs and termination
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each link has four receive pairs (three data lanes and the host's forwarded
clock) and five transmit pairs (four data lanes and the device's forwarded
clock), all LVDS at 600 Mb/s a lane. The pin map is committed and no pin
may move, so connect every pair, P and N, exactly as the pin table gives it.
The forwarded receive clocks sit on the PCLKT pins, which alone reach the
edge clocks of their side. Route each link's data pairs with its clock pair
and match their lengths. The skew that the receive path allows is not yet
budgeted in a committed document (see Known issues).

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Pairs
     - Bank
     - Termination
   * - receive, links 0 and 1
     - 6 (2.5 V)
     - on-chip 100 ohm differential, set in the constraints. Fit no
       resistor on the board.
   * - receive, links 2 and 3
     - 3 (3.3 V)
     - none on chip. Fit 100 ohm across each pair at the device balls, with
       the shortest stubs the layout allows.
   * - transmit, all links
     - 7 and 2 (2.5 V)
     - at the host's receiver, as for any LVDS driver

The receive pairs of links 2 and 3 are LVDS inputs in a bank powered at
3.3 V for the SRAM. Whether the ECP5 allows an LVDS input in a 3.3 V bank is
stated in the ECP5 and ECP5-5G Family Data Sheet (sysI/O sections), which
could not be read while the pin map was made, so it is not confirmed. The
place-and-route tools accept these inputs, but they check the bank supply of
outputs only. Before layout, you must check three things against the data
sheet:

#. An LVDS input is allowed in a bank with VCCIO at 3.3 V, and under which
   auxiliary supply.
#. The input common-mode range at that VCCIO covers your hosts' LVDS
   drivers, with margin for ground offset between the devices.
#. The hosts' swing after the external 100 ohm termination meets the input's
   differential threshold.

If the data sheet does not allow it, do not lay out the board. No pin map
meets both the link and the SRAM bank rules in that case, because the only
other 3.3 V banks with room are the top banks (Pin, clock and reset plan,
section LVDS inputs in bank 3), and the committed pin map would have to be
reopened together with the requirement that places the SRAM at the bottom.
Report the result to the FPGA team either way.

Oscillator
~~~~~~~~~~

A 25 MHz oscillator with an LVCMOS 3.3 V output drives ``osc_25m`` on a PLL
clock input of bank 0. Every clock of the device comes from it through four
PLLs (Pin, clock and reset plan, section Clocks), and so does every timer of
the link protocol.

The device needs no fixed relation between its own oscillator and the hosts'
clocks. Each receiver runs on its host's forwarded clock, and checked frames
cross into the link fabric through a FIFO that drops the idle words, so a host
clock that is a little fast or slow changes only how full that FIFO runs. The
host receives on the device's forwarded clock in the same way. The protocol
timers (the 100 us drop, the 4 us retry, the acknowledge intervals and the
2 us link init window) have margins far larger than any oscillator error.
The top-level testbench drives every host's forwarded clock at a fixed offset
plus a slow sine drift against an exact 25 MHz oscillator, up to 400 ppm
fast and 350 ppm slow in case random_traffic, and every case passes
(``make cases`` on commit 7b58d17, Testbench, section Results).

Choose an oscillator of ±100 ppm or better over temperature and life. That
figure is an assumption of this guide, not a measured limit. With hosts of
the same class, a host's clock and the device's then differ by at most
200 ppm, half the largest offset that the testbench runs. The jitter at the
PLL reference must meet the family data sheet's figure, which could not be
read here. The transmit budget in the pin plan assumes ±50 ps of PLL output
skew and jitter (Pin, clock and reset plan, section Centre-aligned transmit
clock).

SRAM
~~~~

The spill needs one 512K x 36 synchronous pipelined SRAM of the no-turnaround
(ZBT) type with 3.3 V I/O, clocked at 133.33 MHz. The device drives every
control line itself, and the board straps three.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Requirement
   * - organization
     - 512K x 36, 19 address lines, four byte lanes of nine bits with a
       byte write each
   * - type
     - synchronous, pipelined, no bus turnaround cycles (ZBT type). Read
       data is valid at the second rising clock edge after the edge that
       takes the read command, and write data is taken at the second
       rising edge after the edge that takes the write command
   * - speed
     - rated for 133 MHz or faster
   * - I/O
     - 3.3 V LVCMOS
   * - from the device
     - clock, A[18:0], WE, CE1, ADV/LD, OE, BW for lanes a to d, CEN and
       ZZ. The device holds OE low, so only the clock turns the data
       outputs on and off
   * - strapped on the board
     - CE2 high, CE3 low, MODE low (linear burst). The controller gives
       every word its own address, so the burst order does not matter

The design's timing rests on SRAM figures that are assumed for a part rated
for 133 MHz and are not taken from any data sheet. The Pin, clock and reset
plan lists them in section Timing of the SRAM interface, together with the
board flight time that the read capture phase is set for. Choose a part
that meets every row of that table, or give its figures to the FPGA team so
that the budgets are worked again.

The board enters the same budgets through its flight times. The I/O timing
document, section SRAM, derives every margin of the interface and the range
of flight times, each way, over which all of them hold. Keep the SRAM
clock, address and data nets short, match every SRAM net to the SRAM clock
net within 0.1 ns, which the budgets assume, and give the FPGA team the
routed flight times. The capture phase is a PLL setting, so a new image can
move it without moving a pin, but a later phase takes the same time from the
write data setup at the SRAM. Over the whole flight range the smallest
margin is 0.30 ns. If every flight each way lies between 0.29 and 1.34 ns,
a capture lag one step shorter keeps 0.5 ns on every row.

Configuration flash and mode pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The device loads itself in master SPI mode from an SPI flash on the
sysCONFIG pins of bank 8. The flash holds a primary and a fallback image.
The flash part, the CFG mode pin setting and the pull-ups of PROGRAMN, INITN
and DONE are specified in Configuration flash, sections Flash part and Mode
pins. The value of the mode pins there is not confirmed against the sysCONFIG
usage guide, so confirm it before layout.

The design itself has no path from the registers to the flash. Your board
must give the programmer a path to it for field updates, either through the
device's JTAG port or by a direct connection from the board controller that
leaves the flash lines free while the device configures. The configuration
documents do not fix which.

Reset, configuration and management pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Pin
     - Bank
     - Dir
     - Connect and use
   * - ``board_reset_n``
     - 1
     - in
     - from the board controller, low active, with an on-chip pull-up.
       A low level restarts the whole power-on sequence, which clears
       every register, counter and event on chip. The device needs no
       pulse at power-up, because it holds every domain in reset until its
       PLLs have locked.
   * - PROGRAMN
     - sysCONFIG
     - in
     - from the board controller. Held low, it makes the device load its
       image from the flash again, the primary first.
   * - INITN, DONE
     - sysCONFIG
     - bidir
     - to the board controller, with the pull-ups that Configuration flash
       gives in section Mode pins. DONE rises when an image has loaded.
   * - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io[3:0]``
     - 0
     - in, in, bidir
     - QSPI master of the board controller, SPI mode 0 at up to 5 MHz
       (Interface, section QSPI target). ``qspi_cs_n`` and ``qspi_io``
       have on-chip pull-ups.
   * - ``irq_n``
     - 1
     - out
     - to a controller input. It is driven both ways, and is low while any
       enabled interrupt status bit is set.
   * - ``status[3:0]``
     - 1
     - out
     - to the board controller or to indicators. ``status[n]`` is high
       while link n is in a session.

Host link
---------

A host meets the device on one link: three inbound lanes with a forwarded
clock, and four outbound lanes with the device's forwarded clock. The frame
formats are in the Specification, section Data formats, the protocol in the
Specification, section Link protocol, and the rules that bind the host, with
their times and limits, in the Interface document, section Host links. Use
the list below to check your host's link layer against them.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Item
     - What your host must do
     - Detail in
   * - lanes and clock
     - Send four bits per lane per 150 MHz word, with the forwarded clock's
       edges centred in the data bits. Sample the outbound lanes on both
       edges of the device's forwarded clock, not on a clock of your own.
     - Specification, Bit numbering. Pin, clock and reset plan,
       Centre-aligned transmit clock
   * - framing
     - Send whole frames of the inbound formats, each starting with its
       three-bit type code, with its check code and its reserved bits at
       zero, descriptor bits 15 and 14 included, and idle words whenever
       no frame is ready. Delimit the outbound frames by their type codes,
       whose lengths differ, and take a first word that starts with none
       of them as a bad frame. After every bad frame hunt for the next
       boundary the way the device does, so that one bit error never
       misframes your receiver. A host built for release 1.0, which used
       two-bit types, must change its framing in both directions.
     - Specification, Inbound frames, Outbound frames, Changes from
       release 1.0 and Alignment
   * - alignment
     - Send idle words from the moment your clock starts, and the number
       that the rules require before the first link init request.
     - Interface, Host links
   * - link init
     - Repeat link init requests until a link init frame arrives, and stop
       within the time the rules allow. Then clear your reject toggle,
       resend from the inbound sequence number it names, adopt its
       outbound numbering, and take its free count as your credits.
     - Specification, Link init and sessions
   * - sequence numbers and window
     - Number every event and completion frame, keep each until a
       cumulative acknowledge passes it, and keep no more frames
       unacknowledged than the window allows.
     - Specification, Sequence numbers and retry
   * - retry and go-back
     - On a retry request, or when no acknowledge has advanced for the
       retry time, go back to the oldest unacknowledged frame and resend
       from there, with the required idle words in front.
     - Specification, Sequence numbers and retry
   * - acknowledges
     - Acknowledge the outbound frames within the time the rules give, at
       least at the rules' interval and not more often than allowed, all
       counted at your pins. An inbound event frame already on the wire
       holds an acknowledge back by up to 80 ns, so plan each one at least
       that much before its limit, or hold the event frame back. The
       sooner you acknowledge, the shorter the device's round trip and the
       more frames a second your link carries.
     - Interface, Host links. Specification, Retry window and credit loop
   * - credits
     - Send an event frame only with a credit. Add the difference of the
       freed count in each acknowledge to your credits, and take a credit
       back for every event frame that the device did not accept.
     - Specification, Credits
   * - rejects
     - Act only on a reject that carries your present toggle and names an
       event frame you hold unaccepted. Set aside every unaccepted event of
       its queue, new ones included, with every later unaccepted event of
       their flows, flip your toggle and resend the rest. Probe the queue
       by resending only its oldest set-aside event that has no older
       set-aside event of its flow, at most once per
       resend interval of 10 us or more for each queue, and when a probe is
       accepted resend the rest in their order. Send the present toggle in
       every event and completion frame.
     - Specification, Reject and Cost of a held queue on its link
   * - completions
     - Complete each burst exactly once, with the tag of its header, after
       the core has finished every event of it.
     - Interface, Host links
   * - bursts
     - Take each outbound event frame to the core it names. Frames of your
       four cores interleave, and a burst header comes before its events.
     - Specification, Outbound frames
   * - session end
     - When no acknowledge has arrived for the time the rules give, start
       link init. At every link init abandon every burst you have not
       completed, because the device has returned its events and may hand
       them to another host's core.
     - Specification, Link init and sessions and Decisions taken in the
       models
   * - wire delay
     - Keep the delay of each direction within the bound of the rules,
       25 ns, which the outbound window needs to carry the design point.
     - Interface, Host links. Specification, Retry window and credit loop

The free-flow latency that your flow control can count on holds only for a
flow with credit, no backlog in the ingress buffer, the spill empty and no
retry in progress (Specification, section Latency budget). An event accepted
while the spill holds events, or while the device drains the spill and
withholds credits, can wait much longer.

Bring-up
--------

Power and configuration
~~~~~~~~~~~~~~~~~~~~~~~

Power the banks as above and let the device load its image from the flash.
The load time is given in Configuration flash, section Flash part. DONE rises
when the image has loaded.

Clocks and resets
~~~~~~~~~~~~~~~~~

Once configured, the device holds every clock domain in reset until all four
PLLs have locked and stayed locked for 256 oscillator cycles. It then
releases the domains in the order management, core, SRAM, link fabric and
receivers, as the Pin, clock and reset plan describes in section Resets. A
loss of lock, or ``board_reset_n`` low, starts the sequence again.

No register shows the PLL lock. The QSPI port answers only once the
management domain is out of reset, and a register in the core domain only
once the core is, so a read of IMAGE_ID that returns the identifier's fixed
signature shows that the clocks run and both domains have left reset. A read
that returns all ones means that one of them is still in reset. Poll rather
than wait a fixed time, because the interface gives no time from the board
reset to the first transfer.

Once out of reset, the core clears its flow table and the SRAM controller
measures the SRAM read latency. Neither needs anything from you, but check
the SRAM result before you rely on the spill.

Register sequence
~~~~~~~~~~~~~~~~~

Write and read the registers through the QSPI port in this order. The
addresses and fields are in the Register map, and the management registers
(domain reset and bridge status) in the Interface document, section QSPI
target.

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - Step
     - Register
     - Action and what to expect
   * - 1
     - IMAGE_ID
     - Poll until it returns its fixed signature. Its slot must show the
       primary image. The fallback slot means the primary failed to load
       (see Updating the flash).
   * - 2
     - IMAGE_VERSION, IMAGE_COMMIT, IMAGE_CHECK
     - Check the release and commit that you expect, and that IMAGE_CHECK
       is the complement of the other three XORed together.
   * - 3
     - bridge status
     - Write ones to clear the refused-access bit that polling during the
       reset may have set.
   * - 4
     - SPILL_STATUS
     - Poll until the latency-measured bit is set. The failure bit must be
       clear. Note the latency field, which depends on your board's delays.
   * - 5
     - QUEUE_PRIORITY 0 to 3
     - Write the priority of every queue.
   * - 6
     - QUEUE_MASK
     - Write the queues that each core serves. A queue whose cores all
       sit on one host has its events rejected while that host is down, so
       give a queue that must keep running cores on two hosts (see
       Recovering a link).
   * - 7
     - INFLIGHT_LIMIT 0 and 1
     - Write the limit of every core if four records a core, the reset
       value, does not suit your traffic.
   * - 8
     - SPILL_THRESHOLD, REFILL_THRESHOLD
     - Write them only if the reset values do not suit your traffic.
   * - 9
     - INTERRUPT_ENABLE
     - Enable the events that your controller handles.
   * - 10
     - ``status[3:0]``, ORPHAN_LOW, ORPHAN_HIGH
     - Let the hosts start their links. Wait until each ``status[n]`` is
       high, then check that no queue is orphaned.
   * - 11
     - INTERRUPT_STATUS
     - Write ones to every bit. Until the first session starts no core is
       live, so every queue reads as orphaned and every link as down, and
       the status holds the link-down and orphan bits from power-on. Once
       cleared, ``irq_n`` goes high.
   * - 12
     - counters
     - Read every counter once as the baseline for later reads.

The links come up whenever the hosts start them, whether or not you have
written the configuration. If your board can sequence it, start the hosts'
links after step 9, so that the first events are scheduled with your
configuration and not with the reset values.

If the failure bit of step 4 is set, the SRAM did not return the patterns
and the controller uses a fallback latency that is probably wrong. The SRAM
holds events without a check code, so a wrong latency would deliver wrong
events unnoticed. Check the SRAM clock, supply, straps and ZZ before going
on. To run without the SRAM meanwhile, write 0 to SPILL_THRESHOLD, so that
the free slot count can never fall below it and no event is spilled. The
store then fills under overload and the hosts are held back by credits. No
testbench case runs this setting.

You can write the configuration at any time in service. To move a queue from
one core to another, add it to the new core's mask before removing it from
the old one, so that the queue never lacks a live core.

Rate shaper
-----------

The rate shaper limits how fast the cores are handed events of a queue. You
give a queue a rate and a bucket depth by pointing its index in
QUEUE_PROFILE at one of seven shaping profiles (SHAPER_PROFILE 1 to 7), and
every queue of a profile gets the profile's rate and depth with a bucket of
its own. Index 0, the reset value, leaves a queue unshaped. The rules are in
the Specification, section Rate shaper.

Choose the rate field from a rate of r events/s as round(r x 0.09320676).
The field's upper four bits go to I_p and the lower sixteen to F_p. Choose
the depth to cover the largest burst that the queue's hosts send, because
while the device holds shaped queues every shaped queue out of tokens has
its new events rejected, even one that keeps to its rate. For example, a
queue limited to 250,000 events/s whose hosts send bursts of up to eight
events takes the field 23,302 (I_p 0, F_p 23,302, 250,003 events/s set) and
a depth of 8, so you write 0x08005B06 to its profile. At the top of the
range, 10 M events/s, a queue needs bursts of two events or more on average,
because a queue served one event at a time reaches about 9 M events/s.

The device holds a shaped queue that has no token while the events that
shaped queues have in the store (HELD in SHAPER_STATUS) exceed SLOT_LIMIT,
or while the spill holds events. Set SLOT_LIMIT so that SLOT_LIMIT + 1,152 +
B is at most 8,192 less SPILL_THRESHOLD, with B the backlog that your
unshaped queues may build. With the reset values (SPILL_THRESHOLD 256,
SLOT_LIMIT 4,096) B may reach 2,688. A flow counted while its queue was
shaped stays counted in HELD until it is idle, even after you set the
queue's index to 0.

A held queue looks to your host like an orphaned one: its events are
rejected, and the host keeps them. Follow the reject rule above. Each probe
of a held queue costs your link up to 800 ns of inbound time, so one held
queue probed every 10 us takes 8 % of the link, and a link at the design
point has 10 % to spare. If several queues of one link can be held at once,
lengthen the interval to 8 us times their number. A host that probes sooner
slows only its own link.

Reading the counters
--------------------

The core counters are 32 bits wide, wrap, and are cleared by any write to
them and by a core reset, except DISCARDED (Register map, section Counters).
Read them without clearing, and take the difference from your last reading
modulo 2^32, because events that occur between a read and a clearing write
would be lost from your totals. Every counter except DISCARDED counts at most
once per core cycle, so sampling at least every 40 seconds sees every wrap.
After a core reset, start a new baseline.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Counter
     - Use in diagnosis
   * - ENQUEUED n
     - The events that link n passes straight to the enqueue unit, not
       those that go to the spill or parking FIFO. If it stops while host n
       has traffic, look at ``status[n]``, the link counters of link n, and
       the spill mode. While the spill is in use the link still takes
       events but they count in SPILLED, and credits stop on every link
       while the spill drains.
   * - SPILLED, REFILLED, SPILL_EVENTS, SPILL_STATUS
     - Spill activity. A spill that fills again as soon as it has drained
       means the cores complete less than the hosts offer, which the spill
       cannot absorb for long.
   * - FREE_SLOTS
     - Store occupancy. A store that stays nearly full with little traffic
       points at events of orphaned queues, which keep their slots.
   * - PARKED, UNPARKED
     - Events of orphaned queues moved to the parking FIFO in the SRAM and
       back. The parking field of SPILL_STATUS shows how many wait there.
   * - RETURNED
     - Events handed back to their flows by a drop recovery. It grows only
       when a session ends.
   * - STALE_COMPLETIONS
     - Completions dropped as unknown or of an old epoch. A few after each
       drop are normal. A rise with no drop or reset points at a host that
       completes a burst twice, with a wrong tag, or after link init.
   * - QUEUE_MISMATCH
     - Events that name another queue than their flow's. The event still
       follows its flow's queue. A rise means a host sends one flow to
       several queues.
   * - ECC_CORRECTED, ECC_UNCORRECTABLE
     - Store errors. Single errors are corrected. An uncorrectable one also
       sets its interrupt bit, and the event is delivered as read.
   * - DISCARDED
     - Events lost to core resets. It survives the core reset.
   * - SRAM_RESTARTS
     - SRAM domain resets that made the spill reissue its commands. Each
       should match a reset that you requested.

Each link also has counters of its own link layer, among them frames
accepted, check errors, sequence discards, retries sent and received,
rejects, link init requests and down events (Specification, section Link
unit). Their addresses are given in the Register map. Use them to tell a
signal problem from a protocol problem on one link.

- Check errors on the inbound side of one link point at its receive pairs,
  their termination or skew, or a damaged lane. On links 2 and 3, check the
  board termination first.
- Retry requests received from a host mean that the host sees errors on the
  outbound pairs.
- Sequence discards without check errors follow every go-back, but a steady
  rate of them points at a host that breaks the window or reject rules.
- Rejects count events of orphaned queues. They stop when you give the
  queues a live core.
- Link init requests and down events should match the drops that you know
  of. Link init requests inside a session point at a host that restarts
  or loses the device's acknowledges.

Recovering a link
-----------------

A session ends when the link has had no forwarded clock, or no alignment,
for 100 us, when the host sends a link init request during the session, or
when the link fabric or the core is reset. A host that has seen no
acknowledge for the time the rules give starts link init itself, so a short
outage usually ends with the host's link init rather than with the 100 us
rule. The other links run on throughout.

When a session ends, the device stops choosing bursts for the link's four
cores, flushes the link's outbound path, and returns every unfinished burst
of those cores to the head of its flow, in order and counted. The returned
events are then handed to other cores that serve their queues. The link
epoch then increments and the link may start a new session, in which
completions of the old bursts are dropped (Specification, section Drop
recovery).

What you see on the board controller:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Pin or register
     - During and after the drop
   * - ``status[n]``
     - low from the end of the session until a new one starts
   * - INTERRUPT_STATUS, link n bit
     - set when the link's cores go down, with ``irq_n`` low if enabled
   * - INTERRUPT_STATUS, orphan bit, and ORPHAN_LOW, ORPHAN_HIGH
     - set if some queue now has no live core in its mask
   * - RETURNED
     - grows by the events of the link's unfinished bursts
   * - rejects in the link counters of the other links, PARKED
     - grow while the other hosts send events to orphaned queues
   * - STALE_COMPLETIONS
     - may grow after the host returns, by completions of returned bursts

A queue whose cores all sit on the dropped link is orphaned. Its new events
are rejected back to their hosts, which keep them and send them again later.
Its events that reach the head of the spill go to the parking FIFO in the
SRAM. Its events already in the store keep their slots until the queue is
served again, so a long outage with busy orphaned queues pushes the other
hosts into the spill. Reassign orphaned queues promptly:

#. Read INTERRUPT_STATUS, then ORPHAN_LOW and ORPHAN_HIGH.
#. Add every orphaned queue to the mask of at least one live core. If
   SPILL_STATUS shows a parking pass, the write is answered at once but
   takes effect when the pass ends.
#. Write ones to the status bits you have handled, and read ORPHAN_LOW and
   ORPHAN_HIGH again. They read zero once the new masks are in effect.
#. When ``status[n]`` rises again, add the returned cores to their masks
   first, and only then remove the stand-ins, as for any queue move.

When an orphaned queue is served again, a parking pass moves its parked
events back into the store once the store has room. A pass holds every host
for a while, as the known issues of the README state.

In case orphan_20ms, link 0 was down for 20 ms while its cores alone served
two queues. The device sent 11,277 rejects, and hosts 1 to 3 delivered 5.87
to 5.88 M events/s each during the drop (``make cases`` on commit 7b58d17,
Testbench, section Results).

The domain reset register cannot end one link's session alone. A receive
domain reset lasts 4 us, shorter than the 100 us rule, so it only makes the
receiver align again. A link fabric reset ends the sessions of all four
links. To restart one link, have its host send a link init request.

Updating the flash
------------------

The layout of the flash and the way the images are built are in
Configuration flash, sections Layout and Building the images. ``make flash``
writes the flash image of a release, which holds both images and the jump
page.

#. Stop the hosts' event traffic and let the cores complete their bursts. A
   reload loses every event that the device holds, so wait until
   FREE_SLOTS reads its reset value and SPILL_EVENTS and the parking field
   of SPILL_STATUS read zero.
#. Erase and write the primary region only, from the start of the flash to
   the end of the primary image, taken from the lower half of the flash
   image. Never erase or write the upper half, which holds the fallback
   image and the jump page, and keep its block protection set.
#. Hold PROGRAMN low to reload the device, or cycle its power.
#. When DONE is high, bring the device up as in Bring-up. The reload clears
   every register, so write the configuration again.
#. Read IMAGE_ID, IMAGE_VERSION and IMAGE_COMMIT. The primary slot with the
   new release means the update is in service. The fallback slot means the
   new primary failed to load, so write it again.

The hosts see their links drop during the reload. Each starts link init and
abandons its uncompleted bursts, as in the host checklist.

Known issues
------------

The README's known issues are the current and complete list. These are the
ones that bear on a board or a host.

- LVDS inputs in the 3.3 V bank 3 are not confirmed from the family data
  sheet, and those pairs need termination on the board (see Board
  requirements).
- nextpnr ignores the bank supply statements of the constraints and sets
  the LVDS output flag in banks 3 and 6, which hold LVDS inputs only. Both
  must be compared with the vendor tool's settings before hardware.
- The external interfaces are not timed by any tool. The link receive and
  transmit, SRAM and QSPI budgets of the I/O timing document rest on
  assumed figures, and the SRAM capture phase suits a limited range of
  board flight times.
- The SRAM read latency measurement finds the cycle of the read data but
  not its margin, so a capture edge near the end of the window passes it
  and can still fail later.
- Nothing has run on hardware. The deserializer bit order, the serializer
  and PLL behaviour and the input delay step come from the testbench's own
  models of the primitives, and the PLL loop-filter settings are the tool's
  defaults.
- Neither a boot from the flash nor the fallback after a failed primary has
  been run on hardware, and the mode pin setting is not confirmed.
- A parking pass holds every host, and events of an orphaned queue keep
  their store slots until the queue is served again.
- A lost reject is recovered only at the host's next go-back.
- A misframed frame that passes its checks is acted on. It needs two bit
  errors in one type code, so at a bit error rate of 1e-12 on every pair a
  bogus event is expected once in about 5e10 years per device
  (Specification, Misframed frames), provided the host hunts after a bad
  frame as the checklist requires.
