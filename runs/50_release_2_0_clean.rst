Clean build of release 2.0
==========================

Run 48, the release build of 2.0, passed sign-off on revision A only:
B, A1 and B1 failed ``record``, whose figures came from older layouts, and
the record was then written from run 48's layouts
(runs/48_release_2_0.rst). Run 50 builds the commit that holds that
record, to show that a clean build passes it.

A clean clone of commit 0dde9a3 with an empty build folder ran
``make signoff THREADS=8`` from 03:29 UTC to 07:12 UTC on 2026-12-28
(3 h 43 min, with a trial run of six threads beside it for about two
hours, run 51) and ended with status 2. The commits between 0c3e758 and
0dde9a3 change only records, docs, pending rows, runs/signoff.csv, the
pictures and a trial patch, so the flow is that of 0c3e758.

Layouts
-------

Every layout is run 48's byte for byte (sha256, first 8 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Run 48
     - Run 50
   * - ``1_synth.v``
     - a4548aa6
     - a4548aa6
   * - revision A ``6_3_global_route.odb``
     - 771e7426
     - 771e7426
   * - revision A ``6_final.def``
     - d81a56aa
     - d81a56aa
   * - revision B ``1_synth.v``
     - fe25988d
     - fe25988d
   * - revision B ``6_3_global_route.odb``
     - 074af091
     - 074af091
   * - revision B ``6_final.def``
     - a1e9b56c
     - a1e9b56c
   * - patched ``1_synth.v``
     - 4e204be3
     - 4e204be3
   * - A1 ``patch.tcl``, ``6_final.def``
     - 953a2406, 0f7f53b1
     - 953a2406, 0f7f53b1
   * - B1 ``patch.tcl``, ``6_final.def``
     - 842d624a, 0f9e534f
     - 842d624a, 0f9e534f

Sign-off
--------

All four configurations gave SIGNOFF PASS, with ``record`` matching
runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS palette_ep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS palette_ep_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS palette_ep_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS palette_ep_b1: 30 passed; not applicable: lock, rebuilt, levels, faults

The figures are those of run 48 (README, Targets and results; doc/releases.rst,
Release 2.0).

Own checks
----------

The own checks gave run 48's results. On both revisions every own check
passed but the estimate against the extraction, which failed on 1 path of
revision A (0.057 ns) and 14 of revision B (worst 0.572 ns), as in run 48
(signoff/pending, rows correlation and correlation_revb): scan shift, GDS
layers, the clock report in all six corner and mode sessions with its
fault run (register skew 0.399 ns in A and 0.324 ns in B), the power
breakdown and its fault run, layout targets, channel count, the spare
check, the area account, the hand-off views with their check and its fault
run, the four-state run and the pin comparison passed. On A1 and B1 every
own check passed: the comparison after routing (``stepping_cones: all 4585
registers agree with the patched netlist``), the changed-layer list (9 of
35 layers, all in Metal1 to Metal5 and Via1 to Via4), scan shift, GDS
layers, the clock report (register skew 0.399 ns in A1 and 0.299 ns in
B1) and the hand-off views with their check; the four-state run of the
patched RTL passed, and the layer check's fault run failed on its damaged
copy as it should, on 1/0 and 126/0 (TopMetal1). The run's status 2 comes
from ``revision-checks`` of both revisions, the estimate against the
extraction, and from nothing else; in run 48 the steppings' ``record``
failed too.

.. code-block:: text

   parasitic_correlation: path slack estimated minus extracted: worst 0.057 ns, 1 of 100 paths over 50 ps
   parasitic_correlation: path slack estimated minus extracted: worst 0.572 ns, 14 of 100 paths over 50 ps
   stepping_cones: all 4585 registers agree with the patched netlist
   stepping_layers: PASS: only drawn metal and via layers up to Metal5 changed

Pictures
--------

The run drew the layout, congestion and setup path pictures of both
revisions into its clone's runs/, and each equals the committed picture,
byte for byte. ``make stepping-pictures``, run afterwards in the clone on
the run's databases, drew runs/palette_ep_a1_stepping.png and
runs/palette_ep_b1_stepping.png equal to the committed ones, byte for byte.
