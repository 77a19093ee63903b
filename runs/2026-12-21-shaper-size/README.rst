Size of the rate shaper in the enqueue and queue-list unit, 2026-12-21
======================================================================

The enqueue and queue-list unit (enqueue_unit and queue_lists) was placed
and routed alone with ``flow/ooc.sh`` (yosys synth_ecp5 -nowidelut,
nextpnr-ecp5 --out-of-context with the static placer) at 120 MHz, a third
above clk_core, on seed 1, before the rate shaper at 7e2137f (the RTL of
release 1.0) and after it. The shaper sits in queue_lists as the block
queue_shaper, so queue_lists carries almost all of it. Its other parts sit
in the register file (the shaper registers, their power-on clear and
SHAPER_STATUS) and in the flow engine (the counted mark of the slot limit,
the held-event strobes and the queue of each dispatch response), which were
run the same way. You repeat a run with, for example::

    flow/ooc.sh queue_lists 120 build/ooc/queue_lists 1 rtl/core/queue_lists.v rtl/core/queue_shaper.v
    flow/ooc.sh enqueue_unit 120 build/ooc/enqueue_unit 1 rtl/core/enqueue_unit.v
    flow/ooc.sh core_registers 120 build/ooc/core_registers 1 rtl/core/core_registers.v rtl/core/image_rom.v
    flow/ooc.sh flow_engine 120 build/ooc/flow_engine 1 rtl/core/flow_engine.v rtl/core/flow_bank.v

The before runs took the files of 7e2137f (``git show 7e2137f:rtl/core/...``).
``fmax.txt`` holds the lines of the logs.

.. list-table:: Cells reported by yosys and the clock reached, seed 1 at 120 MHz
   :header-rows: 1
   :widths: 34 10 8 10 10 8 10

   * - Block and commit
     - LUT4
     - CCU2C
     - Flip-flops
     - RAM cells (DPR16X4)
     - Block RAMs
     - MHz
   * - enqueue_unit, 7e2137f and cc25b89 (file unchanged)
     - 488
     - 0
     - 221
     - 0
     - 0
     - 194.70
   * - queue_lists, 7e2137f
     - 1,041
     - 3
     - 604
     - 74
     - 7
     - 144.45
   * - queue_lists, b9f6e8e (attempt 1)
     - 1,403
     - 51
     - 860
     - 143
     - 7
     - 76.20
   * - queue_lists, cc25b89 (attempt 2)
     - 1,415
     - 53
     - 895
     - 127
     - 7
     - 127.81
   * - queue_lists, cc25b89 with the state memory in a block RAM (attempt 3,
       not committed)
     - 1,385
     - 53
     - 885
     - 115
     - 8
     - 86.57
   * - core_registers, 7e2137f
     - 1,043
     - 251
     - 3,130
     - 0
     - 2
     - 160.10
   * - core_registers, b9f6e8e (unchanged since)
     - 1,072
     - 254
     - 3,153
     - 0
     - 2
     - 160.62
   * - flow_engine, 7e2137f
     - 1,226
     - 21
     - 547
     - 0
     - 24
     - 142.71
   * - flow_engine, b9f6e8e (unchanged since)
     - 1,193
     - 21
     - 566
     - 0
     - 24
     - 140.35

.. list-table:: Growth of the unit, committed RTL (cc25b89) against 7e2137f
   :header-rows: 1

   * - Resource
     - Before
     - After
     - Growth
   * - LUT4
     - 1,529
     - 1,903
     - +374 (24.5 %), against a bar of under 153 (10 %)
   * - CCU2C carry cells
     - 3
     - 53
     - +50
   * - flip-flops
     - 825
     - 1,116
     - +291
   * - distributed RAM cells
     - 74
     - 127
     - +53
   * - block RAMs
     - 7
     - 7
     - 0

The register file grows by 29 LUT4, 3 carry cells and 23 flip-flops. The
flow engine gains 19 flip-flops, and yosys reports 33 LUT4 fewer than
before, which is the scatter of its mapping: the counted mark adds one bit
to each bypass register and a few gates. Counted together, the shaper adds
about 370 to 400 LUT4 to the core. The size bar is not met.

Cause
-----

Two parts that the plan fixes cost about one LUT4 a queue each, and
together nearly the whole bar. The held bits are ORed into the orphan
vector that the links check, 64 two-input gates, because the spill unit
and the orphan registers must keep seeing the orphan vector alone. Removing
that OR from the committed shaper takes it from 298 to 233 LUT4 (synthesis
of queue_shaper alone). The registered eligibility bit, loaded with the
next non-empty flag and the shaper's mark, is a second gate a queue, and
the marks need their own refresh: queue_lists with the mark left out of the
eligibility register synthesizes to 1,341 LUT4, 74 fewer. These 139 LUT4
leave 14 for the sweep, the profile accumulators, the count update, the
debit FIFO, the pop judgement and the held count, which take about 235 as
built, mostly in the read multiplexers of the 64-word memories (a 64-word
distributed RAM reads through a four-way multiplexer, three LUT4 a bit),
the selection of a queue's 3-bit index from its 24-bit register word, and
the adders and comparators that do not fit a carry chain alone.

