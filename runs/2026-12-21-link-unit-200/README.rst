Link unit at 200 MHz out of context, 2026-12-21
===============================================

The link unit was placed and routed alone with ``flow/ooc.sh`` (yosys
synth_ecp5 -nowidelut, nextpnr-ecp5 --out-of-context with the static
placer) at 200 MHz, a third above the 150 MHz of clk_link, on seeds 1 to 4,
before and after the retry buffer's read was moved into the block RAM's
output register. Before is commit 7e2137f, the RTL of release 1.0. After is
commit a0583b1, which also holds the window places for burst headers, the
acknowledge hold-off of 36 cycles and two registers that shorten the
transmitter's slot logic. Each run takes
``rtl/common/*.v rtl/link/*.v``, as in run 2026-12-21-ooc-link-counters,
for example::

    flow/ooc.sh link_unit 200 build/ooc/after_s1 1 rtl/common/*.v rtl/link/*.v

Seeds 1 and 2 ran side by side, then seeds 3 and 4. ``fmax.txt`` holds the
frequency lines of every log named here.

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
     - 195.24
     - 209.64
     - 212.45
     - 223.51
     - 250.31
     - 250.82
   * - 2
     - 195.39
     - 218.44
     - 197.20
     - 215.70
     - 214.73
     - 242.54
   * - 3
     - 190.88
     - 224.16
     - 241.02
     - 216.64
     - 251.83
     - 230.73
   * - 4
     - 195.81
     - 214.32
     - 225.02
     - 238.55
     - 238.66
     - 229.25

After the change every clock of the unit met 200 MHz on all four seeds.
The unit took 2,408 logic cells and 2,570 flip-flops before and 2,424 and
2,566 after, with 5 block RAMs in both.

Cause and fix
-------------

Before, the worst clk_link path of every seed was the read of the retry
buffer, an inferred block RAM without its output register into a fabric
register::

    clk-to-q  4.26  4.26 Source transmitter.retry_buffer.memory.0.0.DOB8
    routing   0.98  5.24 Net transmitter.retry_buffer.read_word[8] (51,46) -> (51,43)
    4.26 ns logic, 0.98 ns routing

Yosys's mapping for the ECP5 block RAM has no output register mode, so the
retry buffer now instantiates its DP16KD with REGMODE_B OUTREG, whose
clock-to-output the timing database gives as 0.70 ns. The read stays two
cycles behind its address, so the transmitter and the latency budget are
unchanged. Commit 618e8fe, with that change alone, reached 208.20, 194.17,
213.13 and 201.09 MHz on clk_link.

The header places of the window (commit 360589c) added a registered pick
kind, and on that RTL clk_link reached 200.40, 195.16, 187.48 and
211.77 MHz. The limit was then the transmitter's round robin, six LUT
levels from the slot counts through the slot kinds to the pick, and on
seed 3 the choice of the next frame. Commit 7aabb74 registers each core's
waiting flag and the kind of its head frame from the next values of the
slot state, so the round robin starts from flip-flops, with a simulation
assertion that the flags follow the slots. On commit c9ec2bb, with a
hold-off of 24 cycles, clk_link then reached 204.33, 200.96, 211.46 and
217.49 MHz, and on 1e016a7 213.45, 224.62, 220.70 and 210.30 MHz.

Commit 6260f78 registers the kind of a chosen control frame, and synthesis
then built the slot kind and slot memory writes, which decode the held
frame's core and the write index through logic shared with the slot flags,
into five LUT levels: clk_link fell to 213.13, 195.58, 196.27 and
186.50 MHz. Commit a0583b1 registers the slot address with the held frame,
from the write index as the write in progress leaves it, with a simulation
assertion that it equals the write index's slot on every write. Its worst
clk_link paths are spread over the receiver (its take, its ingress and
completion writes) and the link restart, with 4.46 to 4.77 ns of path.

The unit is close to its aim in the transmitter's choice and slot logic,
where a change of one register moved three seeds below 200 MHz, so
further transmitter changes need this run again.

What was not checked
--------------------

Clock rx_clk before the change missed 200 MHz on seed 2 (197.20 MHz) in
the frame check of the receive domain, which this change did not touch. Its
gain after comes from placement alone. The whole design was not placed and
routed, so clk_link_left of the full device is not known after the change;
release 1.0 had 150.92 MHz there on seed 3. Out of context the port inputs
come from registers next to the unit. The gate-level smoke test, the only
run of the DP16KD model with the output register against the netlist, was
not run; the register-transfer build uses the same model.
