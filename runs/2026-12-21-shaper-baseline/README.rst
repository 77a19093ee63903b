Enqueue and queue-list unit before the rate shaper, 2026-12-21
==============================================================

The rate shaper must grow the enqueue and queue-list unit (the modules
``enqueue_unit`` and ``queue_lists``) by under a tenth. This run measures
the unit on the release 1.0 register-transfer design before any shaper
logic is written, so that the bar is fixed first. The design was that of
commit 7e2137f, whose RTL is the same as release 1.0 (2b1bad1).

Each module was synthesized and placed and routed alone::

    flow/ooc.sh enqueue_unit 120 build/ooc_base/enqueue_unit 1 rtl/core/enqueue_unit.v
    flow/ooc.sh queue_lists 120 build/ooc_base/queue_lists 1 rtl/core/queue_lists.v

The script runs ``synth_ecp5 -nowidelut`` and nextpnr-ecp5 with
``--out-of-context --placer static`` at 120 MHz, a third above clk_core.

.. list-table:: Release 1.0, out of context
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - Flip-flops
     - Distributed RAM cells (DPR16X4)
     - Block RAMs
     - Routed clock, MHz
   * - enqueue_unit
     - 488
     - 0
     - 221
     - 0
     - 0
     - 194.70
   * - queue_lists
     - 1,041
     - 3
     - 604
     - 74
     - 7
     - 144.45
   * - unit
     - 1,529
     - 3
     - 825
     - 74
     - 7
     -

The shaper's bar is therefore 152 LUT4 of growth (under 153), and the
flip-flops, distributed RAM cells and block RAMs are reported beside it.
Logic that the shaper adds elsewhere, such as its registers in the
register file, is counted with it.

The whole image at the same commit, from the synthesis of ``make synth``
in CI on a clean clone (``scripts/utilization.py``):

.. list-table:: Whole image, release 1.0 RTL
   :header-rows: 1

   * - LUT4
     - CCU2C
     - Flip-flops
     - DPR16X4
     - Block RAMs
     - LUT equivalent
   * - 26,018
     - 1,814
     - 28,443
     - 823
     - 137
     - 32,938

The LUT equivalent counts 2 LUTs per CCU2C and 4 per DPR16X4. The CI run
on the clean clone passed 11 stages with 0 failed in about 14 minutes.
