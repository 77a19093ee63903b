Type codes two bit errors apart, 2026-12-21
===========================================

Release 1.0 gave every link frame a two-bit type, so one bit error in a
type could change a frame's length: a type bit of an idle word, bit 142 of
an inbound event, bit 34 of an inbound control frame, and outbound the
type bits of every frame and the kind bits that told link init from the
other control frames. The receiver then delimited the following words
wrongly, and a misframed frame that passed its checks was acted on. At a
bit error rate of 1e-12 on every pair the specification gave a bogus
inbound event once in 5 months per device at worst. Worked out the same
way, a bogus outbound event or burst header came about once in 40 days,
which release 1.0 did not state.

Fix
---

Every type code now differs in at least two bits from the codes of the
other lengths and from the idle word, within the committed frame sizes, so
a single error either leaves the length alone, and the check code catches
it, or gives a stray word, which the receiver counts as a type error and
hunts past.

* Inbound, three bits of even weight: event 011, completion 101, control
  000, beside the idle word's 110. The event frame takes its reserved bit
  141 and checks descriptor bits 15 and 14 instead; the completion and
  control frames move their fields down one place into their reserved
  bits.
* Outbound, the burst header and the event frame have no spare bits, so
  the codes are prefixes of different lengths: header 00, event 1111,
  control 1100000 and link init 1100011, against the idle word's 1100110.
  The event frame leaves out descriptor bits 15 and 14, which must now be
  zero. A three-bit code for every outbound frame would have needed a bit
  of the burst header, which only the burst tag could give.

The RTL change is the type decode and field extraction in
``rtl/link/link_rx_frame.v`` and the four frame builders in
``rtl/link/link_transmitter.v``. The testbench host builds and decodes the
new codes, and its receiver now hunts after a bad frame as the device does.

What ran
--------

Verilator 5.046, yosys and nextpnr-ecp5 as installed, on a shared machine.
The design is commit 62901ae, the case 9896143.

* ``make tb-smoke`` before the case was added: 19 of 19 CI cases passed.
* ``build/tb/rtl/Vtb_top tests/cases/type_bit_errors.case``: 11 of 11
  checks passed, 39 of 39 flips caught.
* ``make unit-tests`` 26 passed, ``make trace-check`` 19 passed,
  ``make fourstate`` passed, ``make lint`` clean, ``make -C tb selftest``
  5 good cases passed and 6 bad-device cases caught.
* The case on two copies of the sources, see below.
* ``flow/ooc.sh link_unit 200 OUT SEED rtl/common/*.v rtl/link/*.v`` on
  seeds 1 and 2, on 7e2137f (before) and 62901ae (after).
* ``make ci`` on 741cbdf: 11 stages passed, 0 failed, in 18 min 16 s on
  the shared machine, with 20 of 20 CI cases in 174 s, the three planted
  faults caught, and the whole design at 36,396 logic cells, 28,298
  flip-flops and 137 block RAMs after packing (release 1.0: 36,334, 28,306
  and 137).

Report lines of type_bit_errors::

    flip host 0 inbound event bit 142: caught, stray word, retry request naming 9 after 178 ns, accepted once after the resend
    flip host 2 outbound link init bit 59: caught, stray word, hunt ended after 100 ns
    link counters: link 0 CHECK_ERRORS at 221.206 us read 0, expected 0 to 0, inside
    link counters: link 0 TYPE_ERRORS at 227.106 us read 6, expected 6 to 6, inside
    PASS link counters: 40 counter reads, 0 outside the range the pins allow
    PASS type bit errors: 39 of 39 flipped type bits caught

The same case on a copy whose receiver delimits frames by the top two bits,
as release 1.0 did::

    link counters: link 0 CHECK_ERRORS at 220.932 us read 4, expected 0 to 0, OUTSIDE
    link counters: link 0 TYPE_ERRORS at 226.832 us read 2, expected 6 to 6, OUTSIDE
    FAIL link counters: 40 counter reads, 4 outside the range the pins allow

and on a copy of the testbench whose host decodes control and link init
frames from their first four bits and bit 9::

    flip host 3 outbound control bit 25: FAILED, the flipped word reads as a link init
    FAIL type bit errors: 30 of 39 flipped type bits caught

Results
-------

.. list-table:: Misframed frames acted on at a bit error rate of 1e-12,
                mean interval per device (Specification, Misframed frames)
   :header-rows: 1
   :widths: 30 35 35

   * - Appears as
     - Release 1.0
     - Now
   * - inbound event
     - 5 months
     - 5.8e11 years
   * - inbound completion
     - 14,000 years
     - 4.7e15 years
   * - burst header, outbound event
     - 40 days
     - 5.4e10 years
   * - any misframed frame
     - 3.8e5 a direction in ten years
     - at most 7.6e-7 in ten years

.. list-table:: link_unit out of context at 200 MHz, MHz reached
   :header-rows: 1

   * - Seed
     - clk_link before
     - clk_link after
     - rx_clk before
     - rx_clk after
     - clk_core before
     - clk_core after
   * - 1
     - 195.24
     - 195.69
     - 212.45
     - 226.24
     - 250.31
     - 237.08
   * - 2
     - 195.39
     - 196.35
     - 197.20
     - 213.22
     - 214.73
     - 210.30

The link unit grew from 2,222 to 2,274 LUT4s and kept 2,568 to 2,570
flip-flops on seed 1. clk_link stays limited by the retry buffer's block
RAM clock-to-output, as before, and the receive clock's longest path is
the frame start in both. clk_core holds no changed logic.

Not run
-------

``make cases``, the design point, coverage, the gate-level smoke test and
the release run were not run on this change. The Murphi link model was not
run again, because its rules did not change. The outbound figures assume a
host that hunts after a bad frame, which the host checklist requires and
the testbench host does, but no host of a customer has been seen.

The code bits that a pair of errors must hit lie in successive bit times
of one lane, so the intervals above hold for independent errors only. A
burst of two or three bit times on one lane in a type code still changes a
frame's length (Specification, Misframed frames). Spreading each code over
the lanes would avoid that, but was not done.
