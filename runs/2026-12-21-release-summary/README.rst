Release summary counts, 2026-12-21
==================================

The release run's summary printed ``cases: 10 passed, 0 failed``. The log
of ``make cases`` ends with two count lines of the same form, the cases'
own (32 passed in the release run) and the trace check's (10 passed), and
the summary took the last of them. A missing count line also passed
unnoticed, because the summary printed whatever grep found.

Fix
---

The trace check now names its count line ``traces: N passed, N failed``.
The summary moved from ``flow/release.sh`` into ``flow/release_summary.sh``,
which ``flow/release.sh`` calls with its run folder, so the summary can be
run on its own. It prints the cases' line (the unnamed one) and the trace
check's line, each under its own name. It counts a line that is missing,
appears more than once or shows a failure as a failure of the release, and
exits non-zero.

What ran
--------

``make cases`` ran on the tree of commit 81be837 in 18 min 38 s. Its log
ends with::

    32 passed, 0 failed
    traces: 10 passed, 0 failed

The summary script then ran on six run folders in ``build/summary_demo``.
Each holds a status file of ``0 1`` for every stage, so only the count
lines differ, and the log of that run or a copy of it changed as named.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - Log
     - Summary lines
     - Exit
   * - as run
     - ``cases: 32 passed, 0 failed``, ``trace check: 10 passed, 0 failed``
     - 0
   * - trace check's line removed
     - ``trace check: FAILED, 0 lines match``
     - 1
   * - cases' line removed
     - ``cases: FAILED, 0 lines match``
     - 1
   * - cases' line changed to 31 passed, 1 failed
     - ``cases: 31 passed, 1 failed, FAILED``
     - 1
   * - no log
     - both lines ``FAILED, 0 lines match``
     - 1
   * - log of the release run at 2b1bad1, before the trace check named its
       line
     - ``cases: FAILED, 2 lines match``, ``trace check: FAILED, 0 lines
       match``
     - 1

The failing summary with the trace check's line removed::

    release: cases:       32 passed, 0 failed
    release: trace check: FAILED, 0 lines match "^traces: [0-9]+ passed, [0-9]+ failed$" in build/summary_demo/no_traces/cases.log
    release: 1 stages or count lines failed

What went unchecked
-------------------

* ``make release`` itself was not run, so the summary was seen only on its
  own, not at the end of a release run.
* The coverage line, the seeds' clock lines and the image hashes are still
  printed when found and skipped silently when missing. The stage statuses
  cover the coverage, place and route and flash stages, but not the
  presence of those lines.
