Reference model long run, 2026-12-20
====================================

This run drove the reference model with 100 million events on each of
three seeds, side by side on three cores, and checked every event with the
scoreboard. Link drops, overload phases that fill the store and the spill,
queues orphaned by drops and lent to other hosts by the board controller,
and completions in random order were all on. The model used the park-all
rule for events of orphaned queues (see the reference model document,
section Events of orphaned queues). It was built from the commit that adds
this record with g++ 12.4.0 at -O2. You repeat it with::

    make -C refmodel long

which runs ``refmodel --seed S --events 100000000`` for S = 11, 12 and 13.
The three processes took 8 min 5 s of wall time together (485 s, 437 s and
400 s each) on a shared machine. An earlier run of the same model, whose
summary lacked four of the counts printed now, gave the same counts in
7 min 11 s.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Count
     - Seed 11
     - Seed 12
     - Seed 13
   * - model time (ms)
     - 7,176
     - 6,294
     - 4,595
   * - accepted
     - 100,000,000
     - 100,000,000
     - 100,000,000
   * - consumed (scoreboard)
     - 100,000,000
     - 100,000,000
     - 100,000,000
   * - delivered
     - 100,038,616
     - 100,044,298
     - 100,046,432
   * - delivered again after a drop
     - 38,616
     - 44,298
     - 46,432
   * - returned by drop recovery
     - 43,052
     - 47,944
     - 51,595
   * - rejected
     - 982,502
     - 1,007,956
     - 880,942
   * - spilled
     - 28,167,589
     - 17,757,286
     - 1,489,564
   * - spill peak
     - 56,493
     - 33,953
     - 5,927
   * - parked (of them from ingress)
     - 234,765 (7,254)
     - 136,336 (11,293)
     - 12,166 (1,690)
   * - parking passes
     - 334
     - 263
     - 34
   * - drops
     - 1,802
     - 1,568
     - 1,193
   * - stale completions dropped
     - 24,205
     - 24,227
     - 26,190
   * - bursts in doubt (returned)
     - 38,948 (3,107)
     - 38,456 (2,897)
     - 40,212 (3,120)
   * - queue reassignments
     - 14,439
     - 12,465
     - 9,648
   * - bursts, mean size
     - 83,043,935, 1.20
     - 78,363,616, 1.28
     - 80,739,459, 1.24
   * - violations
     - 0
     - 0
     - 0
   * - internal errors of the model
     - 0
     - 0
     - 0

The returned count is higher than the count delivered again because bursts
dispatched in the 100 us before a drop is declared never reach the host.
The events parked from ingress are the ones that the parking rule as the
specification states it would have let into the store ahead of their
flow's parked events.

Short runs at the same commit
-----------------------------

The scoreboard unit tests (``make -C refmodel test``) gave 28 passed, 0
failed. A copy of the scoreboard with its order check disabled gave 24
passed, 4 failed and exit status 1.

Each planted fault (``make -C refmodel planted``, seed 1, 300,000 events)
made the model exit with status 1, reporting only its own kind:

.. code-block:: text

   scoreboard: double_binding at 343: event 0100000000000028 host 1 flow 2739 core 0 other core 15: flow delivered while another live burst holds it
   scoreboard: order at 397: event 0000000000000016 host 0 flow 7690 core 11 other core -1: delivered after a later event of its host and flow
   scoreboard: loss at 1209344: event 00000000000024bc host 0 flow 3260 core -1 other core -1: returned by a link drop and never delivered again
   scoreboard: duplication at 22: event 0000000000000000 host 0 flow 1847 core 1 other core 1: delivered while already in a live burst

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Violations
   * - double-binding
     - double_binding 1
   * - reorder
     - order 1
   * - loss
     - loss 4 (one burst of four events)
   * - duplication
     - duplication 1

The three rules for events of orphaned queues were run on seed 2 with
2 million events (``make -C refmodel spill-rules``).

.. list-table::
   :header-rows: 1

   * - Rule
     - Events moved
     - Order violations
   * - tail (the plan)
     - 20,191 written back at the spill tail
     - 676
   * - park (the specification)
     - 3,889 parked
     - 648
   * - park-all
     - 1,263 parked, 2 of them from ingress
     - 0

.. code-block:: text

   scoreboard: order at 2000943: event 020000000001c78b host 2 flow 7072 core 1 other core -1: delivered after a later event of its host and flow

Under park, events of a parked flow that were accepted before their queue
was orphaned wait in the ingress buffers while the spill drains, then enter
the store in direct mode ahead of the flow's parked events. Seed 3 shows the
same with 8 violations. Park-all sends every new event of a parked flow to
the parking FIFO, and it is the rule used for the long run.

Not checked
-----------

The model is transaction-level, so this run says nothing about the
frame-level link protocol, the flow-engine pipeline and its bypasses, the
store reader, ECC, resets of single domains or latency. Order between
events of different hosts in one flow is not checked. The traffic gives a
mean burst of 1.2 to 1.3 events rather than the four of the design point,
although 0.8 to 1.4 million bursts per seed took eight events and left a
head write-back.
