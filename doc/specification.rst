Specification
=============

The mudgee-sched coprocessor is an atomic-flow ordered-dequeue engine in one
LFE5U-85F-8BG756. Four hosts send 16-byte event descriptors over links of the
project's own framing. The device holds the events in an on-chip store of
8,192 slots, linked into per-flow lists, and keeps the flows that have events
waiting in 64 ready lists at four priority levels. Each of the sixteen host
cores (four per host) is handed bursts of up to eight events of one flow. A
flow is bound to at most one core from the moment a burst of it is chosen
until that core reports the burst complete, so the events of a flow are
processed one burst at a time and leave in arrival order.

This document is the design as built. Where it departs from the plan that
preceded it, the reason is given in place. The pins and registers that you
see from outside are specified in the interface document, and the review of
the plan in the design review document.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 20 44

   * - Unit
     - Count
     - Clock
     - Contents
   * - Link receiver
     - 4
     - rx n, clk_link
     - IDDRX2F gearing, bit alignment, frame delimiting and check, sequence
       check, ingress buffer write, credit and acknowledge state, link monitor
   * - Link transmitter
     - 4
     - clk_link
     - per-core frame slots, frame arbitration, sequence numbers, check code,
       retry buffer, control frames, ODDRX2F gearing, forwarded clock
   * - Enqueue
     - 1
     - clk_core
     - ingress arbitration, slot allocation, store write, flow-table enqueue
   * - Queue lists
     - 1
     - clk_core
     - 64 ready lists, append buffer, pop arbitration, eligibility vector,
       rate shaper
   * - Event store and link memory
     - 1
     - clk_core
     - 8,192 x 153 store with SECDED, next-pointer memory in two copies,
       free list, shared store reader
   * - Flow engine
     - 1
     - clk_core
     - flow table in two banks, read-modify-write pipelines with same-flow
       bypass, request arbitration
   * - In-flight lists
     - 1 (16 cores)
     - clk_core
     - burst records, completion check, chain release, drop return walk
   * - Burst assembler
     - 4
     - clk_core
     - core and queue choice, dispatch, store reads, frame output
   * - Link sessions
     - 1
     - clk_core
     - per-link session state, epochs, drop recovery sequencing
   * - Spill unit
     - 1
     - clk_core
     - spill and parking FIFO pointers, parked bits, passes, refill,
       spill mode
   * - SRAM controller
     - 1
     - clk_core, clk_sram
     - command and write-data crossing, SRAM command engine, read-latency
       calibration, read results
   * - Management
     - 1
     - clk_mgmt, clk_core
     - QSPI target, register bridge, configuration, counters, interrupts

Data formats
------------

Bit numbering
~~~~~~~~~~~~~

A frame of N bits is written F[N-1:0]. F[N-1] is sent first. The frame is
cut into link words from the top: inbound words are 12 bits and outbound
words 16 bits, and word 0 is F[N-1:N-W]. Lane l of a word carries bits
[4l+3:4l] of the word, bit 4l+3 first on the wire, so every lane carries four
bits per 150 MHz word cycle at 600 Mb/s.

The check code of every frame is CRC-8 with the polynomial
x^8 + x^5 + x^3 + x^2 + x + 1 (0x2F), initial value 0xFF, no reflection and
no final inversion. It is computed over F[N-1:8], taking F[N-1] first, and
sent in F[7:0].

Descriptor
~~~~~~~~~~

The descriptor D[127:0] is the host's 16-byte event. The device reads two
fields, requires two reserved bits to be zero, and carries the rest
unchanged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - D[12:0]
     - flow
     - atomic flow number, 0 to 8,191
   * - D[13]
     - reserved
     - carried unchanged
   * - D[15:14]
     - reserved, zero
     - not carried: an inbound event frame with either bit set is
       discarded like one with a bad check code, and the outbound event
       frame leaves both out, so they are delivered as zero
   * - D[21:16]
     - queue
     - queue number, 0 to 63
   * - D[127:22]
     - payload
     - carried unchanged

Stored event
~~~~~~~~~~~~

A store slot holds 144 data bits and 9 check bits. The data bits are
E[127:0] = D[127:0], E[129:128] = the number of the link that delivered the
event, E[130] = set when the event came back from the spill, and
E[143:131] = zero. The check bits are an extended Hamming code. The stored
word W[152:0] holds E in W[143:0], the overall parity in W[144] and the
Hamming check bits 1 to 8 in W[152:145]. Counting the Hamming word's
positions 1 to 152, the check bits sit at the powers of two and data bit i
at the (i+1)-th position that is not a power of two. A syndrome above 152
with odd parity is uncorrectable. A single error
is corrected on every read and counted. A double error is counted, raises the
ECC interrupt, and the event is delivered as read.

Inbound frames
~~~~~~~~~~~~~~

Inbound frames run from host to device and are whole 12-bit words. The first
three bits of every frame give its type. The host sends idle words
(12'hCCC, each lane sending 1100) whenever it has no frame to send, and the
idle word's first three bits, 110, stand beside the frame types as a fourth
code. The four codes have even weight, so any two differ in two bits, and a
single bit error turns a code into one of odd weight that neither a frame
nor the idle word has. A first word with such a code, or with 110 but other
than the idle word, is a stray word (see Alignment).

.. list-table:: Inbound frame types
   :header-rows: 1

   * - F[N-1:N-3]
     - Frame
     - Length
   * - 011
     - event
     - 144 bits, 12 words
   * - 101
     - completion
     - 36 bits, 3 words
   * - 000
     - control
     - 36 bits, 3 words
   * - 110
     - idle word
     - 12 bits, exactly 12'hCCC

.. list-table:: Inbound event frame
   :header-rows: 1

   * - Bits
     - Field
   * - [143:141]
     - type, 011
   * - [140]
     - reject toggle
   * - [139:136]
     - sequence number
   * - [135:8]
     - descriptor D[127:0], with D[15:14] zero
   * - [7:0]
     - check code

The requirements give a 32-bit completion. Inbound words are 12 bits, so a
completion occupies a slot of three words (36 bits), and its fields sit
below the type code.

.. list-table:: Inbound completion frame
   :header-rows: 1

   * - Bits
     - Field
   * - [35:33]
     - type, 101
   * - [32:31]
     - core, 0 to 3 on this link
   * - [30:27]
     - sequence number
   * - [26:14]
     - burst tag, copied from the burst header
   * - [13]
     - reject toggle
   * - [12:8]
     - reserved, zero
   * - [7:0]
     - check code

.. list-table:: Inbound control frame
   :header-rows: 1

   * - Bits
     - Field
   * - [35:33]
     - type, 000
   * - [32:30]
     - kind: 000 acknowledge, 001 retry request, 010 link init request
   * - [29:26]
     - acknowledge: the next outbound sequence number the host expects.
       Retry request: the outbound sequence number to resend from.
       Link init request: zero
   * - [25:8]
     - reserved, zero
   * - [7:0]
     - check code

Outbound frames
~~~~~~~~~~~~~~~

Outbound frames run from device to host and are whole 16-bit words. The idle
word is 16'hCCCC. Every frame starts with a type code, whose length differs
between frames because the burst header and the event frame have no spare
bits: the header's code is two bits long, and the event frame's four bits,
for which it leaves out descriptor bits 15 and 14. Each code differs in at
least two bits from the first bits of every frame of another length and of
the idle word, so a single bit error never turns one length into another.
A first word that starts with none of the codes and is not the idle word is
a stray word. The burst header and the control frame have the same length
and are told apart by their codes, which the check code covers.

.. list-table:: Outbound frame types
   :header-rows: 1

   * - First bits
     - Frame
     - Length
   * - 00
     - burst header
     - 32 bits, 2 words
   * - 1111
     - event
     - 144 bits, 9 words
   * - 1100000
     - control
     - 32 bits, 2 words
   * - 1100011
     - link init
     - 64 bits, 4 words
   * - 1100110 (16'hCCCC)
     - idle word
     - 16 bits, exactly 16'hCCCC

.. list-table:: Burst header
   :header-rows: 1

   * - Bits
     - Field
   * - [31:30]
     - type, 00
   * - [29:28]
     - core, 0 to 3 on this link
   * - [27:24]
     - sequence number
   * - [23:21]
     - event count minus one, 1 to 8 events
   * - [20:8]
     - burst tag
   * - [7:0]
     - check code

.. list-table:: Burst tag
   :header-rows: 1

   * - Tag bits
     - Field
   * - [12:7]
     - link epoch, modulo 64
   * - [6:4]
     - in-flight record of the core, 0 to 7
   * - [3:0]
     - record generation, incremented each time the record is used

.. list-table:: Outbound event frame
   :header-rows: 1

   * - Bits
     - Field
   * - [143:140]
     - type, 1111
   * - [139:138]
     - core, 0 to 3 on this link
   * - [137:134]
     - sequence number
   * - [133:22]
     - descriptor D[127:16]
   * - [21:8]
     - descriptor D[13:0]
   * - [7:0]
     - check code

.. list-table:: Outbound control frame
   :header-rows: 1

   * - Bits
     - Field
   * - [31:25]
     - type, 1100000
   * - [24:23]
     - kind: 00 acknowledge, 01 retry request, 11 reject
   * - [22:19]
     - acknowledge: the next inbound sequence number the device expects.
       Retry request: the inbound sequence number to resend from.
       Reject: the sequence number of the rejected event frame
   * - [18:10]
     - acknowledge: ingress slots freed since link init, modulo 512.
       Otherwise zero
   * - [9]
     - reject: the reject toggle that the rejected frame carried.
       Otherwise zero
   * - [8]
     - reserved, zero
   * - [7:0]
     - check code

.. list-table:: Outbound link init frame
   :header-rows: 1

   * - Bits
     - Field
   * - [63:57]
     - type, 1100011
   * - [56:53]
     - next inbound sequence number the device expects
   * - [52:49]
     - next outbound sequence number the device will send
   * - [48:40]
     - free ingress slots, 0 to 256
   * - [39:34]
     - link epoch of the new session
   * - [33:8]
     - reserved, zero
   * - [7:0]
     - check code

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 gave every frame a two-bit type in F[N-1:N-2]: inbound event
01, completion 10 and control 00, outbound burst header 01, event 10 and
control 00, with link init as control kind 100, and 11 for the idle word in
both directions. One bit error in such a type, or in the kind of an
outbound control frame, could change a frame's length and misframe the
receiver (see Misframed frames). A host built for release 1.0 does not
work with this design and must change its framing in both directions: the
type codes above, the field positions of the inbound completion and
control frames and of the outbound event, control and link init frames,
and descriptor bits 15 and 14, which must now be zero and come back as
zero. Frame sizes, the idle words, the check code
and the protocol are as in release 1.0.

Link protocol
-------------

Alignment
~~~~~~~~~

A receiver aligns by choosing, for all lanes of its link together, one of
the four bit offsets at which every lane shows the nibble 1100 of the idle
word. It is aligned after 64 successive idle words at one offset. It loses
alignment after 16 successive frames with a bad type or check code, and then
hunts again. Each side sends idle words whenever it has no frame to send.

A receiver finds the next frame from the type and length of the one before.
A single bit error cannot change a length, because of the type codes, but
a receiver that has lost the frame boundaries would misframe every later
word. A stray word counts as a frame with a bad type. After any frame with
a bad check code or type, a receiver therefore hunts for frame boundaries:
it ignores every word, control frames included, until it has seen twelve
successive idle words, and takes the word after them as the start of a
frame. The first word of every frame has a type code other than the idle
word's, so at most eleven successive words inside a frame can equal the
idle word (words 1 to 11 of an inbound event frame), and a hunt never ends
inside a frame, whatever the descriptors hold. An inbound frame with a
reserved bit set (descriptor bits 15 and 14 of an event frame included),
or a control frame of a kind other than 000, 001 and 010, counts as a
frame with a bad check code. Every 128 words of hunting count as one bad
frame toward the loss of alignment, so a receiver that has slipped a bit,
and so never sees an idle word, realigns instead of hunting for ever. A
sender puts at least twelve idle words in front of the first frame it sends
after each go-back, whether that frame is resent or new. Frames already
staged when a retry request arrives, and frames after an acknowledge that
moves a resend forward past frames the receiver holds, may follow with
fewer. A receiver that discarded a frame sends a retry request, which is a
go-back, so a hunt always ends at the frame sent after it.

Misframed frames
~~~~~~~~~~~~~~~~

A misframed frame is one that a receiver delimits at the wrong word. Its
bits are then as good as random, and it is acted on only if it passes every
check of the type it appears to have. The chances are these, counting the
record that a completion names as in use and walked, which is the worst
case, and for outbound frames a host that checks what the formats define.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Appears as
     - Checks
     - Chance of passing
   * - inbound event
     - check code, descriptor bits 15 and 14, reject toggle, sequence
       number (15 bits)
     - 2^-15 = 3.1e-5
   * - inbound completion
     - check code, five reserved bits, reject toggle, sequence number,
       epoch, record generation (28 bits), record in use and walked
     - 2^-28 = 3.7e-9
   * - inbound control
     - check code, 18 reserved bits, kind 000 to 010
     - 3/8 x 2^-26 = 5.6e-9
   * - burst header or outbound event
     - check code, sequence number (12 bits)
     - 2^-12 = 2.4e-4
   * - outbound control
     - check code, reserved bit, kind 00, 01 or 11
     - 3/4 x 2^-9 = 1.5e-3
   * - link init
     - check code, 26 reserved bits
     - 2^-34 = 5.8e-11

A frame that passes does the following at worst.

* A completion that names a live burst of the current epoch with its
  generation frees the burst's chain and releases its flow while the core
  still holds the burst. The flow can then be dispatched to a second core,
  which breaks exclusivity and can break order. The genuine completion is
  later dropped as stale.
* An event is enqueued with a random flow, queue and descriptor, or handed
  to a host's core.
* An acknowledge can retire frames that the other side has not received.
  Inbound, their bursts then stay bound until the session ends. A retry
  request only causes a resend, and a link init request ends the session,
  after which the drop recovery returns the link's bursts.
* A sequenced frame also takes the sequence number of the genuine frame,
  which the receiver then counts as accepted. A genuine event is then lost,
  and a genuine completion or burst header is lost with the effect that its
  flow stays bound until the session ends.

The expected interval between such frames follows from the bit error rate.
Take 1e-12 on every pair, independent errors, and ten years (3.16e8 s) of
continuous use on four links. A receiver that starts a frame at a true
boundary misframes only if the first word of the frame, or an idle word,
reads as the start of a frame of another length. Every type code differs
from those of the other lengths and from the idle word in at least two bits,
so a single error either leaves the length as it was, and the check code
catches it, or gives a stray word, after which the receiver hunts.
Misframing needs two errors in one word, in a pair of bits that turns one
code into another. Inbound these are the three pairs of bits of the type
code. Outbound a word has at most four such pairs: bits 15 and 14 of the
idle word make a burst header, 13 and 12 an event frame, 11 and 10 a control
frame and 11 and 9 a link init frame, and the first word of a frame has no
more such pairs than that. Realignment never misframes, because it waits for
64 idle words, and after a misframed frame fails its check the hunt ends at
a true boundary.

Each direction of a link carries 150 M words/s, so a device carries
4 x 150e6 x 3.16e8 = 1.9e17 words each way in its life. Two errors in a
given pair of bits of a word have a chance of (1e-12)^2 = 1e-24, so a
device sees at most 1.9e17 x 3 x 1e-24 = 5.7e-7 misframed inbound frames
and 1.9e17 x 4 x 1e-24 = 7.6e-7 misframed outbound frames in its life, one
in about 1.3e7 device-years.

Release 1.0 misframed on a single error. Inbound, a type bit of an idle
word read as an event or a completion, bit 142 of an event as a control
frame and bit 34 of a control frame as an event, at most one error in six
of the 2.3e6 inbound errors of a device's life (4 x 3 x 600 Mb/s x 1e-12 x
3.16e8 s). Outbound, bits 15 and 14 of an idle word read as a burst header
or an event, and the type and kind bits of the frames likewise, about one
error in eight of the 3.0e6 outbound errors (4 x 4 x 600 Mb/s). The table
compares the two at the bound, where every word that carries a code is an
idle word.

.. list-table:: Frames acted on in a device's life of ten years, and the
                mean interval per device
   :header-rows: 1
   :widths: 30 35 35

   * - Appears as
     - release 1.0, two-bit types
     - type codes two bits apart
   * - inbound completion
     - 7.1e-4, 14,000 years
     - 2.1e-15, 4.7e15 years
   * - inbound event
     - 23, 5 months
     - 1.7e-11, 5.8e11 years
   * - inbound control
     - 1.1e-3, 9,400 years
     - 3.2e-15, 3.1e15 years
   * - burst header
     - 93, 40 days
     - 1.9e-10, 5.4e10 years
   * - outbound event
     - 93, 40 days
     - 1.9e-10, 5.4e10 years
   * - outbound control
     - 17, 7 months
     - 1.1e-9, 9.0e9 years
   * - link init
     - 5.5e-6, 1.8e6 years
     - 4.4e-17, 2.3e17 years

The release 1.0 figures for outbound frames were not given with that release
and are worked out here the same way, with a misframed burst header or event
frame passing one time in 2^12, a control frame 3/8 x 2^-13 and a link init
frame 2^-36. The intervals now scale with the square of the bit error rate,
and every one is beyond 10,000 device-years: a bogus event, which takes the
place of a genuine one, is expected once in 5.4e10 years per device, and a
broken exclusivity once in 4.7e15. The device puts twelve idle words in
front of the first frame after each of its go-backs, so a host receiver can
hunt the same way,
because an outbound frame holds at most eight words that equal the outbound
idle word. A host that takes the word after a stray word as the start of a
frame, rather than hunting, misframes on a single error again.

The figures assume independent errors. The bits of every pair that turns
one code into another lie in successive or nearly successive bit times of
one lane (inbound bits 11 to 9 on lane 2, outbound bits 15 to 12 on lane 3
and 11 to 9 on lane 2). On a link whose errors come in bursts of two or
three bit times on one lane, a burst in a type code can change a frame's
length, as a single error could in release 1.0.

Sequence numbers and retry
~~~~~~~~~~~~~~~~~~~~~~~~~~

Event, completion, burst header and outbound event frames carry a 4-bit
sequence number and are resent by go-back-N. Control frames carry none and
are never resent: every field they carry is cumulative or is repeated by a
later frame, so a lost control frame costs time but no state.

A receiver accepts a sequenced frame only if its check code is good, its
sequence number is the one expected and, inbound, its reject toggle equals
the link's (see Reject), and then advances the expected number.
It discards every other sequenced frame. After the first discard it sends a
retry request naming the expected number, and sends no other retry request
until a frame has been accepted or 4 us have passed. A sender keeps at most
15 unacknowledged frames, keeps each until a cumulative acknowledge passes
it, and goes back to the oldest unacknowledged frame on a retry request that
names it or when no acknowledge has advanced for 4 us.

Acknowledges are timed at the sender's pins. Each side starts an
acknowledge that covers a frame within 0.5 us of the last bit of the frame,
and starts one at least every 2 us while the link is up. The host starts
its acknowledges at least 0.4 us apart and the device at least 0.2 us
apart. The host's acknowledges take 36 bits of the inbound link, which the
events and completions of the design point already load to 85 %, while the
outbound link has room for the device's 32 bits. The device cannot space
its acknowledges as far as the host. From the last bit of a frame its
acknowledge passes the receive path (about 100 ns), the hold-off, the
transmitter's choice behind an event frame and an inbound acknowledge (up
to 12 cycles) and the transmit pipeline (58 ns), and a hold-off of 0.4 us
would make that 0.65 us. The receiver holds acknowledges off for 36 link
cycles (240 ns), which gives at least 37 cycles (247 ns) at the pins and
at most about 491 ns from a frame to its acknowledge. An acknowledge that
falls due while the first frame after a go-back is staged also waits for
the twelve idle words in front of it, up to 80 ns more, so the device's
limit is 0.6 us for a frame whose acknowledge follows the start of that
frame. A
shorter hold-off would meet 0.5 us there too, but the more frequent
acknowledges delay the burst headers of a loaded link: with 24 cycles the
design point reached 1,738.2 ns on its seed 81, against 1,296.8 ns with
40 cycles (run 2026-12-21-acknowledge-window). The device also owes an
acknowledge when its count of freed slots has changed. A retry
request that names a sequence number also acknowledges every frame before
it. An in-sequence event that finds the ingress buffer full, or a completion
that finds the completion FIFO full, is discarded like a frame with a bad
check code.

