Interface
=========

This document describes everything that you see of the device at its pins
and registers. The frame formats and the link protocol are given in the
specification, sections Data formats and Link protocol, and are part of this
interface. The balls, banks and I/O standards of every port are in the pin
plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Standard
     - Function
   * - osc_25m
     - in
     - LVCMOS33
     - 25 MHz oscillator, the reference of every clock
   * - board_reset_n
     - in
     - LVCMOS33
     - power-on reset of the whole device, low active
   * - link_rx_clk[n]
     - in
     - LVDS
     - forwarded clock of host n, 300 MHz, data centre-aligned to both
       edges
   * - link_rx_data[3n+2:3n]
     - in
     - LVDS
     - inbound lanes 2 to 0 of host n, 600 Mb/s each
   * - link_tx_clk[n]
     - out
     - LVDS
     - forwarded clock to host n, 300 MHz, edges centred in the data bits
   * - link_tx_data[4n+3:4n]
     - out
     - LVDS
     - outbound lanes 3 to 0 to host n, 600 Mb/s each
   * - sram_clk
     - out
     - LVCMOS33
     - SRAM clock, 133.33 MHz
   * - sram_addr[18:0], sram_we_n, sram_ce1_n, sram_adv_ld, sram_oe_n,
       sram_bw_n[3:0], sram_cen_n, sram_zz
     - out
     - LVCMOS33
     - SRAM address and control. The SRAM's CE2, CE3 and MODE are strapped
       on the board
   * - sram_dq[35:0]
     - inout
     - LVCMOS33
     - SRAM data, byte lane a at [8:0] to d at [35:27]
   * - qspi_sck, qspi_cs_n
     - in
     - LVCMOS33
     - QSPI target clock and select
   * - qspi_io[3:0]
     - inout
     - LVCMOS33
     - QSPI data
   * - irq_n
     - out
     - LVCMOS33
     - interrupt to the board controller, low while any enabled interrupt
       status bit is set
   * - status[n]
     - out
     - LVCMOS33
     - high while link n is in a session

Host links
----------

A link carries 12 bits per 150 MHz word inbound and 16 bits outbound, as
four bits per lane per word. The hosts' forwarded clocks may drift against
the device oscillator, and each receiver works in the domain of its
forwarded clock, so the host needs no common reference. A host must keep to
these rules, in addition to the formats.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Requirement on the host
   * - framing
     - Start every frame with its type code, inbound three bits of even
       weight (event 011, completion 101, control 000) and outbound
       prefixes of their own length (burst header 00, event 1111, control
       1100000, link init 1100011). Send descriptor bits 15 and 14 as
       zero, because the device discards an event frame with either set
       and delivers both as zero. Take an outbound first word that starts
       with none of the codes and is not the idle word as a bad frame, and
       after every bad frame ignore the words until twelve successive idle
       words have passed.
   * - alignment
     - Send idle words whenever no frame is ready, and at least 64 before
       the first link init request after its clock starts.
   * - link init
     - After alignment, and whenever no acknowledge has arrived for 10 us,
       send a link init request about every 2 us until a link init frame
       arrives, and none later than 1 us after it arrives. Then clear the
       reject toggle, resend from the inbound sequence number it names,
       expect the outbound number it names, and take the free count as the
       credits. Keep the wire delay of each direction below 25 ns.
   * - credits
     - Send an event frame only with a credit, and take one credit back for
       every event frame that the device did not accept.
   * - window
     - Keep at most 15 frames unacknowledged, and send at least twelve idle
       words before the first frame after every go-back, resent or new.
       Frames already staged, or after an acknowledge that moves a resend
       forward, may follow with fewer.
   * - acknowledge
     - Start an acknowledge that covers each accepted outbound frame within
       0.5 us of the frame's last bit, start one at least every 2 us, and
       start them at least 0.4 us apart, all at your pins.
   * - reject
     - On a reject that carries the present reject toggle and names an
       event frame not yet accepted, set aside every unaccepted event of
       the rejected event's queue, new ones included, together with every
       later unaccepted event of their flows, flip the toggle, and resend
       the rest from the rejected sequence number. Ignore any other reject.
       Send the present toggle in every event and completion frame,
       resends included.
   * - probe
     - Resend only the oldest set-aside event of a queue that has no older
       set-aside event of its own flow, at most once per resend interval
       for each queue. An older event of the same flow can name another
       queue, and resending past it would break the order of the flow. The interval is 10 us or more, and
       8 us times the number of queues of the link that can be held at
       once when that is longer. When the probe is accepted, resend the
       queue's other set-aside events and those of their flows in their
       order.
   * - completion
     - Complete each burst once, with the tag of its header, after the
       core has finished every event of it.
   * - bursts
     - Take each event frame to the core it names. A burst header precedes
       the events of its burst, and frames of different cores interleave.

