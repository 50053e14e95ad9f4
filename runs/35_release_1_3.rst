Release build of 1.3
====================

Run 35 is the release build of 1.3. A clean clone of commit 2e61feb with an
empty build folder ran ``make signoff THREADS=8`` from 06:25 to 10:27 UTC on
2026-12-27 and ended with status 2. It rebuilt revision A from synthesis
to GDS, with the spare stage, and revision B from revision A's final
database, drew the pictures of both, built and checked the hand-off views of
each, and ran the sign-off command, the own checks and the clock reports on
each. It then synthesized the patched RTL, built steppings A1 and B1 on the
two final layouts at four threads, and ran on each stepping the sign-off
command, the comparison after routing, the changed-layer list, the GDS layer
check, scan shift, the clock report, and the hand-off views with their
check; then the four-state run of the patched RTL and the layer check's
fault run.

A second clean build, run 37 of a7ac347 (the same with main's timing step),
started at 07:33 while run 35 ran. It was stopped at 09:37, in revision B's
detailed routing, since at its pace it could not have ended in the time
left; its revision A (``6_final.def`` 2e966793) and revision B's global
route (7d934a49) had come out as in run 35.

Layouts
-------

Every layout came out as before (sha256, first 8 digits): both revisions as
in runs 32 and 33, and both steppings as in run 34, so every figure of
runs/32_spare_build.rst holds for the bases and every figure of
runs/34_steppings.rst for the steppings.

.. list-table::
   :header-rows: 1

   * - File
     - Earlier run
     - Run 35
   * - ``1_synth.v`` (as in release 1.0)
     - a4548aa6 (run 33)
     - a4548aa6
   * - revision A ``4_spares.odb``
     - e110ee25 (run 33)
     - e110ee25
   * - revision A ``6_1_cts.odb``
     - 607119e2 (run 33)
     - 607119e2
   * - revision A ``6_3_global_route.odb``
     - ab6739e5 (run 33)
     - ab6739e5
   * - revision A ``6_5_fill.def``
     - 5e4b4544 (run 33)
     - 5e4b4544
   * - revision A ``6_final.def``
     - 2e966793 (run 33)
     - 2e966793
   * - revision B ``1_synth.v``
     - 5fbf2f96 (run 33)
     - 5fbf2f96
   * - revision B ``4_spares.odb``
     - 4079e260 (run 33)
     - 4079e260
   * - revision B ``6_1_cts.odb``
     - e45c26f8 (run 33)
     - e45c26f8
   * - revision B ``6_3_global_route.odb``
     - 7d934a49 (run 33)
     - 7d934a49
   * - revision B ``6_final.def``
     - cc84968c (run 33)
     - cc84968c
   * - A1 ``6_final.def``
     - e7f86669 (run 34)
     - e7f86669
   * - B1 ``6_final.def``
     - 1d950894 (run 34)
     - 1d950894

The patched synthesis and the patch files differ from run 34's in their
bytes but not in the layouts that they give; run 34 wrote them in another
folder.

Sign-off
--------

All four configurations gave SIGNOFF PASS with ``record`` matching the
figures in runs/signoff.csv at 2e61feb:

.. code-block:: text

   SIGNOFF PASS palette_ep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=7.435e+05 wire_length_um=3.1671e+06 power_mw=15.825 period_ns=8.333 setup_slack_ns=0.38846 hold_slack_ns=0.10032 ...
   SIGNOFF PASS palette_ep_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... cell_area_um2=7.3946e+05 wire_length_um=3.022e+06 power_mw=15.606 period_ns=8.333 setup_slack_ns=0.3383 hold_slack_ns=0.094999 ...
   SIGNOFF PASS palette_ep_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... synth_cells=44094 ... cell_area_um2=7.435e+05 wire_length_um=3.1705e+06 power_mw=15.827 period_ns=8.333 setup_slack_ns=0.36258 hold_slack_ns=0.10025 ...
   SIGNOFF PASS palette_ep_b1: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... synth_cells=44094 ... cell_area_um2=7.3946e+05 wire_length_um=3.0249e+06 power_mw=15.6 period_ns=8.333 setup_slack_ns=0.15991 hold_slack_ns=0.094905 ...

The steppings' ``frozen`` checks counted no cell added, removed, resized or
moved, and 48 (A1) and 63 (B1) rerouted nets, against the goal of at most
100, as in run 34.

``lock`` has nothing to judge in a clone that stands alone.

Own checks
----------

Revisions. Every own check of both revisions passed but one, as in run 33:
scan shift, GDS layers, the clock report in all six corner and mode
sessions, layout targets, channel count, the spare check and its
self-test, area account, the hand-off views and their fault run, the
four-state run and the pin comparison. The estimate against the extraction
failed on both revisions with run 33's figures and stands in
signoff/pending:

.. code-block:: text

   parasitic_correlation: path slack estimated minus extracted: worst 0.070 ns, 2 of 100 paths over 50 ps
   parasitic_correlation: path slack estimated minus extracted: worst 0.620 ns, 20 of 100 paths over 50 ps

Steppings. On both A1 and B1 every own check passed: the comparison after
routing (``stepping_cones: all 4585 registers agree with the patched
netlist``), the changed-layer rule (``stepping_layers: PASS: only drawn
metal and via layers up to Metal5 changed``, Metal1 to Metal5 and Via1 to
Via4 in both), the GDS layer check, scan shift, the clock report in all six
sessions, and the hand-off views of each stepping with their check
(``check_handoff: PASS``, 714 functional and 779 shift port paths, worst
kindness +1 ps), each with its changed_layers.txt. The four-state run of the
patched RTL passed (``FOUR_STATE PASS``).

One target of ``make signoff`` failed on its own expected text: the layer
check's fault run. The check itself failed on the damaged copy of A1's GDS
as it must, naming both added boxes:

.. code-block:: text

   stepping_layers: FAIL: layers outside Metal1 to Metal5 and Via1 to Via4 drawing changed: 1/0 (unnamed), 126/0 (TopMetal1)
   make[1]: *** [eco/stepping_layout.mk:80: stepping-layers-fault] Error 1

but the target looked for ``1/0 (Activ)``, and the kit's stream map, from
which the check takes its names, names only the routing layers. The
target's text had not been run before this build. The next commit
(f20b343) expects ``1/0 (unnamed)``; its recipe, run by hand on this run's
A1 GDS, passes. With the estimate against the extraction, this is why the
run ended with status 2.

The changed GDS layers of A1, the list that the mask order needs
(build/handoff/palette_ep_a1/changed_layers.txt):

.. code-block:: text

   stepping_layers: 8/0 (Metal1) differs: 7 polygons, 0.068 um2
   stepping_layers: 10/0 (Metal2) differs: 2122 polygons, 186.317 um2
   stepping_layers: 19/0 (Via1) differs: 102 polygons, 1.583 um2
   stepping_layers: 29/0 (Via2) differs: 283 polygons, 10.216 um2
   stepping_layers: 30/0 (Metal3) differs: 760 polygons, 496.028 um2
   stepping_layers: 49/0 (Via3) differs: 76 polygons, 2.744 um2
   stepping_layers: 50/0 (Metal4) differs: 170 polygons, 665.490 um2
   stepping_layers: 66/0 (Via4) differs: 16 polygons, 0.578 um2
   stepping_layers: 67/0 (Metal5) differs: 22 polygons, 173.532 um2
   stepping_layers: PASS: only drawn metal and via layers up to Metal5 changed

The pictures of the revisions are run 32's, since the layouts are the same
files. The steppings' pictures (runs/35_palette_ep_a1_stepping.png and
35_palette_ep_b1_stepping.png since release 1.3.1) were drawn from run 35's stepping databases by
``make stepping-pictures`` at 3f3c114, which added that target after the
release commit.