Credits
~~~~~~~

The ingress buffer of a link holds 256 events. The host may send an event
frame only with a credit. Link init gives the host the number of free slots.
Every acknowledge carries the count of slots freed since link init, modulo
512, and the host adds the difference from the last count it saw. A host
takes a credit back for every event frame that the device did not accept.
Completion and control frames take no credit. A host has at most 32 bursts
outstanding (four cores of eight records), so the 32-entry completion FIFO
of a link cannot overflow.

Reject
~~~~~~

A queue is orphaned when no live core has it in its queue mask. The link
receiver checks the queue field of every acceptable event frame against a
copy of the orphan vector. For an orphaned queue it does not accept the
frame. It sends a reject naming the frame's sequence number and flips the
link's reject toggle, so it discards every later frame as after a check
error until the host resends from that number with the new toggle. The
host sets the rejected event aside together with every later unaccepted
event of the same flow, flips its own toggle, and resends the other frames
from the rejected sequence number. It resends the set-aside events later in
their order, first the rejected one, and the device rejects them again for
as long as the queue stays orphaned. Because the frames after a rejected
one are discarded, no later event of its flow can overtake it, whatever the
orphan vector does in the meantime.

Every inbound event and completion frame carries the sender's reject toggle,
and both sides clear their toggle at link init. A reject carries the toggle
of the frame it rejects. The host flips its toggle only on a reject that
carries the host's present toggle and names an event frame it holds
unaccepted, and ignores any other reject.

A frame with the expected sequence number and a good check code but the
old toggle is the rejected frame again, sent before the host took the
reject. The receiver answers every such frame with the same reject,
carrying the old toggle, in place of a retry request. The limit of one
retry request per 4 us does not apply to it, because the host sends that
frame at most once per go-back, and a repeat held back by the limit could
be followed by a retry request that sends the host back into the limit
again. So a lost reject is recovered at the host's next go-back, and a
reject repeated after the host has taken the first one is ignored, because
it carries the old toggle. The toggle is needed because a retry request can cross a
rejected event on the wire. The host then sends that event a second time,
and without the toggle the device would take the second copy as the frame
it expects. It would reject the copy after the host had given its sequence
number to the next frame, and the second reject would name a frame that the
host no longer holds, so an event could be lost or accepted twice. With the
toggle, every frame that the host sent before it took the reject carries
the old toggle and is discarded. The Murphi link model checks both rules,
the fault without the toggle and the protocol with it.

This rule departs from the plan, in which a rejected frame was acknowledged
and the later frames of the flow already on the link could be accepted
before the host learnt of the reject.

Link init and sessions
~~~~~~~~~~~~~~~~~~~~~~

A link session starts with link init and ends when the link is declared
down, when the link fabric or the core is reset, or when a link init request
arrives during a session. The host sends link init requests, about every
2 us, until it receives a link init frame. The device answers a request only
when it is aligned and the core has granted the link a new session, and it
grants one only after the drop recovery of the last session has finished and
the link epoch has been incremented. A link init request that arrives within
2 us of a session start is ignored, because the host may have sent it before
the link init frame reached it.

That window holds only if every request that the host sent before it took
the link init frame reaches the device within 2 us of the session start.
The device sends link init within 0.2 us of the start, after the frame in
progress, and its receive path takes about 0.1 us. The host must therefore
stop sending requests within 1 us of receiving link init, and the board
must keep the wire delay of each direction below 25 ns, as the retry
window needs (see Retry window and credit loop). The sum of these bounds
and the two frames is 1.4 us. A request that arrives later ends the new session, and the
host starts another one, so a host that breaks this rule loses time but no
events. The Murphi link model shows the early-timer case without the bound.

Link init carries the next inbound sequence number, the next outbound
sequence number, the free credit count and the new epoch. The host resends
from that inbound number every frame not yet accepted, adopts the outbound
numbering, and sets its credits to the free count. The expected inbound
sequence number and the ingress buffer survive the end of a session and a
link fabric reset. The freed count that acknowledges carry restarts at every
link init; it is taken from the ingress buffer's pointers, which survive. So do the session toggles, the
record of whether grant has been seen low, the per-core frame slots and
their frames-taken counts, because the core domain keeps counts against
them. The slots are flushed after the reset, since no session is up. A core
reset ends the session of every link, because each link unit synchronizes
the core reset and ends its session itself. The transmitter's retry buffer
does not, because the bursts in it are returned by the drop recovery.

A link that has no forwarded clock, or is not aligned, for 100 us is
declared down. The device sends an acknowledge at least every 2 us during a
session, so a host that has seen no acknowledge for 10 us takes the session
as ended, whatever ended it, and starts link init.

Scheduling
----------

Flow states
~~~~~~~~~~~

A flow is idle, ready or bound. It is ready from the operation that makes it
eligible until the dispatch that binds it, which covers the time it spends in
a ready list and the few cycles between its pop and its dispatch. Only the
flow engine changes a flow's state.

.. list-table:: Flow-table entry, 52 bits
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - state
     - 2
     - 00 idle, 01 ready, 10 bound
   * - owner
     - 4
     - core while bound
   * - queue
     - 6
     - queue of the event that made the flow non-idle
   * - head
     - 13
     - first pending event, valid when pending is not zero
   * - tail
     - 13
     - last pending event, valid when pending is not zero
   * - pending
     - 14
     - events in the flow's list, 0 to 8,192

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Operation
     - Source
     - Effect
   * - enqueue
     - enqueue unit
     - If pending is zero, head and tail become the slot. Otherwise the
       link memory gets next[tail] = slot and tail becomes the slot. Pending
       increments. An idle flow takes the event's queue, becomes ready and is
       appended to that queue's ready list. An event that names a queue other
       than the flow's is counted.
   * - dispatch
     - assembler
     - Takes k = min(pending, 8). The flow becomes bound to the core. The
       response gives head, k and whether k is less than pending. If k
       equals pending, pending becomes zero and the list is empty, so a
       later enqueue starts a new list. Otherwise pending drops by k and the
       head is left stale until the write-back.
   * - write-back
     - assembler
     - Sets head to the next pointer of the k-th event, read by the
       assembler's walk. Issued only when k was less than pending.
   * - complete
     - in-flight lists
     - The flow becomes ready and is appended to its queue's ready list if
       pending is not zero, and idle otherwise.
   * - return
     - in-flight lists
     - Puts a burst's chain (first, last, k) back at the head: if pending
       is not zero the link memory gets next[last] = head, and otherwise
       tail becomes last. Head becomes first, pending grows by k, and the flow becomes ready and is appended
       to its queue's ready list.

