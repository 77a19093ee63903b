Register map
============

The scheduler's configuration, interrupt and counter registers sit in the
core clock domain (clk_core), in the core_registers block. The management
bridge reaches them over a register bus of 32-bit words with 12-bit word
addresses. The configuration is cleared by the core power-on reset only, so
a management reset or a core reset leaves scheduling as you set it.

The reset values let the device run with no configuration at all. Every
queue has priority 0, every core serves every queue, and every core may
have four bursts in flight.

Register bus
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - reg_valid
     - in
     - 1
     - request, held with its fields until reg_ready
   * - reg_ready
     - out
     - 1
     - request done, high for one cycle
   * - reg_write
     - in
     - 1
     - 1 write, 0 read
   * - reg_address
     - in
     - 12
     - word address
   * - reg_write_data
     - in
     - 32
     - data to write
   * - reg_read_data
     - out
     - 32
     - data read, valid while reg_ready is high

A request is taken in the first cycle in which reg_valid is high and the
block is idle. A write takes effect at the end of the next cycle, and
reg_ready is high in the cycle after that, so an access takes three cycles
counted from the first cycle of reg_valid. The configuration outputs show a
written value from the cycle in which reg_ready is high, except the queue
masks during a parking pass, as described below. Drop reg_valid, or
present the next request, in the cycle after reg_ready. While the core
reset or the core power-on reset is asserted, no request is taken and
reg_ready stays low.

After the core power-on reset the block takes no request for eight more
cycles, in which it clears the rate shaper's copies of the shaper registers.
Reads of an address that is not listed below return zero, and writes to it
are ignored. The image registers hold no state of their own: they read a
block RAM whose contents the flash flow writes into each image, so their
reset column gives the value of an unwritten image.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000 to 0x003
     - QUEUE_PRIORITY n
     - RW
     - 0x00000000
     - Priority of queues 16n to 16n+15. Queue 16n+i is in bits
       [2i+1:2i], and 3 is the highest priority.
   * - 0x004 to 0x007, 0x00C to 0x00F
     - QUEUE_PROFILE n, n at 0x004 + n for n up to 3 and 0x008 + n from 4
     - RW
     - 0x00000000
     - Shaping profile indices of queues 8n to 8n+7. Queue 8n+i is in bits
       [4i+2:4i], and 0 leaves it unshaped. Bits 4i+3 are not used.
   * - 0x008
     - IMAGE_ID
     - RO
     - 0x4D5301FF
     - Bits [31:16] 0x4D53, [15:8] identifier layout 0x01, [7:0] the image
       slot: 0x01 primary, 0x02 fallback, 0xFF an image that the flash flow
       has not written (simulation, or a bitstream straight from place and
       route).
   * - 0x009
     - IMAGE_VERSION
     - RO
     - 0x00000000
     - Release of the image, major in [23:16], minor in [15:8], patch in
       [7:0].
   * - 0x00A
     - IMAGE_COMMIT
     - RO
     - 0x00000000
     - The first eight hexadecimal digits of the source commit.
   * - 0x00B
     - IMAGE_CHECK
     - RO
     - 0xB2ACFE00
     - The complement of IMAGE_ID XOR IMAGE_VERSION XOR IMAGE_COMMIT.
   * - 0x010 to 0x02F
     - QUEUE_MASK c, h at 0x010 + 2c + h
     - RW
     - 0xFFFFFFFF
     - Queues that core c serves. Queue 32h+i is in bit i.
   * - 0x030 to 0x031
     - INFLIGHT_LIMIT n
     - RW
     - 0x44444444
     - In-flight records that core 8n+i may use, in bits [4i+3:4i]. A
       field written as 0 is stored as 1, and one written above 8 is stored
       as 8.
   * - 0x032
     - SLOT_LIMIT
     - RW
     - 4,096
     - Bits [13:0]. Shaped queues without a token are held while HELD is
       above this count or the spill is not empty.
   * - 0x039 to 0x03F
     - SHAPER_PROFILE p at 0x038 + p, p from 1 to 7
     - RW
     - 0x00000000
     - Shaping profile p: the fraction of the rate F_p in bits [15:0], its
       integer part I_p in [19:16], both in events per round of 128 core
       cycles, and the depth D_p in events in [28:24].
   * - 0x040
     - SPILL_THRESHOLD
     - RW
     - 256
     - Bits [13:0]. New events start to go to the spill when the free
       store slots fall below this count.
   * - 0x041
     - REFILL_THRESHOLD
     - RW
     - 4,096
     - Bits [13:0]. The spill starts to drain back into the store when the
       free store slots rise above this count, and then drains until it is
       empty, as fast as the store takes the events.
   * - 0x050
     - INTERRUPT_STATUS
     - RW1C
     - 0x00000000
     - Interrupt events, one bit each as listed below. Writing 1 to a bit
       clears it.
   * - 0x051
     - INTERRUPT_ENABLE
     - RW
     - 0x0000007F
     - The interrupt request is asserted while any status bit and its
       enable bit are both set.
   * - 0x060
     - FREE_SLOTS
     - RO
     - 8,192
     - Bits [13:0], free store slots.
   * - 0x061
     - ORPHAN_LOW
     - RO
     - 0x00000000
     - Orphaned queues 0 to 31, queue i in bit i.
   * - 0x062
     - ORPHAN_HIGH
     - RO
     - 0x00000000
     - Orphaned queues 32 to 63, queue 32+i in bit i.
   * - 0x063
     - SPILL_STATUS
     - RO
     - 0x00000000
     - Spill and SRAM state, fields listed below.
   * - 0x064
     - SPILL_EVENTS
     - RO
     - 0
     - Bits [17:0], events that the spill has taken in and not yet given to
       the store, in the SRAM or on their way to or from it.
   * - 0x065
     - SHAPER_STATUS
     - RO
     - 0x00000000
     - Bits [13:0] HELD, the events held by shaped queues in the store, bit
       16 set while HELD is above SLOT_LIMIT, and bit 17 set while the hold
       condition is true (HELD above SLOT_LIMIT or the spill not empty).
   * - 0x080 to 0x08E
     - counters
     - RO, write clears
     - 0
     - Event counters, listed below.
   * - 0x0C0 to 0x13F
     - link n at 0x0C0 + 0x20n
     - RO, write clears counters
     - 0, with LINK_CREDITS at 0x00000100
     - Link counters and status, listed below.

