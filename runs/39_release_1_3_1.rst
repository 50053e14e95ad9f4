Release build of 1.3.1
======================

Run 39 is the release build of 1.3.1. A clean clone of commit c0bad7b with an
empty build folder ran ``make signoff THREADS=8`` from 11:21 to 14:53 UTC on
2026-12-27 (3 h 32 min, with a second build at four threads beside it for
2 h 40 min of that time) and ended with status 2. It rebuilt revision A from
synthesis to GDS with the spare stage, revision B from revision A's final
database, the pictures and hand-off views of both, and the sign-off command,
the own checks and the clock reports on each. It then synthesized the
patched RTL and built steppings A1 and B1 on the two final layouts with the
stepping script's timing step, and ran on each the sign-off command, the
comparison after routing, the changed-layer list, the GDS layer check, scan
shift, the clock report and the hand-off views with their check, then the
four-state run of the patched RTL and the layer check's fault run.

Layouts
-------

Both revisions came out as in runs 32, 33 and 35, and both steppings as in
run 36, the working-copy build of the timing step (sha256, first 8 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Earlier run
     - Run 39
   * - ``1_synth.v``
     - a4548aa6 (runs 33, 35)
     - a4548aa6
   * - revision A ``4_spares.odb``
     - e110ee25 (runs 33, 35)
     - e110ee25
   * - revision A ``6_1_cts.odb``
     - 607119e2 (runs 33, 35)
     - 607119e2
   * - revision A ``6_3_global_route.odb``
     - ab6739e5 (runs 33, 35)
     - ab6739e5
   * - revision A ``6_5_fill.def``
     - 5e4b4544 (runs 33, 35)
     - 5e4b4544
   * - revision A ``6_final.def``
     - 2e966793 (runs 33, 35)
     - 2e966793
   * - revision B ``1_synth.v``
     - 5fbf2f96 (runs 33, 35)
     - 5fbf2f96
   * - revision B ``4_spares.odb``
     - 4079e260 (runs 33, 35)
     - 4079e260
   * - revision B ``6_1_cts.odb``
     - e45c26f8 (runs 33, 35)
     - e45c26f8
   * - revision B ``6_3_global_route.odb``
     - 7d934a49 (runs 33, 35)
     - 7d934a49
   * - revision B ``6_final.def``
     - cc84968c (runs 33, 35)
     - cc84968c
   * - patched ``1_synth.v``
     - 4e204be3 (run 35)
     - 4e204be3
   * - A1 ``patch.tcl``, B1 ``patch.tcl``
     - 004b47b4, 85bd71ce (run 35)
     - 004b47b4, 85bd71ce
   * - A1 ``6_final.def``
     - e5015f00 (run 36)
     - e5015f00
   * - B1 ``6_final.def``
     - cce9bf0d (run 36)
     - cce9bf0d

The timing step took the same two buffers in each stepping as in run 36:

.. code-block:: text

   stepping: spare_g35_buf buffers stepping_1 into u_host.ahb_hrdata[0], 301.08 um from spare_g35_a21oi_1
   stepping: spare_g51_buf buffers stepping_4 into u_host.ahb_hrdata[7], 110.34 um from spare_g51_mux_1
   stepping: spare_g50_buf buffers stepping_1 into u_host.ahb_hrdata[0], 229.5 um from spare_g50_a21oi_0
   stepping: spare_g35_buf buffers stepping_6 into u_host.irq, 280.8 um from spare_g35_mux_0

Sign-off
--------

All four configurations gave SIGNOFF PASS with ``record`` matching the
figures in runs/signoff.csv at c0bad7b:

.. code-block:: text

   SIGNOFF PASS palette_ep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS palette_ep_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS palette_ep_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS palette_ep_b1: 30 passed; not applicable: lock, rebuilt, levels, faults

.. list-table:: Sign-off figures, slow corner for setup, fast corner for hold, typical for power
   :header-rows: 1

   * - Figure
     - A
     - A1
     - B
     - B1
   * - Setup and hold slack (ns)
     - +0.388, +0.100
     - +0.368, +0.100
     - +0.338, +0.095
     - +0.339, +0.095
   * - Power, clock network (mW)
     - 15.825, 4.521
     - 15.827, 4.523
     - 15.606, 4.298
     - 15.601, 4.293
   * - Nets rerouted (goal at most 100)
     - not a stepping
     - 51
     - not a stepping
     - 67
   * - IR drop
     - 0.10% (1.204 mV)
     - 0.10% (1.204 mV)
     - 0.10% (1.224 mV)
     - 0.10% (1.233 mV)

B1's setup slack is now 0.001 ns above revision B's, so the plan's wish of
no loss holds for B1 and its row leaves signoff/pending. A1 stays 0.020 ns
below revision A on revision A's own worst path (signoff/pending,
``stepping_a1_setup``). Against release 1.3 (run 35), A1 gains 0.005 ns and
B1 0.179 ns, and the steppings' ``frozen`` checks count no cell added,
removed, resized or moved.

Own checks
----------

Revisions. Every own check passed on both revisions but the estimate
against the extraction, as in runs 33 and 35: scan shift, GDS layers, the
clock report in all six corner and mode sessions, layout targets, channel
count, the spare check and its self-test, area account, the hand-off views
with their check and its fault run, the four-state run and the pin
comparison. The estimate against the extraction failed with the same
figures and stands in signoff/pending:

.. code-block:: text

   parasitic_correlation: FAIL 2 paths estimated more than 50.0 ps kinder than extracted
   parasitic_correlation: FAIL 20 paths estimated more than 50.0 ps kinder than extracted

Steppings. Every own check passed on A1 and B1: the comparison after
routing (``stepping_cones: all 4585 registers agree with the patched
netlist``), the changed-layer rule (Metal1 to Metal5 and Via1 to Via4 in
both), the GDS layer check, scan shift, the clock report in all six
sessions, and the hand-off views with their check (779 shift-mode port paths
of 195 ports, worst kindness +0 ps). The four-state run of the patched RTL
passed, and so did the layer check's fault run, which release 1.3's build
had failed on its expected text. The estimate against the extraction is
the only reason for the status of 2. Its misses failed the revision check
target of each revision, and through it ``make signoff``:

.. code-block:: text

   make[1]: *** [Makefile:315: revision-checks] Error 1
   make[1]: *** [Makefile:315: revision-checks] Error 1
   make: *** [Makefile:283: signoff] Error 1

No other target failed.

The GDS layers that A1 changes (build/handoff/palette_ep_a1/changed_layers.txt,
layer, name, polygons of the difference and their area in um2):

.. code-block:: text

   8/0 Metal1 6 0.074
   10/0 Metal2 1797 179.125
   19/0 Via1 101 1.583
   29/0 Via2 283 10.216
   30/0 Metal3 771 497.228
   49/0 Via3 77 2.780
   50/0 Metal4 188 672.227
   66/0 Via4 20 0.722
   67/0 Metal5 28 174.704

B1 changes the same nine layers, with 293 Metal5 polygons of 1,296.907 um2.

Pictures
--------

``make signoff`` drew the revisions' pictures, which come out byte for byte
as run 32's, and now stand in runs/ as the release pictures
(palette_ep_layout.png and the others). ``make stepping-pictures`` in the
same clone after the run drew the steppings' pictures from run 39's
databases, byte for byte as run 36's, and they replace release 1.3's in
runs/palette_ep_a1_stepping.png and palette_ep_b1_stepping.png.

Not run in this build: the power breakdown, which main holds since f294263,
and any check of the release 2.0 plan.