The walk over the link memory follows only pointers that were written before
the dispatch, because all k events of a burst, and the event after them when
k is less than pending, were enqueued before the dispatch operation.

The completion splices the burst's chain onto the tail of the free list with
one link-memory write, next[free tail] = first, and the free tail becomes
last.

Flow-engine pipeline
~~~~~~~~~~~~~~~~~~~~

Flows are split into two banks by bit 0 of the flow number, and each bank
accepts one operation per cycle. An operation passes four stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - arbitration, table read address registered at the end of the cycle
   * - S1
     - table read data registered
   * - S2
     - new entry computed, with bypass, and written to the table at the end
       of the cycle
   * - S3
     - responses, link-memory write and ready-list appends issued

A read at the end of S0 misses the writes of the two operations ahead of it
in the same bank: the one in S1 writes a cycle later and the one in S2
writes at the same clock edge, and the table returns the old data when a
read and a write meet on one address. S2 therefore takes the entry from the
result of the operation one ahead (now in S3) if it names the same flow,
else from the result of the operation two ahead if it names the same flow,
else from the table. There are no other stalls or bypasses in the table
path.

Arbitration serves the enqueue port and the assembler ports ahead of the
completion port, and grants the completion port at least one cycle in four
of those in which it could be granted. The dispatch response port is
shared, so at most one dispatch is accepted per cycle across both banks,
and a dispatch can wait a cycle for its bank's turn. A ready output depends
on the valid inputs in the same cycle, so a source raises valid without
waiting for ready. After reset the tables are cleared for 4,097 cycles with
every ready low. Each table word holds the 52-bit entry and a 53rd bit that
is set while pending is not zero, which takes the zero test of pending off
the critical path at no cost in block RAM. A 54th bit, the last that the
table's block RAMs hold, is the counted mark of the rate shaper's slot
limit.
Enqueue and return operations write the link memory, and at most one of them
enters the pipelines in a cycle, so the flow engine issues at most one
link-memory write per cycle. That write has priority over every other writer
of the link memory, so a pointer written by an enqueue is in memory before
any walk can read it. Operations that can append to a ready list are held
in S0 while the append buffer has fewer than eight free entries. Up to
eight appends can follow the last cycle in which append_space was high
(two banks in S1 to S3 and two just accepted), so append_space must count
every append taken up to the previous clock edge.

Choice
~~~~~~

Each of the 64 queues has a 2-bit priority (3 highest). Each core has a
64-bit queue mask. An assembler serves its four cores round robin, skipping
a core that is not live, has no in-flight record free within its limit, or
already has a burst in preparation. For the chosen core it takes the highest
priority level that has an eligible queue in the core's mask, and within the
level the next eligible queue after the last one it served at that level, in
a fixed order of the 64 queues that differs between the four assemblers
(natural, bit-reversed, halves swapped and descending for links 0 to 3,
where halves swapped puts queue 8 x (p mod 8) + p div 8 at position p), so
that they do not walk the queues in step. It pops the flow at the head of
that queue's ready list. A pop can find the queue empty, because another
assembler emptied it first, or be refused by the rate shaper. The assembler
then pops its next choice at once
without moving its round-robin position, and does not pop that queue again
for five cycles, which covers the oldest choice that could still have seen
it eligible.

A pop that takes the last flow of a queue clears the queue's eligibility bit
from the third cycle after its grant. A result of the choice lane carries
the check of its third stage, made three cycles before the result appears,
and a result register is checked against the vector of the cycle before, so
another assembler can still pick the queue up to five cycles after that
grant. Its pop is granted three cycles after that grant at the earliest and
finds the queue empty. Most such races start in one cycle, because every
assembler sees the bit of a queue that a new flow made eligible rise at
once. No rule limits how many races in a row an assembler can lose.

Bursts and reads
~~~~~~~~~~~~~~~~

The in-flight record is written from the dispatch response, in the same
pipeline slot as the bind. The assembler sends the burst header as soon as
the response returns, then reads the k events through the shared store
reader, which also returns each slot's next pointer. An assembler has at
most one burst in preparation per core and alternates its reads among those
bursts one event at a time, so an event for an idle core waits behind at
most three reads of its own assembler and one read of each other assembler.
The record's last slot is filled when the walk reaches the k-th event, and
the write-back is issued then. The last event frame of a burst is passed to
the link only after its write-back has been accepted, so no completion can
reach the flow engine ahead of the write-back. An assembler offers a
dispatch to the flow engine ahead of its write-backs, so a new burst waits
for at most the one write-back already offered, and a write-back waits for
at most one dispatch.

Each core has up to two frames between the assembler and its link's
serializer. The assembler counts the frames that the frame FIFO took for each
core and compares the count with the transmitter's frames-taken count. Both
counts are cleared by power-on only, because after a core reset the link
still takes or flushes the frames it holds. The transmitter holds each core's frames in a slot of their own
and picks among cores round robin at frame boundaries, taking a core whose
next frame is a burst header ahead of the event frames of the others. It
takes one frame a cycle from the frame FIFO, and it chooses the next frame
only in the last two cycles of the frame in progress. A burst header of a
core with no earlier frame waiting therefore waits for the frame in
progress, the headers of the other cores and at most one event frame picked
in those two cycles before it arrived, and an event frame waits for at most
one frame and one header of each other core. Control frames go ahead of the next core's frame.

Completions
~~~~~~~~~~~

A completion names the core and the burst tag. It is dropped and counted if
the record it names is not in use, if the epoch is not the link's current
epoch, or if the generation differs. Otherwise the chain is spliced onto the
free list, a complete operation goes to the flow engine, and the record is
freed. A misframed completion has to pass the same checks, which is what
makes it rare (see Misframed frames).

Decisions taken in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing the Murphi models needed these rules, which the design follows.

* One ahead and two ahead in the flow-engine bypass are pipeline positions,
  so an empty stage counts as an operation.
* A dispatch that takes every pending event leaves head and tail as they
  were. The free list keeps a count, and a splice onto an empty list sets
  its head.
* A flow that an assembler has popped when its link goes down is still
  dispatched and then returned with the link's other records.
* An acknowledge or retry request that names a frame never sent is a
  protocol error. A reject takes the place of the retry request for its
  discard.
* The host takes a credit when an event enters its window and keeps it
  across resends. A set-aside event gives its credit back. At link init the
  host's credits are the free count less its unaccepted events.
* Outbound numbering continues across sessions, and at link init the host
  abandons every burst it has not completed.
* Outside a session the device answers only link init requests, and a host
  waiting for link init discards every frame but link init.
* The core acts on a session's down toggle only after its up toggle, and
  the link sees grant low before it rises again.

Spill
-----

The spill unit runs in clk_core between the ingress register slices and the
enqueue unit. Its direct outputs feed the enqueue unit's ingress inputs and
its refill output the enqueue unit's refill port. The SRAM controller takes
its commands into clk_sram and drives the SRAM PHY.

The SRAM holds two FIFOs of events in arrival order, each event in four
36-bit words (144 data bits, no ECC in the SRAM): the spill FIFO of 114,688
events and a parking FIFO of 16,384 events for events of orphaned queues.
Together they fill the 512K x 36 part.

.. list-table::
   :header-rows: 1

   * - Mode
     - Entered when
     - New events go to
     - SRAM serves
   * - direct
     - the spill FIFO is empty, or the store regains room while spilling
       with the spill FIFO empty
     - the store, or the parking FIFO if their flow has a parked event
     - parking writes only
   * - spilling
     - free store slots fall below the spill threshold
     - the spill FIFO
     - writes only
   * - draining
     - the store has room above the refill threshold and the spill FIFO is
       not empty
     - nowhere, they wait in the ingress buffers and credits stop
     - refill reads and parking writes

Draining never returns to spilling. Because every new event follows the
spilled ones, order within every flow holds. The spill FIFO is empty only
when the SRAM, the refill FIFO and the enqueue pipeline hold no event of it.
The spill unit counts a refilled event as gone when the enqueue unit takes
it from the refill port, because the enqueue unit keeps the order of what it
takes. A spill write in the cycle in which the store regains room sends the
unit to draining, not to direct mode.

An event at the head of the spill FIFO whose queue is orphaned, or whose
flow already has an event in the parking FIFO, moves to the parking FIFO
instead of the store, and sets its flow's parked bit (8,192 bits). In direct
mode an event from an ingress buffer whose flow's parked bit is set goes to
the parking FIFO too, so no event overtakes its flow's parked events,
whatever queue it names. The parking FIFO does not count toward the spill
being empty, so direct mode returns while orphaned events wait. While the
parking FIFO is full, draining stops. Each refill read reserves a parking
place until its event has gone to the store or to the parking FIFO, and no
refill read is issued while the parked events and the reserved places fill
the parking FIFO, so an event at the spill head can always be parked.

In direct mode with parked events, each ingress head is looked up in the
parked bits before it is offered to the enqueue unit, so each link passes
at most one event in five cycles (18 M events/s). With the parking FIFO
empty the heads pass straight through.

When a queue stops being orphaned, and the store has room (free slots above
the refill threshold), a pass runs over the parking FIFO from head to tail
while new events, spill writes and refill reads are held and queue-mask
writes wait. A queue-mask write during a pass is answered at once and takes
effect when the pass ends, as the register map describes. The pass clears
every parked bit when it starts, which takes 512 cycles. Each event enters
the store if its queue is served and its flow's parked bit is still clear,
and otherwise goes back to the parking tail and sets its flow's parked bit.
An event that finds 16 or fewer free store slots goes back to the tail the
same way, because the free count lags the pass's own events by a few
cycles, and another pass is started when the store has room. A pass ends
when the enqueue unit has taken its last event. Nothing newer enters the
store during a pass, so the flows keep their order.

The spill pointers live in clk_core. The SRAM domain executes read and write
commands only, so a reset of the SRAM domain alone aborts the commands in
flight and the spill unit reissues them.

SRAM commands
~~~~~~~~~~~~~

A command moves one event. Event e occupies SRAM words 4e to 4e+3, so
events 0 to 114,687 form the spill FIFO and events 114,688 to 131,071 the
parking FIFO. The spill unit keeps at most 16 commands outstanding. Each
holds an entry of the unit's command ring from its issue until its result
has been taken, and results, read data and write acknowledgements alike,
return in command order. A write's data goes into the controller's write
buffer, at the index of its ring entry, one cycle before the command enters
the command FIFO, and stays there until the acknowledgement has been taken.
After an SRAM domain reset the spill unit resends every command whose result
it has not taken, from the oldest, and a resent write finds its data in the
buffer.

The controller executes an event as four single-word cycles with explicit
addresses, so the part's burst order strap does not matter. It starts the
next command while the last word of the previous one goes out when both move
data the same way. Between a read and a write, in either order, it leaves
exactly one deselect cycle, so the end of the data lines that stops driving
has turned its outputs off well before the other end turns its outputs on.
At power-on it measures the read latency of the PHY and the SRAM, as the
Pin, clock and reset plan describes in section Read latency calibration,
and executes no command until it has done so.

The SRAM's OE is held low, so only its clock turns its outputs on and off.
The deselect cycle after a read lets the SRAM's outputs turn off and that
release reach the device balls before the device drives the write data, and
the one after a write lets the device's drivers turn off at the SRAM balls
before the SRAM drives the read data. The I/O timing document, section SRAM,
budgets both turns from the SRAM figures of the Pin, clock and reset plan,
section Timing of the SRAM interface, and gives their margins.

A turn costs one clk_sram cycle (7.5 ns) against the 30 ns of an event. A
spilling unit only writes and a draining one reads, with parking writes in
between only for events of orphaned queues, so turns are rare. A stream of
events one way runs at 33.2 M events/s, and random traffic with half reads
and half writes at full rate lost 5 % to the turns (run
2026-12-21-sram-turnaround).

Rate shaper
-----------

The rate shaper limits how fast the assemblers take events from a queue. It
sits in the queue lists and acts on pops only: events of a shaped queue are
accepted, stored and linked into their flows as before, and a flow of the
queue is popped only while the queue's bucket holds a token. Holding events
back at the links instead would stall every other queue of the link,
because one ingress buffer serves them all. The backlog of shaped queues is
bounded by a slot limit, which turns such a queue away at the links through
the reject path of orphaned queues.

Profiles and buckets
~~~~~~~~~~~~~~~~~~~~

Every queue has a 3-bit profile index. Index 0 leaves the queue unshaped,
and indices 1 to 7 name one of seven shaping profiles. A profile holds a
rate and a depth, and every queue has a bucket of its own, a count of whole
events.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Item
     - Bits
     - Meaning
   * - rate R_p
     - 4 + 16
     - events per round in fixed point, R_p = I_p + F_p / 65,536, with the
       integer part I_p from 0 to 15 and the fraction F_p from 0 to 65,535
   * - depth D_p
     - 5
     - events, 0 to 31
   * - profile index x
     - 3
     - per queue, as written in QUEUE_PROFILE
   * - applied index a
     - 3
     - per queue, the index that the shaper took over at its last visit
   * - count
     - 6
     - per queue, signed, -8 to 31
   * - held bit H_q
     - 1
     - per queue, 1 while the links reject the queue's new events
   * - pending mark P_q
     - 1
     - per queue, 1 from a served pop of the shaped queue until its debit
   * - accumulator A_p
     - 16
     - per profile, the fraction of the rate carried from round to round