The wide configuration is also available to the scheduler as packed
outputs: queue_priority[127:0] holds queue q in [2q+1:2q],
queue_mask[1023:0] holds core c in [64c+63:64c], and inflight_limit[63:0]
holds core c in [4c+3:4c]. QUEUE_PRIORITY n drives queue_priority
[32n+31:32n], the mask word at 0x010 + w drives queue_mask [32w+31:32w],
and INFLIGHT_LIMIT n drives inflight_limit [32n+31:32n].

The unused bits of QUEUE_PROFILE, SHAPER_PROFILE and SLOT_LIMIT read back
as they were written. The unused bits of every other register read as
zero. A write to SHAPER_PROFILE p or QUEUE_PROFILE n also writes the rate
shaper's own copy, in the cycle in which the write takes effect, and the
shaper applies it at the visits and advances that follow, as the
specification describes in section Rate shaper. You choose a profile's rate
field from a rate of r events/s as round(r x 0.0932068), that is r x 128 x
65,536 / 90 MHz, with I_p in the upper four bits. Set SLOT_LIMIT so that
SLOT_LIMIT + 1,152 + B is at most 8,192 less SPILL_THRESHOLD, where B is the
backlog that the unshaped queues may build and 1,152 covers the ingress
buffers and the events that reach the store before the links see a queue
held (specification, section Slot limit).

The scheduler takes the queue masks only while no parking pass runs
(SPILL_STATUS bit 2), because a pass needs the orphaned queues to stay as
they were when it started. A queue-mask write during a pass is answered at
once and reads back the new value at once, and every mask word written
during the pass takes effect in the cycle after the pass ends. A pass can
last longer than the management bridge waits for an answer, so the write is
not held on the register bus.

.. list-table:: SPILL_STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - spill mode: 0 direct, 1 spilling, 2 draining
   * - [2]
     - a parking pass runs and queue-mask writes wait
   * - [4]
     - the SRAM read latency has been measured
   * - [5]
     - the measurement failed four times and the fallback latency of 6 is
       used
   * - [11:8]
     - SRAM read latency in clk_sram cycles
   * - [30:16]
     - events in the parking FIFO, 0 to 16,384
   * - others
     - zero

Bits 4, 5 and [11:8] are measured once after the SRAM power-on reset and
are kept across the domain resets. A core reset shows them as zero for a
few cycles.

Interrupts
----------

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 3 to 0
     - link n went down (a session ended)
   * - 4
     - a queue became orphaned
   * - 5
     - an event was read with an uncorrectable ECC error
   * - 6
     - a stale completion was dropped

The orphan event is raised when any queue enters the orphan vector. Read
ORPHAN_LOW and ORPHAN_HIGH to find which queues no live core serves, then
reassign them in QUEUE_MASK. The interrupt status and enable are cleared by
the core power-on reset only, so an event that a core reset causes is still
seen afterwards.

