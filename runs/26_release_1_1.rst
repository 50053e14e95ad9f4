Release build of 1.1
====================

Run 26 is the release build of 1.1. A clean clone of commit 1d6416a with an
empty build folder ran ``make signoff THREADS=8`` from 09:52 to 12:15 UTC on
2026-12-26 and ended with status 2. It rebuilt revision A from synthesis to
GDS and revision B from revision A's final database, drew the pictures of
both, built and checked the hand-off views of each, and ran the sign-off
command and the own checks on each.

Commit 1d6416a differs from run 25's commit 332afd8 only in
runs/signoff.csv, which holds run 25's recorded figures, and in documents
that no stage reads.

Layouts
-------

Both revisions came out as in run 25 (sha256, first 8 digits).

.. list-table::
   :header-rows: 1

   * - File
     - Run 25
     - Run 26
   * - ``1_synth.v`` (as in release 1.0)
     - a4548aa6
     - a4548aa6
   * - revision A ``6_1_cts.odb``
     - 672d7c9e
     - 672d7c9e
   * - revision A ``6_3_global_route.odb``
     - e0e5942d
     - e0e5942d
   * - revision A ``6_5_fill.def``
     - 85ffd622
     - 85ffd622
   * - revision A ``6_final.def``
     - 758121e0
     - 758121e0
   * - revision B ``6_1_cts.odb``
     - 39ef649d
     - 39ef649d
   * - revision B ``6_3_global_route.odb``
     - 523cc9de
     - 523cc9de
   * - revision B ``6_5_fill.def``
     - 33400daf
     - 33400daf
   * - revision B ``6_final.def``
     - 7d6dffb6
     - 7d6dffb6

The six pictures that ``make pictures`` drew in the clone are byte-identical
to run 25's and are committed in runs/. Every figure of
runs/25_clock_trees.rst therefore holds for release 1.1.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS palette_ep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS palette_ep_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``record`` check matched all 16 recorded figures of revision A and all 18
of revision B. The lock check is not applicable in a clone outside the
project's workspace.

Own checks
----------

The own checks gave run 25's results on both revisions:

* Passed: scan shift (8 chains, 8 passed) and the GDS layer check on both,
  the clock report at every corner and mode on revision A and at the
  typical and fast corners on revision B, the layout targets on revision A,
  the channel count, the area account, the hand-off check (714 and 779 port
  paths, worst kindness +1 ps) and its fault run (``ahb_hreadyout`` and
  ``carrier_valid``) on both, the four-state simulation (6 reports, no cycle
  with an unknown control output) and the pin comparison of B against A.
* Failed: the clock report on revision B at the slow corner in both modes,
  where ``sample_clk``'s mean insertion is 1.030 ns against release 1.0.1's
  1.022 ns, a missed target of the job (runs/25_clock_trees.rst).
* Failed: the layout targets on revision B, ``utilization 56.53% ... and
  56.16% with one row more``, because the check counted the tree's clock
  gate copies as placed cells. The check was corrected after this run to
  leave them out, as the specification counts the cells at the start of
  placement. Run again on this run's final layouts, it passes on both
  revisions with 49.8% (636,170 um2) and 56.31% (55.95% with one row more),
  release 1.0's figures (runs/25_clock_trees.rst, Layout targets).

``make signoff`` therefore ended with status 2.

Not run
-------

The clock report's self-test, ``make correlation`` and the clock tree level
and power scripts ran on run 25's layouts, which are these layouts, and were
not run again.