The type codes, the field positions and the rule for descriptor bits 15
and 14 changed after release 1.0, which gave every frame a two-bit type
(see the specification, Changes from release 1.0). A host built for
release 1.0 must change its framing in both directions to work with this
design. The acknowledge rules and the wire delay changed as well, as described below.

The rate shaper holds a shaped queue that has no token while the events
held by shaped queues exceed the slot limit or the spill holds events, and
the link rejects its new events as it does for an orphaned queue. The host
cannot tell the two apart and need not. Each probe of a held queue costs
the link up to 800 ns of inbound time (specification, section Rate
shaper), so one held queue probed every 10 us takes 8 % of the inbound
link and h held queues h x 8 %, against the 10 % that the design point
leaves free. These rules hold back more than the reject rule of the link
protocol requires and change nothing on the device side.

The device starts an acknowledge that covers each accepted inbound frame
within 0.5 us of the frame's last bit, or within 0.6 us when the first
frame after one of its go-backs starts in between, starts one at least
every 2 us and
starts them at least 0.2 us apart, all at its pins. The spacing applies to
acknowledge frames only. A retry request or a reject is sent as soon as it
is owed. It retries after 4 us
without progress, and declares the link down after 100 us without a clock
or alignment. It keeps four places of its window of 15 outbound frames for
burst headers, so a slow acknowledge never holds a burst header back, but
event frames wait when 11 frames are unacknowledged. The link carries the
design point's 12.5 M frames/s only if the round trip from a frame's choice
to its acknowledge in the window stays below 880 ns, which the 0.5 us rule
and the 25 ns wires keep. After a drop every unfinished burst of the
link's cores goes back to the head of its flow and is handed out again,
possibly to another host's core. A completion of such a burst that arrives
after link init carries an old epoch and is dropped.

Release 1.0 allowed wires of 0.2 us each way and asked the device, too, to
space its acknowledges 0.4 us apart. The wires are now bounded at 25 ns
because of the window. The device acknowledges at least 0.2 us apart, and
within 0.6 us when the first frame after one of its go-backs starts
before the acknowledge.

QSPI target
-----------

The board controller reaches the registers through a QSPI target in SPI
mode 0, sampled by the 50 MHz management clock. qspi_sck may run up to
5 MHz. A transfer starts when qspi_cs_n falls and ends when it rises. The
command byte comes on qspi_io[0], most significant bit first. The address
and data come four bits per clock on qspi_io[3:0], the most significant
nibble first.

.. list-table::
   :header-rows: 1

   * - Command
     - Byte
     - Sequence after the command
   * - write register
     - 0x38
     - 16-bit address (4 clocks), 32-bit data (8 clocks)
   * - read register
     - 0xEB
     - 16-bit address (4 clocks), 8 turnaround clocks, 32-bit data driven
       by the device (8 clocks)

Address bits [11:0] select a 32-bit register and bits [15:12] must be zero.
The device drives read data after each falling edge of qspi_sck from the
first falling edge after the turnaround, and releases qspi_io after the last
data clock. A write takes effect after its last data clock. Any other
command byte makes the device ignore the rest of the transfer. A transfer
cut short by qspi_cs_n rising does nothing.

Two registers live in the management domain and answer at once. Every
other address is passed to the core domain through a handshake.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Meaning
   * - 0xFF0
     - domain reset
     - Writing a one to bit 0 to 3 resets receive domain 0 to 3, bit 4 the
       link fabric, bit 5 the core, bit 6 the SRAM domain and bit 7 the
       management domain, each for 4 us. Reads return the last value
       written.
   * - 0xFF1
     - bridge status
     - Bit 0 is set when an access was refused because the core domain was
       in reset, bit 1 when an access was abandoned because the core domain
       went into reset or did not answer within 5 us. Writing a one clears
       the bit.