No link is up after power-on, so every queue is orphaned and the status
reads 0x1F once the first core cycles have run: bits 3 to 0 because every
link counts as down, and bit 4 because every queue entered the orphan
vector. ORPHAN_LOW and ORPHAN_HIGH read 0xFFFFFFFF, and the interrupt
request is asserted with the reset enables. Clear the status after the links
are up and the queue masks are set.

Counters
--------

Every counter is 32 bits wide and wraps. A write to a counter clears it,
whatever the data. A core reset clears every counter except DISCARDED.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Counts
   * - 0x080 to 0x083
     - ENQUEUED n
     - events that link n passes straight to the enqueue unit. An event
       that the spill unit writes to the spill FIFO or moves to the parking
       FIFO is counted in SPILLED or PARKED instead, so after a drain
       ENQUEUED, REFILLED and PARKED add up to the events accepted.
   * - 0x084
     - REFILLED
     - events taken back from the spill FIFO into the store
   * - 0x085
     - SPILLED
     - events written to the spill FIFO
   * - 0x086
     - ECC_CORRECTED
     - store reads with a corrected single-bit error
   * - 0x087
     - ECC_UNCORRECTABLE
     - store reads with an uncorrectable error
   * - 0x088
     - QUEUE_MISMATCH
     - events that name a queue other than their flow's
   * - 0x089
     - STALE_COMPLETIONS
     - completions dropped as unknown or of an old epoch
   * - 0x08A
     - RETURNED
     - events returned to the head of their flows by the drop recovery
   * - 0x08B
     - DISCARDED
     - events discarded by core resets
   * - 0x08C
     - PARKED
     - events moved to the parking FIFO, from an ingress buffer or from the
       head of the spill FIFO
   * - 0x08D
     - UNPARKED
     - events moved from the parking FIFO into the store by a parking pass
   * - 0x08E
     - SRAM_RESTARTS
     - SRAM domain resets that aborted the SRAM commands and made the spill
       resend them

DISCARDED is cleared by the core power-on reset only. In the first cycle of
every core reset it adds every event that the core has taken from the
ingress buffers and not yet freed: the events in store slots (8,192 less
FREE_SLOTS) and the events of the spill (SPILL_EVENTS). An event takes its
store slot in the cycle in which the enqueue unit takes it, so the store
count includes the events in the enqueue unit, in bursts that cores hold and
in bursts whose completion has not yet freed them. The spill count includes
the events on their way to or from the SRAM. The events in the ingress
buffers and their register slices are kept and not counted.

Link counters
-------------

Each link has a block of 32 words at 0x0C0 + 0x20n, that is 0x0C0, 0x0E0,
0x100 and 0x120 for links 0 to 3. Words 0x00 to 0x0F of a block are
counters, words 0x10 and 0x11 are status words, and the other words read
zero. A link counter is 32 bits wide and wraps, and a write to it clears
it, whatever the data. Writes to the status words and the unused words are
ignored.

The events are counted in the link fabric clock, where they happen, and
carried into the core clock as increments, which the core adds to its copy
of the 32-bit counts. A link carries one counter increment or status word
at a time and takes its 16 counters and 2 status words in turn, so a read
returns a counter or status word as it was in the link fabric at most
2.5 us earlier. Once the events of a link have stopped for that long,
every counter of the link reads its final value.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Offset
     - Counter
     - Counts, once each
   * - 0x00
     - FRAMES_ACCEPTED
     - event and completion frames accepted into the ingress buffer or the
       completion FIFO
   * - 0x01
     - CHECK_ERRORS
     - inbound frames with a bad check code, a reserved bit set, or a
       control kind other than 000, 001 and 010
   * - 0x02
     - TYPE_ERRORS
     - stray inbound words where a frame was due to start: a type code
       that no frame has, or the idle word's code in a word other than
       the idle word
   * - 0x03
     - SEQUENCE_DISCARDS
     - event and completion frames with a good check code that were
       neither accepted nor rejected: a sequence number other than the
       expected one, the old reject toggle, a full ingress buffer or
       completion FIFO, or arrival while the receiver is not open (outside
       a session, or in a session before its link init frame was staged)
   * - 0x04
     - RETRIES_SENT
     - retry request frames sent
   * - 0x05
     - REJECTS_SENT
     - reject frames sent, repeated rejects included
   * - 0x06
     - FRAMES_SENT
     - burst header and event frames sent with a new sequence number
   * - 0x07
     - FRAMES_RESENT
     - burst header and event frames sent again after a go-back
   * - 0x08
     - RETRIES_RECEIVED
     - inbound retry requests with a good check code, in a session or not
   * - 0x09
     - GO_BACKS
     - go-backs of the transmitter during a session: a retry request that
       names a sequence number from the oldest unacknowledged frame to the
       next new one, or 4 us without the acknowledges advancing while
       frames are unacknowledged
   * - 0x0A
     - LINK_INIT_REQUESTS
     - inbound link init requests with a good check code, ignored ones
       included
   * - 0x0B
     - LINK_INITS
     - link init frames sent, at most one per session
   * - 0x0C
     - SESSION_ENDS
     - sessions ended, whatever the cause: the link declared down, a link
       init request more than 2 us after the session start, a link fabric
       reset or a core reset
   * - 0x0D
     - LINK_DOWNS
     - declarations that the link is down, after 100 us without a receive
       clock or without alignment, in a session or not
   * - 0x0E
     - ALIGNMENT_LOSSES
     - losses of alignment: after 16 successive bad frames, every 128
       words of hunting counting as one, or by a reset of the receive
       domain while the link is aligned
   * - 0x0F
     - CLOCK_LOSSES
     - stops of the receive domain, each seen as 16 link fabric cycles
       (107 ns) without a tick from it. The receive domain stops when its
       clock stops and while it is held in reset, as it is while the PHY
       restarts after the clock returns, so one clock stop can count twice