Profile 0 reads as a rate and a depth of zero. The profile registers and
the queue indices are in the register map.

Rounds and yields
~~~~~~~~~~~~~~~~~

The shaper works in rounds of 128 clk_core cycles, 1,422.2 ns at 90 MHz. A
round counter R runs from 0 to 127 and is 0 in the first cycle after a core
reset. In a cycle with R even the shaper visits queue R/2, so the sweep
passes every queue once a round, in queue order. Cycles with R odd are
debit cycles.

Profile p's accumulator advances once a round, in the cycle with R = p,
with F_p as written up to the end of the cycle before: A_p takes
(A_p + F_p) mod 65,536, and the carry c_p(n) of the advance in round n is 1
when the sum reached 65,536. The carries are kept in two banks. The
advances of round n write one bank and every visit of round n + 1 reads it,
so all visits of a round use the same carry, and no visit uses a carry made
in its own round. The yield of profile p at the visits of round n + 1 is

    Y_p(n + 1) = I_p + c_p(n)

whole events. The carries of m successive advances number exactly the
multiples of 65,536 that the running sum of m fractions passes, so the
yields of any m successive rounds sum to m x I_p plus between
floor(m x F_p / 65,536) and ceiling(m x F_p / 65,536). The mean over many
rounds is R_p events per round, with no error beyond the fixed point of
the rate field. The accumulators and the carry banks are not cleared by
any reset, because their value only sets the round in which a profile's
fraction carries. They hold zero after the FPGA is configured.

Visits
~~~~~~

The visit of queue q in round n reads its profile index x and its state,
and writes the state back in the same cycle:

1. If x differs from the applied index a, the queue changes profile: a
   takes x and the count is loaded with D_x, which is 0 when x is 0.
2. Otherwise the count gains the yield of its profile and is clamped to the
   cap: count takes min(count + Y_x(n), C_x(n)), with

       C_x(n) = max(D_x, Y_x(n) + 1).

The cap is never below one round's yield plus one, so a bucket shallower
than a round's refill loses no rate, and a depth of 0 still lets a queue
run at its rate with bursts up to Y + 1 events. For an unshaped queue the
profile reads zero, so the count goes to min(count, 1), which has no effect
because the count is loaded again when the queue joins a profile. A count
above the cap, left by a lower depth, falls to the cap at the visit. The
visit also computes the held bit, as described under Slot limit.

The visit in cycle V takes x as written up to the end of cycle V - 3, and
I_x and D_x as written up to the end of cycle V - 2, because they are read
ahead in the cycles before the visit. Its carry is the one that the
profile's advance made in the round before.

Pops
~~~~

The shaper allows a pop of queue q when its applied index is 0, or when its
count is positive and no debit of q is pending. The queue lists serve a pop
only if the queue is not empty, judged as in release 1.0, and the shaper
allows it. The shaper judges on its state at the start of the cycle after
the pop was granted (the cycle in which the queue lists read the queue's
flags), so a visit or debit that lands at the end of that cycle or later
does not count for that pop. A refused pop returns pop_empty, like a pop of
an empty queue, and changes nothing. The assembler then chooses again and
leaves the queue alone for five cycles (see Choice).

A served pop of a queue whose applied index was not 0 when the pop was
judged makes a debit of that queue pending. Pops of one queue are at least
three cycles apart, so the next pop of the queue is judged after the
pending mark is in place. A pop served with an applied index of 0 is never
debited, even if the queue joins a profile before its dispatch response.

Debits
~~~~~~

The dispatch response of a pending pop carries k = min(pending, 8), the
events that the flow engine took. In the cycle of the response the debit
(queue, k) enters the debit FIFO of four entries. In every debit cycle the
oldest entry present at the start of the cycle is applied: the count takes
count - k and the debit stops being pending, for the pop rule, at the end
of that cycle. A pop needs a count of at least 1 and no pending debit, and
k is at most 8, so the count never falls below -7. A queue that changes
profile between a pop and its debit is loaded with D_x at the visit and
then debited, so its count can reach -8 once.

At most one dispatch response leaves the flow engine per cycle, and an
assembler has at most one response in ten cycles (pick, pop, three cycles
to the pop result, dispatch, acceptance and three cycles to the response).
Suppose four debits were waiting at the start of some cycle, and let the
W cycles before it run from the last cycle that started with the FIFO
empty. Every debit cycle among them applied one entry, so the arrivals
exceed floor(W / 2) by four. They are at most W, which needs W of at least
7, and at most 4 x (floor((W - 1) / 10) + 1), which is 4 up to W = 10, 8 up
to W = 20 and below W / 2 + 4 beyond. No W meets both, so at most three
debits wait, the FIFO of four entries never fills, and a debit is applied
in the third debit cycle after its response at the latest, six cycles
later.

Each visit and each debit reads the queue's state and writes it back in one
cycle, and visits and debits take alternate cycles. A debit and a visit of
one queue in neighbouring cycles therefore each see the other's result and
no update is lost, in whichever order they meet.

Eligibility
~~~~~~~~~~~

The queue lists keep one registered eligibility bit a queue, the
queue_eligible vector that the assemblers choose from. In every cycle bit q
is loaded with

    queue_eligible[q] <= N_q and M_q and not (P_q or S_q)

in which N_q is the queue's non-empty flag for the next cycle, as release
1.0 computed it, and S_q is 1 in the cycle in which a pop of q is served
that makes a debit pending, which is the cycle of its pop result, two
cycles after its judgement. M_q is 1 when the applied index is 0 or the
count is positive. Every visit and debit of q computes M_q from its result,
and M_q takes that value at the end of the following cycle. The pending
mark P_q rises at the end of the cycle in which such a pop is served and
falls at the end of the cycle after the one in which its debit is applied.
So a served pop in cycle t clears queue_eligible[q] from cycle t + 1, as a
pop that empties the queue does, and a visit or debit in cycle t shows in
queue_eligible[q] from cycle t + 3. The assemblers' choice path sees a
register, as before, and gains no logic level.

A shaped queue is therefore not eligible from its served pop until its
debit has landed. Its count falls only at a debit, which P_q already covers,
and at a visit that moves it to another profile with a lower depth, so it
is eligible without a token only in the three cycles after such a visit.

A pop can still be refused. An assembler whose choice saw the bit before it
fell can pop the queue after another assembler's pop of it was served, and
a choice can land in the three cycles after a profile change. The pop rule
refuses such pops, so the count floor and the conformance bound below do
not depend on the bit. A choice result is dropped in the cycle after its
queue's bit falls, and a refused assembler leaves the queue alone for five
cycles, while the bit stays down until the debit has landed, which is
later. An assembler is therefore refused at most once
for each pop of the queue that another assembler is served, and at most once
for each profile change of it.

For an unshaped queue M_q stays 1 and P_q stays 0, so queue_eligible equals
the vector of release 1.0 in every cycle. With every profile index at 0 the
device schedules exactly as release 1.0: no pop is refused or debited, no
flow is counted and no queue is held.

Conformance bound
~~~~~~~~~~~~~~~~~

Take a queue and an interval such that no write to the queue's
QUEUE_PROFILE field or to its profile's SHAPER_PROFILE register took effect
during the interval or in the 256 cycles (two rounds) before it began. A
change of F_p takes effect at the profile's next advance, and the carry of
that advance is used by the visits of the round after, so visits up to 253
cycles after the write can still add a carry made with the old fraction.
The other fields take effect sooner. Count the events of every pop of the
queue that is judged and served in the interval, k for each. Over any such
interval of T seconds that contains m visits of the queue (m is at most
floor(T / 1,422.2 ns) + 1),

    events <= C_max + 7 + m x I_p + ceiling(m x F_p / 65,536)

with C_max = max(D_p, I_p + 2) when F_p is not 0 and max(D_p, I_p + 1)
when it is. In the rate and time of the plan this is

    events < C_max + 8 + R_p x T / 1,422.2 ns + R_p

that is the cap, the rate over the interval, one burst of 8 and one round's
refill.

The derivation follows the count. Let s be the last served pop of the
interval and k_s its events. A pop is served only with no pending debit, so
every pop of the interval before s has been debited by the time s is
judged, and the count at that time is at least 1. Between the start of the
interval and s the count started at most at C_max (a visit never leaves it
above the cap and a debit only lowers it), gained the yields of at most m
visits, lost the debits of the earlier pops of the interval and possibly
one debit of a pop before the interval, and lost whatever clamping removed.
The yields of those visits use carries of m successive advances made with
the present F_p, because of the two rounds before the interval.
So 1 <= C_max + (m x I_p + ceiling(m x F_p / 65,536)) - (events - k_s),
and k_s is at most 8. The bound holds whatever the accumulator's phase.

Slot limit
~~~~~~~~~~

One counter, HELD, counts the events held by shaped queues in the store,
and one register, SLOT_LIMIT, bounds it. The flow table marks a flow as
counted when an enqueue makes it non-idle while the queue it takes has an
applied index other than 0, judged in the cycle in which the flow engine
accepts that enqueue. The mark stays until the flow is idle again. While a
flow is marked:

* every event enqueued into it adds one to HELD when the flow engine
  accepts the enqueue, the first event included;
* the completion of a burst of it subtracts the burst's k when the flow
  engine accepts the complete operation;
* a drop return changes nothing, so the returned events stay counted until
  their second dispatch completes.

A flow belongs to the queue of the event that made it non-idle (see
Scheduling), so an event is counted against its flow's queue, whichever
queue it names, and the count falls only when its burst completes. A profile
change of the queue does not touch events already counted, and their flow
keeps its mark until it is idle. Events in the spill are counted when they
are enqueued from the spill, because the flow's queue is known only in the
flow engine. The plan counted them in the spill as well. The hold condition
below covers them instead.

The shaper holds queues while its hold condition is true: HELD is above
SLOT_LIMIT, or the spill is not empty. The spill counts as not empty while
the spill unit is not in direct mode (spill_mode not 0), which covers every
event in the spill FIFO, because the unit returns to direct mode only when
the SRAM, the refill FIFO and the enqueue pipeline hold no spilled event.
Events in the parking FIFO do not count. They belong to orphaned queues and
to the flows behind them, and counting them would hold every shaped queue
for as long as a queue stays orphaned. Both inputs pass
through two registers, so the condition in cycle t is true when HELD was
above SLOT_LIMIT in cycle t - 2 or spill_mode was not 0 in cycle t - 2.

Every visit of q computes the held bit from the count that the visit starts
from, before its refill:

    H_q = hold and a not 0 and c0 <= 0

with a the applied index after the visit, and c0 the count read or, at a
visit that changes the profile, D_x. A debit of q can set the held bit and
never clears it:

    H_q = H_q or (hold and a not 0 and count after the debit <= 0)

H_q takes the value at the end of the cycle after the visit or debit. A
queue therefore leaves the held set only at a visit, and a queue that starts
a visit without a token stays held for the whole round after it, even though
the refill lets it pop again. A backlogged shaped queue spends its tokens
within the round, starts its next visit without one and stays held round
after round for as long as the hold condition lasts. It is released at the
first visit at which the hold condition is false or it starts with a token.
Its held bit falls at most 131 cycles after the first cycle in which HELD is
at most SLOT_LIMIT and spill_mode is 0. While the hold condition is true every shaped queue
whose count is not positive at a visit or after a debit is held, whatever
its own backlog (see Limits of the shaper).

The vector that the link receivers check is the orphan vector ORed with H.
The spill unit, the ORPHAN registers and the orphan interrupt see the orphan
vector alone, so a held queue never parks events or starts a parking pass.

A link rejects every new event of a held queue, as for an orphaned queue
(see Reject), and the host keeps it, so nothing is lost and order within
each flow holds. Events that the link accepted before its copy of the vector
changed are enqueued and counted. HELD can therefore exceed SLOT_LIMIT by
the events of held queues in the four ingress buffers of 256 events, in the
register slices of two events a link and in the enqueue pipeline, and by
those that arrive before the links see the held bits: a queue is held at
its next visit or debit, up to one round, and the crossing of the vector
adds less than 0.2 us, so four links that deliver at most 12.5 M event
frames/s each (1.8 Gb/s over 144 bits) add at most 80 in 1.6 us. Set
SLOT_LIMIT so that

    SLOT_LIMIT + 1,024 + 128 + B <= 8,192 - SPILL_THRESHOLD

with B the backlog that unshaped queues may build in the store, 1,024 for
the ingress buffers and 128 for the register slices, the enqueue pipeline
and those 80. The shaped queues are then held before their backlog can make
the store spill. With the reset values (SPILL_THRESHOLD 256, SLOT_LIMIT
4,096) B may reach 2,688.

Cost of a held queue on its link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rejected event costs its link one reject frame outbound and, inbound,
the rejected frame and every frame that the host sent behind it before it
took the reject, all of which are discarded and sent again. That is at most
the frames of one inbound round trip, 756 ns (see Retry window and credit
loop), 10 event frames or 800 ns of the inbound link.

The host rule for rejects (interface document, section Host links) makes
that a cost per queue and not per flow. After a reject of an event of queue
q, the host sets aside every unaccepted event of q, new ones included,
together with every later event of the flows concerned, and probes the
queue by resending only the oldest set-aside event of q that has no older
set-aside event of its flow, which can name another queue, at most once per
resend interval t of 10 us or more. When a probe is accepted it resends the
rest in their order. The host cannot tell a held queue from an orphaned
one, and the rule serves both. The reject rules of the device do not change,
because the host only holds back more than they require, so the link model
is unchanged.

