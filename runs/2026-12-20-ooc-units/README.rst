Out-of-context timing of the flow engine and the assembler, 2026-12-20
=======================================================================

The two hardest units of the 90 MHz core were placed and routed alone with
``flow/ooc.sh`` (yosys synth_ecp5 -nowidelut, nextpnr-ecp5 --out-of-context
with the static placer) at a 120 MHz target, a third above clk_core, because
the full device takes that margin back. Seeds 1 and 2 ran side by side from
commit 80d6467. You repeat one run with, for example::

    flow/ooc.sh flow_engine 120 build/ooc/flow_engine 1 rtl/core/flow_engine.v rtl/core/flow_bank.v
    flow/ooc.sh burst_assembler 120 build/ooc/assembler 1 rtl/core/burst_assembler.v

.. list-table::
   :header-rows: 1

   * - Unit
     - Seed 1
     - Seed 2
     - Cells
   * - flow_engine
     - 142.71 MHz
     - 138.01 MHz
     - 1,282 logic cells, 547 flip-flops, 24 block RAMs
   * - burst_assembler (one link)
     - 127.34 MHz
     - 130.43 MHz
     - about 3,150 logic cells, 33 distributed RAM cells

``fmax.txt`` holds the lines of the two logs.

Cause and fix
-------------

The flow engine's first version, with a combinational round robin, seven
logic levels from busy to the table address, did not finish in the static
placer, and reached 100.6 MHz with the heap placer. A fair-order arbiter per
bank with a registered dispatch turn, the reset sweep through the bank
registers, and a 53rd table bit that marks a non-empty list took it to
134.8 to 142.7 MHz on three seeds. Its critical path now runs from the
dispatch turn register through the arbitration to the table's address pins,
mostly routing.

The assembler started at 106 MHz on its frame output path and reached 128 to
130 MHz after a select register was put before the frame buffer read and the
head-ready flags were registered. Its critical path is the choice lane, from
the lane pointer to the S1 match register.

What was not checked
--------------------

Out of context the port inputs come from registers next to the unit, which
the full device does not give. The static placer of nextpnr did not
converge when two block RAMs shared every net, so the flow table keeps its
upper half's bits rotated.
