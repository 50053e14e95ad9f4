Mended RTL, both revisions laid out
===================================

Run 53 built commit 6064454, the reset and valid-report mends with revision
B's strip fixed at 20 rows, from a clean clone with ``make signoff
THREADS=12``, from 20:30 UTC on 2026-12-28. Both revisions reached their
final databases and GDS. The run was stopped at 00:20 UTC on 2026-12-29,
while the steppings and revision B's sign-off ran, so A1, B1 and revision B
have no sign-off and the own checks did not run.

.. code-block:: text

   floorplan: revision B strip 20 rows, 75.60 um, the rule needs 19
   global_route: overflow 24 in tiles with capacity, 1 in tiles with none         (A)
   eco: 6_final is 6_eco_1, 6_eco_1: 0 misses, func setup 0.433 ns (0.000 ns total), hold 0.105 ns, ...   (A)
   global_route: overflow 9 in tiles with capacity, 0 in tiles with none          (B)
   eco: 6_final is 6_5_fill, 6_5_fill: 0 misses, func setup 0.187 ns (0.000 ns total), hold 0.102 ns, ... (B)

Revision A's sign-off
---------------------

The sign-off command ran on revision A in a working copy of 4239bf2 (the
same RTL, flow and constraints, with the new crossing entry) on run 53's
build, with the checks of the layout, timing, power and decks, and without
lock, design, bench, coverage, mutants and the configuration checks that
need the whole run. Every check passed but three:

* ``gatesim`` failed in runs ``reset_fabric``, ``reset_both`` and
  ``registers`` on the synthesized and the final netlist, on the bench rule
  that ``ahb_hreadyout`` is low at every edge while ``fabric_rst_n`` is low.
  That rule holds for an asynchronous assertion, which the mend removed, and
  the working copy held the bench before its change.
* ``record``: the timed endpoints (28,611 against 29,459), excepted
  endpoints (8,732 against 9,572) and wire length (3.263 against 3.181 m)
  moved by more than 2% from release 2.0's record.
* ``goals`` had no ``bench_latency_cycles``, because the bench did not run.

.. code-block:: text

   figures: synth_cells=44177 cell_area_um2=7.476e+05 wire_length_um=3.2629e+06 power_mw=14.92 setup_slack_ns=0.43332 hold_slack_ns=0.10475
   PASS  lvs          12 of 12 items passed, 2503 s
   PASS  drc          3 of 3 items passed, 4651 s

.. list-table:: Revision A, release 2.0 (run 50) and run 53
   :header-rows: 1

   * - Figure
     - Run 50
     - Run 53
   * - Setup, hold (ns)
     - +0.447, +0.096
     - +0.433, +0.105
   * - Power on the workload (mW)
     - 15.005
     - 14.92
   * - Standard-cell area (um2)
     - 742,570
     - 747,600
   * - Synthesized cells
     - 44,124
     - 44,177

Not run
-------

Revision B's sign-off, the steppings A1 and B1, the own checks (clock
report, correlation, spares, pins, scan shift, four-state run on the
netlists, hand-off) and the pictures did not run on run 53's layouts. The
revision A figures above are not a release: main's ``make signoff`` has
yet to build and sign off all four configurations and write the record.