A held queue then costs its link at most 800 ns / t of inbound time, 8 % at
t = 10 us, however many of its flows wait, and h held queues on one link
cost h x 800 ns / t, h x 8 % at 10 us. At the design point a link carries
1.53 Gb/s of events and completions (the requirements give about 1.52) and
up to 1.62 Gb/s with the acknowledges, which leaves 0.18 Gb/s, 10 % of the
1.8 Gb/s. One held queue a link at t = 10 us therefore leaves the other
queues their rate, and a host with h held queues on its link keeps them
at their rate with t of at least h x 8 us. A host that probes sooner cuts
its own link's rate, and no other link's.

Changes and register writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Enabling and disabling: a queue joins a profile at its first visit after
  its index is written, and its count is loaded with the profile's depth
  then. A queue whose index is 0 is neither refilled nor debited, except
  for the debits of pops served while it was shaped, which still land. Its
  counted flows keep adding to HELD until they are idle.
* Rate: the integer part takes effect at the next visit of each queue of
  the profile, and the fraction at the profile's next advance, whose carry
  the visits of the round after use. A rate of 0 pauses the profile: its
  queues keep their counts, and pop until the count is spent, and stop
  until the rate is raised. The slot limit makes a paused queue safe for
  the others.
* Depth: takes effect at each queue's next visit, which clamps a count
  above the new cap.
* Profile index: takes effect at the queue's next visit, as described
  above. Moving a queue between two shaping profiles loads the count with
  the new depth.
* Slot limit: enters the hold condition in the third cycle after the write
  takes effect, and the held bits follow at each queue's next visit or
  debit.

Resets of the shaper
~~~~~~~~~~~~~~~~~~~~

The profile registers, the queue indices and SLOT_LIMIT are configuration,
cleared by the core power-on reset only, like the rest of the core
registers. A core reset clears the round counter, the debit FIFO, HELD, the
hold condition and every pending mark P_q. The first round after a core
reset is a clearing round, in which every visit writes a count of 0, an
applied index of 0 and a held bit of 0, ends any pending debit, and sets
M_q to 1 and H_q to 0 instead of the rules above, so the marks and held
bits of before the reset can stand until the clearing visit of their queue.
No link is in a session then, because a core reset ends every session.
Shaped queues join their profiles at their visits in the second round, and
the flow table is cleared for 4,097 cycles after the reset, so no pop is
judged before every queue has been visited twice. A management reset
leaves the shaper alone. After the core power-on reset the register file
writes zeros into the shaper's copies of the profile registers and queue
indices, one word a cycle for eight cycles, and takes no register request
before it has done so.

Returned events
~~~~~~~~~~~~~~~

Events that a drop recovery returns to their flows are not refunded: the
debit of their first dispatch stands, and their second dispatch is popped,
judged and debited again like any other.

Sizes of the shaper
~~~~~~~~~~~~~~~~~~~

The round of 128 cycles comes from one visit every second cycle, so the
debits take the other half of the cycles. One unit of F is 90 MHz / (128 x
65,536) = 10.729 events/s, and I_p = 1 is 703,125 events/s. The rate field
reaches 11.25 M events/s, above the 10 M events/s a queue at the top of the
range. You set a rate of r events/s as round(r x 128 x 65,536 / 90 MHz),
that is round(r x 0.09320676), in the 20-bit field [I_p, F_p], and the
setting is off by at most half a unit.

.. list-table::
   :header-rows: 1

   * - Rate asked, events/s
     - Field
     - Rate set, events/s
     - Error
   * - 1,000
     - 93
     - 997.78
     - -0.22 %
   * - 10,000
     - 932
     - 9,999.28
     - -0.007 %
   * - 1 M
     - 93,207
     - 1,000,002.6
     - +0.00026 %
   * - 10 M
     - 932,068
     - 10,000,004.8
     - +0.00005 %

The worst case in the range is at 1,000 events/s, half a unit of 10.729,
0.54 %. The mean over many rounds is exact, and the yields of m rounds stay
within one event of m x R_p, so a window of W seconds measures the set rate
to within (C_max + 9) / (rate x W), the conformance bound's constant over
the events of the window, once the queue is backlogged. At 1,000 events/s
with C_max of 2 that needs W of at least 1.1 s for 1 %, and at 10 M events/s
with C_max of 16, 0.25 ms.

The count needs -8 to 31: D_p is at most 31 and the cap is at most
max(31, 15 + 2) = 31. The shortest time between two served pops of one
shaped queue is nine cycles, from the first pop's judgement through its
dispatch response, the debit cycle and the next pop's judgement, and ten
when the debit waits for a debit cycle. With bursts of one event a shaped
queue therefore delivers at most 10 M events/s, and about 9 M events/s
when the debits fall evenly. The top of the range, 10 M events/s within
1 %, needs a mean burst of at least two events.

Limits of the shaper
~~~~~~~~~~~~~~~~~~~~

* Bursts of one event: a shaped queue served in bursts of one reaches about
  9 M events/s, 10 % short of the 10 M events/s at the top of the range, so
  that target is not met for bursts of one.
* One count for all shaped queues: while the hold condition is true, every
  shaped queue that is out of tokens at a visit or debit is held and its
  new events are rejected, even a queue whose own traffic conforms. A
  shaped queue's depth must therefore cover its bursts. A hold-enable bit
  per profile would exempt such queues, and it is not built because the
  shaper already exceeds its size bar.
* Marks outlive a profile change: a flow counted while its queue was shaped
  keeps adding its events to HELD until it is idle, even after its queue
  moved to index 0 and can no longer be held.

Drop recovery
-------------

When a session ends the core domain runs the recovery of that link in this
order.

1. The link's four cores are marked not live and its assembler stops
   choosing.
2. The assembler finishes the walks of the bursts it has in preparation and
   issues their write-backs, and discards their frames. The transmitter
   discards every frame it holds or receives while the link is not in a
   session. The core domain waits until its side of the core-to-link FIFO
   is empty and every frame slot has been taken.
3. The completions of the link that wait in its completion FIFO are
   processed as usual, because the link accepted and acknowledged them and
   the link unit writes every accepted completion before it signals the end
   of the session. Completions that arrive later are dropped as stale. For a
   completion sent just before a drop, which of the two happens is free,
   and in the second case its burst is returned and handed out again.
4. Each in-use record of the four cores is returned to the head of its flow
   by a return operation, and the returned events are counted. A flow has at
   most one burst in flight, so the order among records does not matter.
5. The link epoch increments and the link is granted a new session.

The other links are not stalled by any of this.

Session handshake
~~~~~~~~~~~~~~~~~

The link and core domains agree on sessions through two toggles and one
level. The link receiver flips up_toggle when a session starts and
down_toggle when it ends. The core drives grant, with the epoch beside it.
The link starts a session only while grant is high and only if it has seen
grant low since its last session started. The core raises grant when a
recovery has finished and drops it when it sees up_toggle flip. The toggles
cannot be missed by the synchronizers, so no session start or end is lost
however short the session.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset of one domain
     - Effect
   * - rx n
     - Link n loses alignment and hunts again. If it stays down for 100 us
       the session ends and the drop recovery runs.
   * - link fabric
     - Every session ends and the link layers restart, then each link goes
       through link init. The ingress buffers with both their pointers, the
       expected inbound sequence numbers, the next outbound sequence numbers
       and the freed-slot counts keep their state. Bursts in flight are
       returned by the drop recovery.
   * - core
     - Every event on chip is discarded and counted, the flow table is
       cleared, every session ends and each link goes through link init.
       Epochs and the discarded-event count keep their values, and every
       link's epoch then increments once, whether or not the link had a
       session, because the drop recovery runs for every link. Events in the
       ingress buffers and register slices and completions in the completion
       FIFOs are kept. The completions find no record in use after the
       reset, so they are dropped as stale and counted. The spill
       unit clears its pointers and starts again empty in direct mode, so
       the events in the spill and parking FIFOs are discarded with the
       others and counted. Their words stay in the SRAM but are never read.
       The SRAM commands in flight are aborted and not reissued, and one
       already under way at the SRAM can still complete on a discarded
       event. The measured read latency is kept.
   * - SRAM
     - SRAM commands in flight are aborted and reissued, so no event is
       lost. The SRAM controller holds both sides of its crossing in reset
       until each side has seen the other in reset for eight cycles, then
       the spill unit resends every command whose result it has not taken.
       The measured read latency is kept.
   * - management
     - A QSPI transfer in progress is aborted. Configuration and counters
       keep their values.

The state that outlives its domain's reset is cleared by power-on only. The
link fabric, core and SRAM domains hold such state, so their domain-only
resets are synchronous: assertion and release both pass through a
synchronizer in the domain and drive synchronous reset inputs. An
asynchronous assertion from an unrelated clock could reach two retained
registers on different sides of a clock edge. Power-on and the receive
domains keep asynchronous assertion with synchronized release. A port whose
logic is in reset accepts no transfer, and a crossing into a domain in reset
shows empty or not ready on the other side until both sides are out of
reset.

The link counters and their crossing are cleared by the power-on resets
only, so they keep counting through every domain reset, as the register map
describes.

Sizes and margins
-----------------

The figures below are derived from the formats and rules above. Cycle
counts marked as assumed are the design's targets and are replaced by
measured figures as the units are timed in simulation.

Link loads
~~~~~~~~~~

The design point is 10 M events/s per link with an average burst of four,
so 2.5 M bursts and 2.5 M completions per second per link.

.. list-table::
   :header-rows: 1

   * - Direction
     - Traffic
     - Gb/s
   * - inbound
     - events, 10 M/s x 144 bits
     - 1.440
   * - inbound
     - completions, 2.5 M/s x 36 bits
     - 0.090
   * - inbound
     - acknowledges, at most 2.5 M/s x 36 bits
     - 0.090
   * - inbound
     - total of 1.8 Gb/s (3 pairs x 600 Mb/s)
     - 1.620 (90 %)
   * - outbound
     - burst headers, 2.5 M/s x 32 bits
     - 0.080
   * - outbound
     - events, 10 M/s x 144 bits
     - 1.440
   * - outbound
     - acknowledges, at most 5 M/s x 32 bits
     - 0.160
   * - outbound
     - total of 2.4 Gb/s (4 pairs x 600 Mb/s)
     - 1.680 (70 %)

The requirements give about 1.52 Gb/s inbound, which counts events and
completions only. The acknowledges add up to 0.09 Gb/s at their highest
rate, which leaves 10 % of the inbound link for retries.

Retry window and credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sender can have 15 sequenced frames unacknowledged, so its window stays
open only if the acknowledge of a frame is back before 15 more frames have
been sent. The round trip is counted at the pins from the moment a frame is
chosen. The host's figures are the limits of the interface.

.. list-table::
   :header-rows: 1

   * - Item
     - Outbound, ns
     - Inbound, ns
   * - choice to the first bit at the sender's pins
     - 57.8 (2 link cycles to the take and the transmit pipeline)
     - the host's own
   * - frame, first to last bit
     - 60.0 (event)
     - 80.0 (event)
   * - wire
     - 25
     - 25
   * - last bit of the frame to the first bit of its acknowledge
     - 500 (host)
     - 500 (device)
   * - acknowledge frame
     - 20.0 (3 words)
     - 13.3 (2 words)
   * - wire
     - 25
     - 25
   * - receive path to the window
     - 126.7 (7 receive cycles, 9 link cycles, 3 cycles to apply)
     - the host's own
   * - round trip
     - 814.5
     - 643.3 and the host's own paths

The inbound window of 15 event frames spans 1,200 ns, so it stays open at
the link's full rate of event frames unless the host's own paths take more
than 556 ns. Completions are three words, and a host that sends many of
them back to back can close its window, which delays its own frames before
they reach the device's pins.

The outbound window can close. Burst headers are sequenced frames too and
hold the transmitter for 3 cycles (20 ns), two words and the cycle in which
the next frame is loaded. Within 15 consecutive frames each core has at
most one header more than event frames, so with bursts of one event the 15
frames can be nine headers and six event frames, 9 x 20 + 6 x 60 = 540 ns.
The window of 15 frames would therefore close for up to 814.5 - 540 =
274.5 ns. It would stay open only if the host acknowledged within 540 -
264.5 - 50 = 225.5 ns of each frame. A host that spaces its acknowledges
0.4 us apart cannot, because a frame accepted just after an acknowledge
waits for the next one. Without the spacing it would still have to send one
at least every 145 ns, since an acknowledge can wait behind an inbound
event frame of 80 ns, and 36 bits every 145 ns with the events and
completions of the design point fill 99 % of the inbound link. A larger
sequence number does not fit either, because the burst header and the
outbound event frame have no spare bit and longer frames would take the
busy-link latency bound past 1.5 us.

The transmitter therefore keeps four places of the window for burst
headers. It sends a new event frame only while fewer than 11 frames are
unacknowledged, and a new burst header while fewer than 15 are. A core
whose header is sent with 11 or more frames outstanding has an event frame
of the same burst next, which must wait, so it takes no second place until
an acknowledge has brought the count below 11. The frames beyond 11 are
thus headers of different cores, at most three of them belong to the other
cores of the link, and a burst header of an idle core always finds a
place. A new burst header never waits for the window, whatever the host's
acknowledge time and the wire delay.

