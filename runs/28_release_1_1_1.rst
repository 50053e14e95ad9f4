Release build of 1.1.1
======================

Run 28 is the release build of 1.1.1. A clean clone of commit eb3a706 with
an empty build folder ran ``make signoff THREADS=8`` from 16:48 to 18:57 UTC
on 2026-12-26 and ended with status 2. It rebuilt revision A from
synthesis to GDS and revision B from revision A's final database, drew the
pictures of both, built and checked the hand-off views of each, and ran the
sign-off command, the own checks and the clock reports on each.

Layouts
-------

Both revisions came out as in run 27 (sha256, first 8 digits).

.. list-table::
   :header-rows: 1

   * - File
     - Run 27
     - Run 28
   * - ``1_synth.v`` (as in release 1.0)
     - a4548aa6
     - a4548aa6
   * - revision A ``6_1_cts.odb``
     - fa65861d
     - fa65861d
   * - revision A ``6_3_global_route.odb``
     - 75a1d9d8
     - 75a1d9d8
   * - revision A ``6_final.def``
     - f0449f73
     - f0449f73
   * - revision B ``1_synth.v``
     - a66213c2
     - a66213c2
   * - revision B ``6_1_cts.odb``
     - 84b39462
     - 84b39462
   * - revision B ``6_3_global_route.odb``
     - 1b9cac13
     - 1b9cac13
   * - revision B ``6_5_fill.def``
     - 858fc438
     - 858fc438
   * - revision B ``6_final.def``
     - 200c2e8f
     - 200c2e8f

Revision A's ``6_5_fill.def`` and ``6_final.def`` are the same file, since
its ECO found no miss and ran no round. Every figure of
runs/27_sample_tree_layers.rst therefore holds for release 1.1.1.

Sign-off
--------

Both configurations gave SIGNOFF PASS with ``record`` matching every
recorded figure of run 27 (16 of 16 and 18 of 18 items):

.. code-block:: text

   SIGNOFF PASS palette_ep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS palette_ep_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` has nothing to judge in a clone that stands alone.

Own checks
----------

Every own check of revision A passed: scan shift, GDS layers, the clock
report in all six corner and mode sessions, layout targets, channel count,
estimate against extraction, area account, the hand-off views and their
fault run. Revision B passed the same but two, which stand in
signoff/pending with run 27's figures, and the pin comparison passed:

.. code-block:: text

   clock_report: slow func fabric_clk: FAIL u_core.u_transform.u_transform_bank1.u_macro/A_CLK lead 1.223 ns over 189 registers along its edge, slew 0.069 ns (target 1.0 +- 0.2 ns, slew at most 0.15 ns)
   clock_report: FAIL, 2 of 6 corner and mode sessions failed
   parasitic_correlation: path slack estimated minus extracted: worst 0.515 ns, 20 of 100 paths over 50 ps
   parasitic_correlation: FAIL 20 paths estimated more than 50.0 ps kinder than extracted

These two are why the run ended with status 2. The reports gave run 27's
figures: ``sample_clk`` 0.862 and 0.881 ns mean insertion, the upper tree's
wire on Metal4 and Metal5 (1,182 and 4,981 um in A, 1,120 and 5,016 um in
B), clock power 3.83 and 3.69 mW by part, and 166 and 157 hold buffers.

The six pictures that ``make pictures`` drew in the clone are committed in
runs/.
