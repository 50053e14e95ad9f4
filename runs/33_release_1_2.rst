Release build of 1.2
====================

Run 33 is the release build of 1.2. A clean clone of commit e041aad with an
empty build folder ran ``make signoff THREADS=8`` from 00:56 to 03:39 UTC on
2026-12-27 and ended with status 2. It rebuilt revision A from synthesis to
GDS, with the spare stage, and revision B from revision A's final database,
drew the pictures of both, built and checked the hand-off views of each, and
ran the sign-off command, the own checks and the clock reports on each.

Layouts
-------

Both revisions came out as in run 32 (sha256, first 8 digits), so every
figure of runs/32_spare_build.rst holds for release 1.2.

.. list-table::
   :header-rows: 1

   * - File
     - Run 32
     - Run 33
   * - ``1_synth.v`` (as in release 1.0)
     - a4548aa6
     - a4548aa6
   * - revision A ``4_spares.odb``
     - e110ee25
     - e110ee25
   * - revision A ``6_1_cts.odb``
     - 607119e2
     - 607119e2
   * - revision A ``6_3_global_route.odb``
     - ab6739e5
     - ab6739e5
   * - revision A ``6_5_fill.def``
     - 5e4b4544
     - 5e4b4544
   * - revision A ``6_final.def``
     - 2e966793
     - 2e966793
   * - revision B ``1_synth.v``
     - 5fbf2f96
     - 5fbf2f96
   * - revision B ``4_spares.odb``
     - 4079e260
     - 4079e260
   * - revision B ``6_1_cts.odb``
     - e45c26f8
     - e45c26f8
   * - revision B ``6_3_global_route.odb``
     - 7d934a49
     - 7d934a49
   * - revision B ``6_final.def``
     - cc84968c
     - cc84968c

Revision B's ``6_5_fill.def`` and ``6_final.def`` are the same file, since
its ECO found no miss and ran no round.

Sign-off
--------

Both configurations gave SIGNOFF PASS with ``record`` matching the figures
written from run 32 (16 of 16 and 18 of 18 items):

.. code-block:: text

   SIGNOFF PASS palette_ep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=7.435e+05 wire_length_um=3.1671e+06 power_mw=15.825 period_ns=8.333 setup_slack_ns=0.38846 hold_slack_ns=0.10032 ...
   SIGNOFF PASS palette_ep_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... cell_area_um2=7.3946e+05 wire_length_um=3.022e+06 power_mw=15.606 period_ns=8.333 setup_slack_ns=0.3383 hold_slack_ns=0.094999 ... strip_depth_um=75.6 utilization_rule_pct=56.3

``lock`` has nothing to judge in a clone that stands alone.

Own checks
----------

Every own check of both revisions passed but one: scan shift, GDS layers,
the clock report in all six corner and mode sessions, layout targets,
channel count, the spare check and its self-test, area account, the
hand-off views and their fault run, the four-state run and the pin
comparison. The clock levels, the clock power by part and the upper tree's
routed layers were written as reports. The hand-off check, which stopped on
the unconnected spare outputs in run 32, passed on both. The estimate
against the extraction failed on both revisions, as in run 32, and stands
in signoff/pending with these figures:

.. code-block:: text

   parasitic_correlation: path slack estimated minus extracted: worst 0.070 ns, 2 of 100 paths over 50 ps
   parasitic_correlation: FAIL 2 paths estimated more than 50.0 ps kinder than extracted
   parasitic_correlation: path slack estimated minus extracted: worst 0.620 ns, 20 of 100 paths over 50 ps
   parasitic_correlation: FAIL 20 paths estimated more than 50.0 ps kinder than extracted

These two are why the run ended with status 2. The pictures are run 32's,
since the layouts are the same files.