Event frames pay for the reserve. At most 11 frames can be outstanding
when an event frame is chosen, so while event frames wait the link carries
at most 11 frames per round trip, 13.5 M frames/s at 814.5 ns. The design point needs 10 M event
frames and 2.5 M headers a second on each link, 12.5 M frames/s. Wires of
0.2 us each way, as the interface allowed before this rule, would make the
round trip 1,164.5 ns and limit the link to 9.4 M frames/s, 7.6 M events/s
in bursts of four, so the interface bounds the wire delay at 25 ns each way,
which a board with its hosts on it keeps easily. A host that acknowledges
sooner than the interface requires gets a shorter round trip and a faster
link: within 250 ns the round trip is 564.5 ns and the limit 19.5 M
frames/s.

The credit loop adds the time an
event waits in the ingress buffer, which is short whenever the enqueue port
keeps up. At 10 M events/s a round trip of 1 us needs 10 credits, and the
256 slots of the ingress buffer absorb 25 us of a host's traffic when the
core stops taking events.

Port rates in clk_core
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Demand at the design point
     - Capacity
     - Use
   * - enqueue port
     - 40 M + 11.7 M refill events/s
     - 90 M/s
     - 57 %
   * - store write, read
     - 51.7 M, 40 M/s
     - 90 M/s each
     - 57 %, 44 %
   * - flow engine
     - 40 M enqueue + 10 M dispatch + 10 M write-back (at most) + 10 M
       complete = 70 M/s
     - 180 M/s (two banks)
     - 39 %
   * - link memory write
     - 40 M enqueue + 10 M splice
     - 90 M/s
     - 56 %
   * - link memory reads
     - 40 M free pops (copy A), 40 M walks (copy B)
     - 90 M/s a copy
     - 44 %
   * - ready lists
     - 20 M appends, 10 M pops
     - 90 M/s each
     - 22 %, 11 %

Device resources
~~~~~~~~~~~~~~~~

The figures are those of the routed design of seed 1 in run
2026-12-20-full-spill (commit 9b42bfa), spill included.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Device
     - Note
   * - logic cells (LUT4 and carry halves)
     - 34,382
     - 83,640
     - the requirements estimate 54,900 LUTs for the whole design
   * - flip-flops
     - 26,967
     - 83,640
     -
   * - distributed RAM cells
     - 823
     - 10,455
     -
   * - block RAMs
     - 135
     - 208
     - store 68, flow table 24, link memory 14, ready lists 7, ingress
       buffers 16, retry buffers 4, register copy 1, parked bits 1
   * - PLLs
     - 4
     - 4
     - one link PLL per side, core, SRAM
   * - CLKDIVF
     - 4
     - 4
     - the four receive domains; clk_link comes from the link PLLs
   * - edge clock synchronizers
     - 8
     - 10
     - two per side bank, see the pin plan
   * - user I/O
     - 115
     - 365
     - bank 4 holds 24 of the SRAM's 66 pins and bank 3 the other 42

The spill unit and the SRAM controller, synthesized alone by yosys
(synth_ecp5 -nowidelut) from commit 19c2896, take these cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - Carry cells (CCU2C)
     - Flip-flops
     - Block RAMs
     - Distributed RAM cells (TRELLIS_DPR16X4)
   * - spill unit
     - 1,086
     - 136
     - 1,154
     - 1, the parked bits
     - 7, the command ring
   * - SRAM controller
     - 354
     - 18
     - 589
     - 0
     - 78, the write buffer and both FIFOs

Three figures of the requirements cannot all hold as written, and the
external ones are kept. The bottom bank has 24 user pins and the SRAM needs
66, so the SRAM takes bank 4 and bank 3. The device has four CLKDIVF cells
and there are four receive domains and the link fabric, so the link fabric
clocks come from the link PLLs. A 32-bit completion does not fill a whole
number of 12-bit words, so it travels in a 36-bit slot.

Latency budget
~~~~~~~~~~~~~~

The budget runs from the first bit of an event frame at the input pins to
the first bit of its burst header at the output pins. It is a bound, not an
estimate, for an event that meets every condition below when its first bit
arrives.

* Free flow: the flow is idle, so it has no event on chip or in the spill
  and is not bound.
* Credit and no backlog: the host has a credit, and no earlier event of the
  link waits in its ingress buffer or in the core's register slice.
* Spill empty: the spill FIFO holds no event and no event is parked, so the
  spill unit passes ingress events straight through.
* No retry: no frame error, go-back, reject or link init is in progress on
  the event's link in either direction, and the host keeps the interface's
  rules. The host's acknowledge time and the wire delay do not enter the
  bound, because the transmitter keeps places of its window for burst
  headers (see Retry window and credit loop).
* Idle core: a core that serves the event's queue is live, has an in-flight
  record free within its limit, no burst in preparation and no frame of its
  own waiting in its link's transmitter, and its assembler chooses no other
  flow before this one.
* Shaped queue: if the event's queue has a profile index other than 0, its
  count stays positive and no debit of it is pending from the arrival until
  the flow is chosen. A token present at arrival can be spent by other
  assemblers first, so a positive count at arrival is not enough.
* No race lost: no pop of another assembler clears the eligibility bit of a
  queue that the idle core's assembler has seen eligible ahead of the
  event's queue, from the arrival until the flow is chosen. Such a race
  ends in a pop that finds the queue empty, or in a pass of the choice lane
  that sees the queue in its first stage and not in its third and so has no
  result.
* No refused pop: the rate shaper refuses no pop of the idle core's
  assembler from the arrival until the flow is chosen. This holds for an
  event of any queue, and always when every profile index is 0.

Under these conditions the shaper adds no cycle to the path. The
eligibility bit is a register as before, an unshaped queue's bit is the
release 1.0 vector, and a shaped queue that meets the condition above is
eligible and allowed at the same cycles.

Other links may run at any rate. The last column also lets the other three
cores of the idle core's link receive bursts of up to eight events that
were chosen before, with their write-backs and frames. Each row takes the
worst wait that the rules of this specification allow. A core cycle is
11.1 ns, and a link or receive cycle 6.67 ns. The fixed cycle counts were
read from the RTL and agree with the least times of the event trace in run
2026-12-21-latency-bound.

.. list-table:: Latency budget, ns
   :header-rows: 1
   :widths: 64 18 18

   * - Stage and worst wait
     - Link otherwise quiet
     - Other cores of the link busy
   * - inbound event frame, 12 words
     - 80.0
     - 80.0
   * - gearing, alignment and frame check, 7 receive cycles
     - 46.7
     - 46.7
   * - receive FIFO into clk_link, sequence check and ingress write, 9
       cycles
     - 60.0
     - 60.0
   * - ingress buffer into clk_core, 5 cycles
     - 55.6
     - 55.6
   * - enqueue, 2 cycles, behind the events of three other links, with each
       of the four requests passed once by each assembler on its bank (three
       when the link is quiet) and by one urgent completion
     - 233.3
     - 277.8
   * - flow-engine stages to the append, 3 cycles
     - 33.3
     - 33.3
   * - append buffer, 15 appends ahead and 4 cycles to the eligibility
       vector
     - 211.1
     - 211.1
   * - choice lane, 5 cycles, with three other cores ahead in its round
       robin
     - 88.9
     - 88.9
   * - pop, 4 cycles, with the three other pop ports ahead, each popping
       the same queue and holding it for three cycles
     - 144.4
     - 144.4
   * - dispatch to the header in the frame FIFO, 9 cycles, with the
       dispatch passed by the enqueue port, three assemblers, an urgent
       completion and the other bank's turn, and when the link is busy a
       write-back already offered and the frames of three other cores at
       the frame select
     - 166.7
     - 266.7
   * - frame FIFO into clk_link up to the transmitter's take, 9 cycles and
       the crossing phase
     - 61.1
     - 61.1
   * - frame in progress, an acknowledge when the link is quiet, and when
       the link is busy an event frame picked in the last two cycles of the
       frame in progress before the header arrived, 8 cycles beyond the
       header's own choice and load
     - 20.0
     - 53.3
   * - an inbound acknowledge that holds a choice back, 3 cycles
     - 20.0
     - 20.0
   * - headers of the three other cores, 3 cycles each
     - 0
     - 60.0
   * - one acknowledge, 3 cycles
     - 0
     - 20.0
   * - transmit pipeline from the take to the pins
     - 44.4
     - 44.4
   * - total, against 1,500
     - 1,265.5
     - 1,523.3

The transmitter moves one frame a cycle from the frame FIFO into its slots.
The assembler writes at most one frame a core cycle, which is longer than a
link cycle, so no frame waits in the FIFO and the header reaches its slot
in the fixed cycles of its row. The transmitter chooses the next frame only
in the last two cycles of the frame in progress, in time to follow it
without an idle word. A header that reaches its slot earlier is chosen
then, ahead of the other cores' event frames, and only an event frame
picked in those two cycles can still go first. That frame starts at most
one cycle after the header could have been chosen, and the header is taken
when its nine words end, 8 cycles later than with an idle transmitter. A
frame of two words holds the transmitter for three cycles, because the next
frame is loaded only after the previous one has started.

The transmit pipeline is the same for new and resent frames. A resent word
is read from the retry buffer through the block RAM's output register, two
cycles after its address, in step with the two registers that carry a new
word, so the registered read adds no cycle to the budget. Without the
output register the block RAM's clock-to-output took 4.26 ns of the 5 ns
that the link unit is timed at out of context.

A choice waits while an inbound acknowledge is checked and applied to the
window, 3 cycles. The host starts at most one acknowledge in 0.4 us, so
this happens at most once while a header waits. The device's own
acknowledges are chosen at least 38 cycles (253 ns) apart, longer than a
header waits in the transmitter (153 ns), so at most one goes first, which
is the one acknowledge of the busy column.

With its link otherwise quiet, an event that meets the conditions reaches
its first burst bit within 1,266 ns, inside the 1.5 us of the requirements.
With the other three cores of the link busy, the bound is 1,524 ns, 24 ns
beyond the 1.5 us, so the requirement is not met by the bound in that
case. The pop row was 100 ns until the traces of run 2026-12-21-empty-pops
showed three other assemblers popping the event's queue just ahead of it,
each holding the queue for three cycles, which the conditions allow. The
busy-link bound needs every arbiter in clk_core and the transmitter to
lose every round at once. Case latency_worst builds both
situations, and case latency_ack_limit builds the busy one again with every
host acknowledging at the limits of the interface. Their figures, and the
waits that they did not reach, are in the testbench document.

Outside the conditions the bound grows as follows.

* Each choice that the idle core's assembler makes first, for another core
  of its link or for a flow ahead of this one in its ready list or in a
  queue of higher priority, adds up to 27 core cycles (300 ns), the
  assembler's choice, pop, dispatch and response with their waits. A link
  has three other cores, so with all of them waiting for a flow the bound
  with a busy link is 2,379 ns. When the flows ahead take every idle core
  that serves the queue, the event waits for a core to be completed by its
  host, which the device does not bound.
* A race lost by the idle core's assembler (see Choice) adds up to 18 core
  cycles (200 ns) when it ends in an empty pop: the pop with its waits, up
  to 13 cycles when the other three assemblers pop the same queue just
  ahead of it, and then a pass of the choice lane that no longer sees the
  queue. The queue's bit fell at least three cycles before the empty
  answer, so that pass has begun by then and its result follows within
  five cycles of the answer. A pass with no result adds up to 4 cycles, the round
  robin of the lane over four cores. The number of lost races is not
  bounded. An empty pop holds the assembler for at least five cycles while
  the other three assemblers can be served three pops in ten cycles, so the
  traffic decides how many it loses. At the design point 63 % of pops find
  their queue empty, up to 22 in a row, and up to 7 come between the append
  and the pop of one free-flow event (run 2026-12-21-empty-pops).
* A frame of the idle core still waiting in the transmitter holds the
  header back for a round of the other cores' frames, up to 300 ns each,
  and the assembler lets a core have two such frames.
* An outbound go-back sends up to 15 frames and four idle words before new
  frames, up to 930 ns, and one that starts on the 4 us time-out adds the
  4 us. An event frame that the receiver discards is resent by the host on
  the retry request or on its own time-out.
* A pop that the shaper refuses, which needs a shaped queue in the masks
  of the assembler's cores (see Eligibility), holds back the event of any
  queue by up to 17 core cycles (189 ns): the refused pop with its waits, 9
  cycles as in the pop row, and a new pass of the choice lane, 8 cycles as
  in the choice-lane row. The assembler is refused at most once for each pop
  of a shaped queue that another assembler is served while the event waits,
  and once for each profile change.
* An event of a shaped queue whose count is not positive waits for the
  queue's next visit, up to one round of 1,422 ns, and for its turn in the
  queue's rate after that.
* With parked events, each ingress head is looked up before it is offered,
  one event in five cycles a link, which adds 56 ns for each earlier event
  of the link.
* While the spill holds events, an event goes behind every event in the
  spill, and the budget does not apply. Case spill_latency measures what
  that costs.

The header goes out before the first event is read. The first event frame
follows once its store read returns, after at most three reads of the same
assembler and one of each other assembler, eight cycles of read latency and
the ECC decode, and then waits on the link for at most the frame in
progress and one frame and one header of each other core.

Unit interfaces
---------------

Every valid and ready pair transfers on a clock edge at which both are high.
Widths are in bits. All ports of the core units are in clk_core.

Crossings
~~~~~~~~~