The first build (b9f6e8e) also missed timing at 76.20 MHz. Its worst path
ran from the debit FIFO's read address through the FIFO memory, the choice
of the updated queue, the state memory's read and multiplexer, the count's
adder and the cap's comparison to the held bit, 13.1 ns. The state of each
update is now read a cycle ahead into a register, with a bypass from the
update of the cycle before when both name one queue, the debit's negative
count is formed ahead, and the cap is tested against the count before the
addition instead of after it. That took queue_lists to 127.81 MHz, and its
worst path now starts at the bypass register.

Attempts
--------

1. First build, b9f6e8e: 1,403 LUT4, +362, and 76.20 MHz.
2. Restructured, cc25b89: the marks and held bits in eight lane memories
   of eight words, so that each is written with one enable instead of a
   merged 16-bit word; one adder for the held count; the debit toggle kept
   in the state and judgement memories instead of two memories of its own;
   and the two-stage update above. The lane memories and the single adder
   took the shaper alone from 309 to 272 LUT4 before the timing repair
   (synthesis only), and the repair cost back about 50 (the bypass, the
   FIFO head choice and the registers ahead); the committed shaper alone is
   298 LUT4. Committed at
   1,415 LUT4 and 127.81 MHz, the only one of the three that meets timing.
3. The state memory as a block RAM (the attribute ``ram_style = "block"``
   on state_memory of cc25b89): 1,385 LUT4, 30 fewer, one block RAM more,
   and 86.57 MHz, because the block RAM's clock-to-output of 4.26 ns now
   starts the update path. Not committed.

The best figure that meets timing is 1,415 LUT4, +374, from cc25b89. The
bar can only be met by changing the plan: the registered eligibility and
the join with the orphan vector alone take 139 of the 153 LUT4.

Changes after the review of the specification
----------------------------------------------

The specification was changed at 1e7762a: the hold condition also holds
while the spill unit is not in direct mode, a visit sets a queue's held bit
from the count before its refill and a debit can only set it, and a pending
debit clears the queue's eligibility bit from the served pop. The RTL
followed at 8dc7c96. The spill mode and the limit compare are each
registered in the shaper before they join, and the pending marks are
cleared from a registered one-hot of the debited queue, so none of the new
inputs reaches a long path. The same command was run on seeds 1 and 2.

.. list-table:: queue_lists out of context at 120 MHz, seeds 1 and 2
   :header-rows: 1
   :widths: 36 8 7 9 9 7 9 9

   * - Change
     - LUT4
     - CCU2C
     - Flip-flops
     - RAM cells
     - Block RAMs
     - MHz, seed 1
     - MHz, seed 2
   * - cc25b89, before the changes
     - 1,415
     - 53
     - 895
     - 127
     - 7
     - 127.81
     - 123.09
   * - hold condition, held bit in the state, pending mark in the
       eligibility register (not committed alone)
     - 1,569
     - 53
     - 980
     - 127
     - 7
     - 125.30
     - 119.16
   * - 8dc7c96, the token tested on its own carry chain
     - 1,564
     - 60
     - 985
     - 127
     - 7
     - 138.03
     - 134.92
   * - 8dc7c96 without the pending mark in the eligibility register
       (synthesis only)
     - 1,435
     - 60
     - 905
     - 127
     - 7
     -
     -

The pending mark costs 129 LUT4 and 80 flip-flops, two LUT4 a queue for the
mark's set and clear and the wider eligibility input. The hold condition and
the held bit kept in the state cost about 20 LUT4. The first build with the
three changes missed 120 MHz on seed 2 at 119.16 MHz, on the path from the
bypass register through the count's adder and the token test to the marks.
The token is now taken from the sign of count + addend - 1 on a second
carry chain, with addend - 1 formed a cycle ahead, so the marks no longer
wait for the sum's own bits. The worst paths are now the profile read ahead
of a visit into visit_cap (7.24 ns on seed 1) and the bypass register into
the state memory's write data (7.42 ns on seed 2)::

    Info: Max frequency for clock 'clk': 138.03 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk': 134.92 MHz (PASS at 120.00 MHz)

.. list-table:: Growth of the unit, 8dc7c96 against 7e2137f
   :header-rows: 1

   * - Resource
     - Before
     - After
     - Growth
   * - LUT4
     - 1,529
     - 2,052
     - +523 (34.2 %), against a bar of under 153 (10 %)
   * - CCU2C carry cells
     - 3
     - 60
     - +57
   * - flip-flops
     - 825
     - 1,206
     - +381
   * - distributed RAM cells
     - 74
     - 127
     - +53
   * - block RAMs
     - 7
     - 7
     - 0

The size bar stays missed, now by more than three times. A hold-enable bit
per profile, which the review allowed only within the bar, was not built.
The register file gains one status bit, SHAPER_STATUS bit 17, and was not
run again out of context.

What was not run
----------------

Only seed 1 was run, and the enqueue unit was run only after, because its
file did not change. The whole image was not synthesized or placed, so its
growth is not given here. The shaper's own behaviour is not checked by any
committed test yet: with every profile index at 0, the unit testbenches
(26 of 26), the smoke cases (19 of 19), the trace check and the four-state
run pass on cc25b89, which shows that the unshaped design is unchanged,
not that the shaper meets its specification.

After 8dc7c96 the unit testbenches (26 of 26), the smoke cases (19 of 19),
the trace check and the four-state run pass, again with every profile index
at 0, so they show the unshaped design unchanged and nothing of the hold
condition, the held bits or the pending marks. The whole image was not
placed after these changes either.