Inbound frames are counted when the link fabric decides them, whether or
not a session is up. Words that the receiver skips while it hunts for frame
boundaries belong to no frame and are not counted, and neither are frames
cut short by a receive domain reset. Outbound frames are counted when the
transmitter chooses them for sending, so a frame chosen in the last cycles
of a session is counted even if the session ends before it reaches the
pins.

.. list-table:: LINK_STATUS, offset 0x10
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - the receiver is aligned
   * - [1]
     - the receive clock is running
   * - [2]
     - a session is up
   * - [3]
     - the receiver is open: the link init frame of the session has been
       staged and frames are accepted
   * - [4]
     - the link is declared down
   * - [5]
     - the receiver's reject toggle
   * - [7:6]
     - the bit offset that the receiver chose at its last alignment
   * - [13:8]
     - the epoch of the present session, or of the last one while no
       session is up
   * - [19:16]
     - the next inbound sequence number expected
   * - others
     - zero

.. list-table:: LINK_CREDITS, offset 0x11
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - free ingress slots, 0 to 256. The credits that the host holds are
       this count less the event frames on their way to the device
   * - [24:16]
     - slots freed since the last link init, modulo 512, as acknowledges
       carry them
   * - others
     - zero

The fields of one status word are taken in the same link fabric cycle.
Aligned, the clock and the bit offset come from the receive domain through
synchronizers, and the receive delay of every lane is fixed, so there is no
tap setting to report.

The link counters are cleared by the power-on resets only. A link fabric
reset, a core reset and a receive domain reset leave them counting. The
session end that a link fabric or core reset causes is counted in
SESSION_ENDS, and the status words show the link as the reset leaves it. A
link fabric reset restarts the watch on the receive clock and alignment, so
a link without a receive clock counts one more clock loss, and 100 us later
one more down declaration, after every link fabric reset and after
power-on. The receive domains leave power-on reset after the link fabric,
so every link counts one clock loss after power-on, with a receive clock or
without. After the core power-on reset the core clears its copy in 128
cycles, and a read returns zero until it has.

Simultaneous updates
--------------------

When a register write meets an update from the scheduler in the same cycle,
the outcome is as follows.

- A write that clears a counter leaves it at 1 if its event occurs in the
  same cycle, so no event is lost.
- A write of 1 to an INTERRUPT_STATUS bit leaves the bit set if its event
  occurs in the same cycle.
- A core reset cannot meet a register access, because no request is taken
  during the reset.
- The visit of a queue in cycle V uses its QUEUE_PROFILE field as written up
  to the end of cycle V - 3, and SHAPER_PROFILE as written up to the end of
  cycle V - 2. A write that takes effect later is used from the queue's next
  visit, one round later. The advance of profile p uses F_p as written up to
  the end of the cycle before it.
- The above-limit bit of cycle t compares HELD and SLOT_LIMIT as they were in
  cycle t - 1. The hold condition of cycle t is that bit as it was in cycle
  t - 1 or the spill unit's mode not direct in cycle t - 2, so a SLOT_LIMIT
  write enters the hold condition in the third cycle after it takes effect.
  SHAPER_STATUS shows HELD and both bits as they are in the cycle after the
  request is taken.
- A write that clears a link counter sets the core's copy to zero in the
  cycle in which reg_ready is high. Increments are not added while an
  access is on the bus, so an increment that meets the clear is added after
  it. Events that the link fabric counted before the clear but had not yet
  carried, at most 2.5 us of them, are therefore counted after the clear.