Every path from a register or memory clocked by one clock to a register
clocked by another is listed here. ``flow/crossings.csv`` holds the same
rows with the register names that each one covers, and
``scripts/check_crossings.py`` compares the routed delay of every such path
with the bound of its row after each full place and route. The delay is
the launch delay (clock to output, or write clock to read output for a
distributed RAM), the routing and logic, and the setup time of the
destination register, all at the slow corner. In the bounds, T_from and
T_to are the periods of the launching and capturing clocks as constrained
for place and route, and T_clk_sram is the SRAM clock period.

The bound of each crossing follows from its form.

* A Gray-coded pointer or count changes by one bit per launching cycle.
  Its bits stay in order at the synchronizer when the skew across them is
  below one period of the faster clock. The table bounds the largest delay
  instead, which bounds the skew from above.
* The data of a shallow asynchronous FIFO sits in distributed RAM, written
  at the edge that also advances the write pointer and read through a
  combinational port. The pointer needs four read cycles (two synchronizer
  stages, the decoded pointer and the registered valid flag) before any
  register can take the entry, so the write-to-read delay must stay below
  four periods of the reading clock. Deep FIFOs (the ingress buffer) keep
  their data in block RAM, clocked on each side, and have no routed path
  between the two clocks.
* Data held by a handshake is launched at the edge that changes the
  request. The destination takes it two cycles after its first
  synchronizer stage can see the request, so its delay must stay below two
  destination periods. The epoch is launched three core cycles ahead of
  grant and is bounded by those three cycles.
* A single level or toggle has no partner to stay in order with. Its delay
  is bounded by one destination period so that the synchronizer latency
  stays within one cycle of the figures that the latency budget and the
  reset handshakes use. Asynchronous inputs and reset requests are bounded
  the same way, a reset request by one period of the clock that launches
  it.
* Clocks of one PLL keep their phase. Those paths are bounded by the time
  between the launching and the capturing edge.

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 24

   * - Crossing
     - From, to
     - Form
     - Bound
   * - ingress buffer
     - clk_link, clk_core
     - asynchronous FIFO of 256 descriptors per link in block RAM,
       Gray-coded pointers cleared by power-on only. It is the ingress
       buffer: a slot is freed, and a credit returned, when the core side
       reads it.
     - pointers ``min(T_from, T_to)``, 6.67 ns
   * - completion FIFO
     - clk_link, clk_core
     - asynchronous FIFO of 32 entries per link in distributed RAM: core (2)
       and tag (13)
     - pointers ``min(T_from, T_to)``, 6.67 ns; data ``4*T_to``, 44.4 ns
   * - frame FIFO
     - clk_core, clk_link
     - asynchronous FIFO of 16 entries per link in distributed RAM: kind (1,
       0 header, 1 event), core (2), payload (128). A header's payload holds
       the count minus one in [15:13] and the tag in [12:0]
     - pointers ``min(T_from, T_to)``, 6.67 ns; data ``4*T_to``, 26.7 ns
   * - frame slots taken
     - clk_link, clk_core
     - per core, a 2-bit Gray count of frames the transmitter has taken
       from its slot
     - ``min(T_from, T_to)``, 6.67 ns
   * - session toggles
     - clk_link, clk_core
     - up_toggle, down_toggle per link, two-register synchronizers
     - ``T_to``, 11.1 ns
   * - grant and epoch
     - clk_core, clk_link
     - grant level and 6-bit epoch per link, each bit through a
       two-register synchronizer. The epoch changes three core cycles
       before grant rises and is stable while grant is high
     - grant ``T_to``, 6.67 ns; epoch ``3*T_from``, 33.3 ns
   * - core reset level
     - clk_core, clk_link and clk_mgmt
     - registered core domain reset, two-register synchronizers
     - ``T_to``, 6.67 ns into clk_link
   * - orphan vector
     - clk_core, clk_link
     - 64-bit vector, request and acknowledge handshake
     - request and acknowledge ``T_to``, 6.67 and 11.1 ns; data
       ``2*T_to``, 13.3 ns
   * - aligned, clock seen, bit offset
     - rx n, clk_link
     - level, toggle and 2-bit offset, two-register synchronizers. The
       offset changes only while aligned is low, and the link takes it
       only after aligned has been high for two of its cycles
     - aligned and clock seen ``T_to``, 6.67 ns; offset ``2*T_to``,
       13.3 ns
   * - link counters
     - clk_link, clk_core
     - per link, an item of 37 bits (index 5, count increment or status
       word 32) under a request and acknowledge handshake of toggles
       through two-register synchronizers. The item is loaded a link cycle
       before the request toggles and held until the acknowledge returns,
       and the core takes it at the edge at which it toggles the
       acknowledge
     - request ``T_to``, 11.1 ns, and acknowledge ``T_to``, 6.67 ns;
       item ``2*T_to``, 22.2 ns
   * - rx frames
     - rx n, clk_link
     - asynchronous FIFO of 16 checked frames in distributed RAM, with
       idle words removed
     - pointers ``min(T_from, T_to)``, 6.67 ns; data ``4*T_to``, 26.7 ns
   * - rx frames flush
     - clk_link, rx n, both ways
     - reset request and acknowledge of the rx frames FIFO, two-register
       synchronizers. The request is decoded from a 2-bit state in one
       LUT, and every state change that moves it moves it once
     - ``T_to``, 6.67 ns
   * - registers
     - clk_mgmt, clk_core, both ways
     - four-phase request and acknowledge handshake with held address,
       write data and read data
     - request and acknowledge ``T_to``, 11.1 and 20 ns; address and data
       ``2*T_to``, 22.2 and 40 ns
   * - interrupt
     - clk_core, clk_mgmt
     - interrupt request level, registered in clk_core from the status and
       enable registers, two-register synchronizer
     - ``T_to``, 20 ns
   * - SRAM commands
     - clk_core, clk_sram
     - asynchronous FIFO of 16 entries in distributed RAM: write (1), event
       (17), buffer index (4)
     - pointers ``min(T_from, T_to)``, 7.5 ns; data ``4*T_to``, 30 ns
   * - SRAM write buffer
     - clk_core, clk_sram
     - 16 x 144 distributed RAM, written in clk_core a cycle before the
       command that names the entry enters the command FIFO, and read in
       clk_sram only after that command has passed the FIFO's
       synchronizers. An entry is not rewritten before its write has been
       acknowledged. The earliest register to take a new entry is the write
       data register, five SRAM cycles after the first synchronizer stage
       can see the command, which is at least a core cycle after the write
     - ``T_from + 5*T_to``, 48.6 ns
   * - SRAM results
     - clk_sram, clk_core
     - asynchronous FIFO of 16 entries of 144 bits in distributed RAM, read
       data and write acknowledgements in command order
     - pointers ``min(T_from, T_to)``, 7.5 ns; data ``4*T_to``, 44.4 ns
   * - SRAM path reset
     - clk_core, clk_sram, both ways
     - hold levels through two-register synchronizers. A reset of either
       domain puts both sides of the command and result FIFOs in reset, and
       each side leaves only after it has seen the other in reset for eight
       of its own cycles
     - ``T_to``, 7.5 and 11.1 ns
   * - SRAM calibration
     - clk_sram, clk_core
     - calibrated, failed and the 4-bit latency, request and acknowledge
       handshake
     - request and acknowledge ``T_to``, 11.1 and 7.5 ns; data ``2*T_to``,
       22.2 ns
   * - SRAM PHY write data
     - clk_sram, its falling edge, clk_sram_capture
     - write data and its enable pass a falling-edge stage into the I/O
       registers of the capture clock, 45 degrees after clk_sram
     - ``T_clk_sram/2``, 3.75 ns, then ``T_clk_sram/2 + T_clk_sram/8``,
       4.69 ns
   * - SRAM PHY read data
     - clk_sram_capture, clk_sram
     - captured read data into clk_sram at the next rising edge
     - ``T_clk_sram - T_clk_sram/8``, 6.56 ns
   * - power-on resets
     - osc_25m, every domain
     - reset requests, asserted asynchronously and released through three
       registers in the target domain
     - ``T_from``, 40 ns
   * - soft resets
     - clk_mgmt, every domain
     - soft reset levels, two-register synchronizers, and in the receive
       domains asynchronous assertion with a synchronized release
     - ``T_to``, 6.67 to 11.1 ns; receive domains ``T_from``, 20 ns
   * - receive gearing reset
     - clk_mgmt, rx n
     - reset of the IDDRX2F cells, changed only while the edge clock is
       stopped and held for 8 clk_mgmt cycles a step
     - ``8*T_from``, 160 ns
   * - receive clock beat
     - rx n, clk_mgmt
     - toggle of a clk_rx counter, two-register synchronizer
     - ``T_to``, 20 ns
   * - QSPI pins
     - pins, clk_mgmt
     - clock, select and data pins sampled by two-register synchronizers
     - ``T_to``, 20 ns
   * - board reset
     - pin, osc_25m
     - asynchronous assertion, release through the reset synchronizer
     - ``T_to``, 40 ns
   * - PLL lock
     - PLLs, osc_25m
     - lock outputs, two-register synchronizers and the lock filter
     - ``T_to``, 40 ns

Paths to the pins and to the control inputs of the clock primitives have no
capturing register in the fabric. The I/O timing document covers the pins,
and the gearing sequences change the control inputs only while the edge
clocks are stopped.

Enqueue unit
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ingress_valid
     - in
     - 4
     - link n's ingress buffer is not empty (show-ahead)
   * - ingress_data
     - in
     - 4 x 128
     - descriptor at the head of each buffer
   * - ingress_pop
     - out
     - 4
     - take the head descriptor
   * - refill_valid, refill_data, refill_pop
     - in, in, out
     - 1, 144, 1
     - events from the spill unit, in order
   * - alloc_valid, alloc_slot, alloc_take
     - in, in, out
     - 1, 13, 1
     - free slot from the link memory
   * - store_write, store_write_slot, store_write_data
     - out
     - 1, 13, 144
     - stored event E
   * - enq_valid, enq_ready
     - out, in
     - 1, 1
     - enqueue request to the flow engine
   * - enq_flow, enq_queue, enq_slot
     - out
     - 13, 6, 13
     - request fields

Spill unit
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ingress_valid, ingress_data, ingress_pop
     - in, in, out
     - 4, 4 x 128, 4
     - heads of the ingress register slices, show-ahead
   * - direct_valid, direct_data, direct_pop
     - out, out, in
     - 4, 4 x 128, 4
     - to the enqueue unit's ingress inputs. A head is offered only in
       direct mode, and with parked events only after its lookup found its
       flow's bit clear
   * - refill_valid, refill_data, refill_pop
     - out, out, in
     - 1, 144, 1
     - to the enqueue unit's refill port, stored event E with E[130] set
   * - free_slots
     - in
     - 14
     - from the link memory
   * - spill_threshold, refill_threshold
     - in
     - 14, 14
     - from the registers
   * - orphan
     - in
     - 64
     - from the link sessions unit
   * - mask_write_hold
     - out
     - 1
     - a parking pass runs, queue-mask writes wait
   * - command_valid, command_ready
     - out, in
     - 1, 1
     - SRAM command
   * - command_write, command_event, command_index
     - out
     - 1, 17, 4
     - write or read, event number, ring entry and write buffer index
   * - buffer_write, buffer_index, buffer_data
     - out
     - 1, 4, 144
     - write buffer entry, a cycle before its command
   * - result_valid, result_data, result_pop
     - in, in, out
     - 1, 144, 1
     - results in command order, read data or a write acknowledgement
   * - path_reset
     - in
     - 1
     - the SRAM path is in reset. Commands are resent from the oldest
       unfinished one after it falls
   * - mode, events_held, parking_used
     - out
     - 2, 18, 15
     - 0 direct, 1 spilling, 2 draining. Events taken in and not yet given
       back, events in the parking FIFO
   * - count_spilled, count_refilled, count_parked, count_unparked,
       count_restart
     - out
     - 1 each
     - counter pulses

SRAM controller
~~~~~~~~~~~~~~~

The controller has ports in two clocks. Its core side faces the spill unit
in clk_core and its SRAM side the SRAM PHY ports of the I/O ring in
clk_sram.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk_core, core_reset
     - in
     - 1, 1
     - scheduler clock and its domain reset
   * - command, buffer and result ports, path_reset
     - 
     - 
     - as at the spill unit, clk_core
   * - calibrated, calibration_failed, read_latency
     - out
     - 1, 1, 4
     - in clk_core. The latency is measured, or 6 after four failed tries
   * - clk_sram, sram_reset, sram_power_on_reset
     - in
     - 1, 1, 1
     - SRAM clock, its domain reset and its power-on reset
   * - ram_addr, ram_we_n, ram_adv_ld, ram_ce1_n, ram_bw_n, ram_oe_n,
       ram_cen_n, ram_zz
     - out
     - 19, 1, 1, 1, 4, 1, 1, 1
     - command of each clk_sram cycle
   * - ram_dq_out, ram_dq_oe
     - out
     - 36, 1
     - write data, a cycle after its command
   * - ram_rd_data
     - in
     - 36
     - read data, read_latency cycles after its command

Link memory and free list
~~~~~~~~~~~~~~~~~~~~~~~~~

The free list hands out never-used slots from a counter after reset and
then slots from a linked list, so no clearing sweep is needed.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - alloc_valid, alloc_slot, alloc_take
     - out, out, in
     - 1, 13, 1
     - free slot, show-ahead
   * - free_valid, free_ready
     - in, out
     - 1, 1
     - splice a chain onto the free list
   * - free_first, free_last, free_count
     - in
     - 13, 13, 4
     - chain
   * - link_write, link_write_slot, link_write_next
     - in
     - 1, 13, 13
     - next[slot] = next, from the flow engine, accepted every cycle
   * - walk_read, walk_slot
     - in
     - 1, 13
     - read next[slot] through the store reader
   * - walk_next
     - out
     - 13
     - two cycles after walk_read
   * - free_slots
     - out
     - 14
     - free slot count

