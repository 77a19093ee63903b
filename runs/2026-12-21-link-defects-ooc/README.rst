Link alignment, go-back gap and power-on state, link unit out of context, 2026-12-21
====================================================================================

The link unit was placed and routed alone with ``flow/ooc.sh`` (yosys
synth_ecp5 -nowidelut, nextpnr-ecp5 --out-of-context with the static
placer) at 200 MHz on seeds 1 to 4, the four seeds side by side, before
and after three mends of the link layer. Before is commit 293238c. After
is commit 3a2c745, and commit 070dadb between them is the first form of
the mends. Each run takes ``rtl/common/*.v rtl/link/*.v``, for example::

    flow/ooc.sh link_unit 200 build/ooc/after_s1 1 rtl/common/*.v rtl/link/*.v

The aim is 200 MHz for clk_link and rx_clk, a third above their 150 MHz.
``fmax.txt`` holds the frequency lines of every log named here.

.. list-table:: link_unit at 200 MHz, MHz reached
   :header-rows: 1

   * - Seed
     - clk_link before
     - clk_link after
     - rx_clk before
     - rx_clk after
     - clk_core before
     - clk_core after
   * - 1
     - 205.21
     - 210.08
     - 220.95
     - 207.51
     - 251.57
     - 254.32
   * - 2
     - 213.72
     - 231.64
     - 219.88
     - 223.91
     - 267.88
     - 262.54
   * - 3
     - 224.32
     - 218.01
     - 239.81
     - 225.89
     - 261.37
     - 226.19
   * - 4
     - 209.29
     - 223.11
     - 228.31
     - 233.86
     - 261.92
     - 258.06

Every clock of the unit met 200 MHz on all four seeds before and after.
The unit took 2,469 logic cells and 2,564 flip-flops before and 2,476 and
2,560 after, with 5 block RAMs in both.

Cause and fix
-------------

The receiver counted idle words from a registered copy of the window
compare, and aligned followed the count a cycle later, so word_valid rose
two words after the 64th idle word. The first frame after every alignment
lost its first word. The idle runs now count the compare itself, with a
registered flag for 63 in a row, so the lock is decided in the cycle of
the 64th idle word and the word after it is the first one handed on. On
seed 2 the alignment is now rx_clk's worst path, five LUTs from the
nibble register through the compare to a register of the lock::

    clk-to-q  0.40  0.40 Source align.previous_TRELLIS_FF_Q_8.Q
    routing   0.68  1.08 Net align.pair[4] (68,56) -> (68,54)
    1.29 ns logic, 3.17 ns routing

The worst rx_clk paths of the other seeds are the frame check and the
write side of the receive FIFO, which were not changed. Seed 1 fell from
220.95 to 207.51 MHz on the FIFO's write_open.

A go-back set an owed idle gap, but only a resend used it. A retry
request that names the next new frame leaves nothing to resend, so that
frame went out with as few idle words as followed the last frame. The
first frame chosen after a go-back, resent or new, now takes the gap. In
070dadb the new frame's choice also cleared the gap, and clk_link on
seed 3 fell to 186.29 MHz on a path from the pick through the choice to
the send position's enable::

    clk-to-q  0.40  0.40 Source transmitter.pick_valid_TRELLIS_FF_Q.Q
    routing   1.20  1.60 Net transmitter.pick_valid (62,42) -> (69,39)
    setup     0.00  5.37 Source transmitter.send_position_TRELLIS_FF_Q.CE
    1.29 ns logic, 4.07 ns routing

In 3a2c745 the gap is cleared a cycle later, as the frame is loaded, so
the choice drives no more logic than before.

The session epoch, the base of the freed-slot count and the bit offset of
LINK_STATUS were loaded only by a session start, a link init and an
alignment, and had no reset. The link power-on reset now clears them, and
a link fabric reset keeps them.

Checks
------

On 3a2c745 make lint was clean, make unit-tests passed 29 of 29, make
tb-smoke passed all 21 CI cases and make trace-check 19 of 19. Short
Icarus benches of link_rx_align, link_transmitter and link_unit, which are
not kept, showed the first word after 64 idle words handed on at every bit
offset and after a loss of alignment, 12 idle words in front of a new
frame after a retry request that named it where 8 went before, and
LINK_STATUS 0x00000002 and LINK_CREDITS 0x00000100 after power-on where
the epoch, offset and freed count read X before.

What was not checked
--------------------

No testbench case for the three defects is part of this change. The whole
design was not placed and routed, so the crossing check and the timing of
clk_link_left, clk_link_right and clk_rx of the full device are not known
after the change. Out of context the port inputs come from registers next
to the unit. The full case list, the planted faults, the four-state run
and the gate-level smoke test were not run.