A refused or abandoned read returns 0xFFFFFFFF, and a refused or abandoned
write does nothing. A read whose data is not back by the end of the
turnaround also returns 0xFFFFFFFF, which cannot happen at 5 MHz or less.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - enqueue, dispatch, completion and drop return on one flow
     - They take effect in the order the flow engine accepts them. In one
       cycle the enqueue and assembler requests are accepted ahead of a
       completion. An enqueue accepted after a dispatch that took every
       pending event starts a new list that the next dispatch serves. A
       completion accepted after an enqueue finds the event pending and
       makes the flow ready. A drop return never meets a completion of the
       same burst, because it runs only after the session has ended and the
       completions of an ended session are dropped.
   * - events of one flow from two hosts
     - Their order is the order in which the enqueue unit takes them from
       the two ingress buffers, which is free.
   * - two assemblers on one queue
     - Pops are served one per cycle in round robin. An assembler that
       finds the queue already emptied chooses again. Which assembler gets
       a given flow is free.
   * - assemblers popping one shaped queue
     - Each pop is judged on the shaper's state at the start of the cycle
       after its grant, and pops of one queue are at least three cycles
       apart. The first pop judged with a positive count and no pending
       debit is served. Its queue's eligibility bit falls in the third
       cycle after the judgement, the cycle after the pop result, and
       stays down until its debit has landed, and a pop of a
       choice made before the fall is refused, whatever the count. With one
       token and four assemblers, one burst is served.
   * - a pop and a debit of one shaped queue
     - A debit applied at the end of the cycle in which a pop is judged, or
       later, does not count for that pop, and a pending debit refuses the
       pop. A debit applied before the pop's judgement leaves the count that
       decides it. The eligibility bit shows the debit three cycles after
       the cycle in which it is applied.
   * - a debit or a visit and the held bit of one queue
     - A visit sets the held bit from the count before its refill and
       clears it otherwise. A debit in the next cycle can set it again and
       never clears it, so a debit cannot release a held queue.
   * - a debit and the sweep on one queue
     - They take alternate cycles, and each reads and writes the queue's
       state in one cycle, so each sees the other's result in whichever
       order they come. No update is lost.
   * - a shaper register write and the sweep
     - A queue's visit uses its profile index as written three cycles before
       and its profile as written two cycles before. A later write takes
       effect at the next visit, one round later. See the register map.
   * - the slot limit crossed, or the spill started, while a reject is in
       flight
     - A link judges each event frame on its own copy of the orphan vector
       with the held bits, which follows the shaper after the crossing. An
       event accepted before the copy shows its queue held is enqueued and
       counted. A reject already sent stands, and the host resends the
       event later under the reject rules, so it is accepted if its queue is
       no longer held or no longer orphaned by then, and rejected again
       otherwise. Nothing is lost and the order within each flow holds in
       every case, because the reject rules do not change.
   * - a register write against a counter update in the same cycle
     - See the register map.
   * - a queue-mask write during a parking pass
     - The write is taken and answered at once, and a read returns the new
       mask. The mask reaches the assemblers and the orphan vector when the
       pass ends, so the pass runs on the masks it started with.
   * - a reset during a transfer
     - A frame in progress on a link whose receive or link fabric domain is
       reset is discarded and resent by go-back-N. A QSPI transfer during a
       management reset is aborted. A register access whose core domain
       goes into reset is abandoned as described above.
   * - an access in the first cycle after a reset ends
     - The core domain accepts register accesses from the first cycle after
       its reset, and scheduling ports accept events once the flow table
       has been cleared, 4,096 cycles later. A link accepts frames only
       after alignment and link init. The SRAM controller takes a spill
       command waiting in the first cycle after an SRAM domain reset once
       both sides of its crossing have left reset, about 20 SRAM cycles
       later, and the spill unit reissues the commands that the reset cut
       short. The management domain accepts a QSPI transfer that starts
       with qspi_cs_n falling after its reset has ended.