Store reader
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - read_valid, read_ready
     - in, out
     - 4, 4
     - one request port per assembler, round robin per read
   * - read_slot
     - in
     - 4 x 13
     - slot to read
   * - read_tag
     - in
     - 4 x 6
     - opaque to the reader, returned with the data
   * - data_valid, data_port, data_tag
     - out
     - 1, 2, 6
     - response, eight cycles after the request is accepted
   * - data_event, data_next
     - out
     - 144, 13
     - corrected event and the slot's next pointer
   * - data_corrected, data_uncorrectable
     - out
     - 1, 1
     - ECC result

Flow engine
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - enq_valid, enq_ready, enq_flow, enq_queue, enq_slot, enq_shaped
     - in, out, in, in, in, in
     - 1, 1, 13, 6, 13, 1
     - enqueue, with whether the queue is shaped. The flow takes the
       counted mark from enq_shaped when the enqueue makes it non-idle
   * - asm_valid, asm_ready
     - in, out
     - 4, 4
     - one port per assembler
   * - asm_op
     - in
     - 4 x 1
     - 0 dispatch, 1 write-back
   * - asm_flow, asm_core, asm_head
     - in
     - 4 x 13, 4 x 4, 4 x 13
     - flow (for both operations, since it picks the bank), core for
       dispatch, new head for write-back
   * - resp_valid
     - out
     - 4
     - dispatch response, three cycles after acceptance
   * - resp_head, resp_count, resp_more, resp_queue
     - out
     - 13, 4, 1, 6
     - first slot, k from 1 to 8, k less than pending, the flow's queue
   * - cpl_valid, cpl_ready
     - in, out
     - 1, 1
     - completion port
   * - cpl_op
     - in
     - 1
     - 0 complete, 1 return
   * - cpl_flow, cpl_first, cpl_last, cpl_count
     - in
     - 13, 13, 13, 4
     - return fields
   * - link_write, link_write_slot, link_write_next
     - out
     - 1, 13, 13
     - to the link memory
   * - append_valid, append_flow, append_queue
     - out
     - 2, 2 x 13, 2 x 6
     - to the queue lists, one per bank
   * - append_space
     - in
     - 1
     - the append buffer has at least eight free entries
   * - busy
     - out
     - 1
     - the table is being cleared after reset
   * - held_add, held_sub
     - out
     - 1, 4
     - registered with the S3 results: an enqueue into a counted flow, and
       the k of a complete operation on a counted flow

Queue lists
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - append_valid, append_flow, append_queue
     - in
     - 2, 2 x 13, 2 x 6
     - appends, buffered
   * - append_space
     - out
     - 1
     - at least eight entries free in the append buffer
   * - pop_valid, pop_ready
     - in, out
     - 4, 4
     - one port per assembler
   * - pop_queue
     - in
     - 4 x 6
     - queue to pop
   * - pop_done, pop_flow, pop_empty
     - out
     - 4, 13, 4
     - result per port, three cycles after the request is accepted.
       pop_empty means the queue was empty or the shaper refused the pop.
       Pops of one queue are at most one in three cycles
   * - queue_eligible
     - out
     - 64
     - registered, non-empty, the shaper's mark and no pending debit (see
       Eligibility)
   * - resp_valid, resp_count, resp_queue
     - in
     - 4, 4, 6
     - dispatch responses of the flow engine, for the debits
   * - profile_write, profile_number, profile_data
     - in
     - 1, 3, 25
     - write of shaping profile 1 to 7 at the end of the cycle: depth in
       [24:20], I_p in [19:16], F_p in [15:0]
   * - queue_profile_write, queue_profile_word, queue_profile_data
     - in
     - 1, 3, 24
     - write of the profile indices of queues 8w to 8w + 7 at the end of
       the cycle, queue 8w + i in [3i+2:3i]
   * - slot_limit
     - in
     - 14
     - SLOT_LIMIT
   * - held_add, held_sub
     - in
     - 1, 4
     - from the flow engine: an event enqueued into a counted flow, and the
       k of a completed burst of a counted flow
   * - enq_queue, enq_shaped
     - in, out
     - 6, 1
     - the applied index of enq_queue is not 0, combinational
   * - orphan, link_orphan
     - in, out
     - 64, 64
     - the orphan vector, and the same ORed with the held bits, for the
       link receivers
   * - spill_mode
     - in
     - 2
     - the spill unit's mode, 0 in direct mode
   * - held_events, above_limit, hold
     - out
     - 14, 1, 1
     - HELD, HELD above SLOT_LIMIT, and the hold condition, registered

The shaper is the queue_shaper block inside the queue lists. Its state
memory, state_memory in that block, holds one word a queue with the count
in bits [5:0] (signed), the applied index in bits [8:6] and the held bit
H_q in bit 10. A testbench
reads it there, as of the start of a cycle, and nothing else does.

Burst assembler
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_live, core_room
     - in
     - 4, 4
     - per local core: live, and a record free within its limit
   * - queue_mask, queue_priority
     - in
     - 4 x 64, 64 x 2
     - configuration
   * - queue_eligible
     - in
     - 64
     - from the queue lists
   * - pop and flow-engine ports
     - 
     - 
     - as above
   * - bind_valid, bind_core, bind_flow, bind_first, bind_count
     - out
     - 1, 2, 13, 13, 4
     - write the in-flight record, in the cycle of the dispatch response
   * - bind_tag
     - in
     - 4 x 13
     - tag of the record each local core will use next. A bind takes the
       record named by the registered tag of its cycle, and walked goes to
       the record last bound for that core, so a core is bound at most once
       in two cycles
   * - walked_valid, walked_core, walked_last
     - out
     - 1, 2, 13
     - the walk has reached the k-th event
   * - read ports
     - 
     - 
     - to the store reader
   * - frame_valid, frame_ready, frame_kind, frame_core, frame_payload
     - out, in, out, out, out
     - 1, 1, 1, 2, 128
     - to the frame FIFO
   * - frames_taken
     - in
     - 4 x 2
     - Gray counts from the transmitter, synchronized
   * - idle
     - out
     - 1
     - no burst in preparation and no frame owed

Link sessions
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - session_up, session_down
     - in
     - 4, 4
     - from the link units
   * - frame_fifo_empty, assembler_idle
     - in
     - 4, 4
     - the assembler's idle already includes that every frame sent has
       been taken
   * - return_start, return_done
     - out, in
     - 4, 4
     - drop return of a link's records
   * - queue_mask
     - in
     - 1,024
     - configuration
   * - grant, epoch
     - out
     - 4, 24
     - the epoch changes three cycles before grant rises
   * - core_live
     - out
     - 16
     - a core goes live on its link's session_up
   * - orphan
     - out
     - 64
     - registered

In-flight lists
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - inflight_limit
     - in
     - 16 x 4
     - records a core may use, 1 to 8
   * - core_room, next_tag
     - out
     - 16, 16 x 13
     - per core
   * - bind and walked ports
     - in
     - 4 each
     - one per assembler
   * - completion_valid, completion_core, completion_tag, completion_pop
     - in, in, in, out
     - 4, 4 x 2, 4 x 13, 4
     - completion FIFOs, show-ahead
   * - free port
     - out
     - 
     - to the link memory
   * - cpl port
     - out
     - 
     - to the flow engine
   * - epoch
     - in
     - 4 x 6
     - current epoch per link
   * - return_start, return_done
     - in, out
     - 4, 4
     - drop return of a link's records
   * - count_returned, count_stale
     - out
     - pulses
     - counters

Registers
~~~~~~~~~

The management bridge drives a register bus in clk_core (reg_valid,
reg_ready, reg_write, reg_address of 12 bits, reg_write_data and
reg_read_data of 32 bits). An access takes three cycles and reg_ready pulses
once. The registers are listed in the register map.

Link counters
~~~~~~~~~~~~~

Each link unit counts 16 kinds of link event in clk_link with 8-bit
counters, and link_counter_registers in the core keeps the 32-bit counts
and the two status words of every link in one block RAM of 128 words. The
link unit sends its counters and status words in turn, one item per
handshake. Taking a counter's item restarts that counter from the event of
the same cycle, so no event is lost or counted twice, and the core adds the
increment to its copy. A status word replaces its copy.

An item takes at most 5 link cycles and 7 core cycles (3 to synchronize, 3
behind the other links, 1 to take it), 111 ns. A register access holds
the updates for at most 5 more core cycles, and QSPI transfers are at
least 4 us apart. The 18 items of a link thus pass in under 2.1 us, and the
register map promises 2.5 us. No counter takes
more than one event in two link cycles, 188 events in 2.5 us, so the 8-bit
counters cannot wrap before they are carried. A simulation assertion checks
this.

link_counter_registers watches the register bus beside core_registers and
answers 0x0C0 to 0x13F, which core_registers reads as zero, and the two
read data are ORed. It holds the updates while reg_valid is high, writes a
clear in the cycle of reg_ready, and answers a read in that cycle from the
block RAM word read in the cycle before. Each update reads its word and
writes the sum two cycles later, and the items that can follow one another
within those cycles name other words, which a simulation assertion checks,
so the block RAM needs no read-during-write logic.

Link unit
~~~~~~~~~

A link unit holds the receiver and transmitter of one link and the
crossings listed above, so its ports are in three clocks.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - rx_clk, rx_reset, rx_nibbles
     - in
     - 1, 1, 12
     - from the receive PHY, lane l at [4l+3:4l], bit 4l+3 earliest
   * - clk_link, link_reset, link_power_on_reset
     - in
     - 1, 1, 1
     - link fabric clock, its domain reset and its power-on reset
   * - tx_word
     - out
     - 16
     - to the transmit PHY, one word per clk_link cycle
   * - clk_core, core_reset, core_power_on_reset
     - in
     - 1, 1, 1
     - scheduler clock and resets
   * - ingress_valid, ingress_data, ingress_pop
     - out, out, in
     - 1, 128, 1
     - core side of the ingress buffer, show-ahead
   * - completion_valid, completion_core, completion_tag, completion_pop
     - out, out, out, in
     - 1, 2, 13, 1
     - core side of the completion FIFO, show-ahead
   * - frame_valid, frame_ready, frame_kind, frame_core, frame_payload
     - in, out, in, in, in
     - 1, 1, 1, 2, 128
     - core side of the frame FIFO
   * - frames_taken
     - out
     - 4 x 2
     - Gray counts, already synchronized to clk_core
   * - frame_fifo_empty
     - out
     - 1
     - the frame FIFO is empty as seen from clk_core
   * - session_up, session_down
     - out
     - 1, 1
     - one-cycle pulses in clk_core when a session starts or ends
   * - grant, epoch
     - in
     - 1, 6
     - from the link sessions unit, clk_core
   * - orphan
     - in
     - 64
     - orphaned queues, clk_core
   * - link_up
     - out
     - 1
     - in a session, clk_link, for the status pin
   * - counter_request, counter_item
     - out
     - 1, 37
     - link counter items, clk_link, see Link counters
   * - counter_acknowledge
     - in
     - 1
     - acknowledge toggle of the link counter items, clk_core

The ingress buffer keeps its events across a core reset. They belong to
the link domain's retained state, and the enqueue unit takes them once the
core is out of reset and the flow table has been cleared. In the core, a
two-entry register slice per link sits between the buffer and the spill
unit, which passes the events on to the enqueue unit. The slice is cleared
by power-on only, so an event it took in the first cycle of a core reset
stays in it, and it takes nothing while the flow table is being cleared. The
spill unit pops no slice while the core is in reset.

The completion FIFO is read through a two-entry register slice per link as
well, which the in-flight lists pop. It is cleared by power-on only. The
in-flight lists pop and discard completions while the core is in reset, as
they did straight from the FIFO, so the slice changes no outcome, and a
completion reaches the in-flight lists one clk_core cycle later.

Top level
~~~~~~~~~

The top level mudgee_top holds the I/O ring (PHYs, PLLs, reset
generation), four link units, the scheduler core sched_core and the
management unit. The ports are listed in the interface document and the
pins in the pin plan.

Common cells
~~~~~~~~~~~~

rtl/common holds the cells every unit uses, and a unit uses these rather
than its own copies.

.. list-table::
   :header-rows: 1

   * - Module
     - Parameters
     - Ports
   * - sync_bits
     - WIDTH
     - clk, d, q. Two registers, each bit independent
   * - async_fifo
     - WIDTH, DEPTH_LOG2
     - write_clk, write_reset, write_valid, write_data, write_ready,
       write_count; read_clk, read_reset, read_valid, read_data, read_pop,
       read_count. Show-ahead, Gray-coded pointers. Each side's reset
       clears only that side's pointer copies, so the caller connects
       power-on resets where the pointers must survive a domain reset, and
       gates the ports while either side is in reset
   * - vector_sync
     - WIDTH
     - source_clk, source_reset, source_data; destination_clk,
       destination_reset, destination_data. Request and acknowledge
       handshake that copies a quasi-static vector
   * - pulse_sync
     - none
     - source_clk, source_reset, source_pulse; destination_clk,
       destination_reset, destination_pulse. Toggle based, pulses must be
       at least three destination cycles apart. The toggle is never
       cleared, so a reset of either side alone gives no destination pulse,
       and a source pulse is dropped while either side is in reset
