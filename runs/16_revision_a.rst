Revision A signed off
=====================

Run 16 rebuilt revision A with the two fixes that run 15's sign-off called
for: the output ports get their buffers at the scan-chain stage (commit
3368296), and the ECO buffers an SRAM clock pin whose slew is over its
Liberty limit (commit 5ab8a63). The netlist, the outline and the floorplan
are those of run 15.

Timing by stage
---------------

.. list-table:: Functional setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - Detailed placement, ideal clocks
     - -0.07
     - -0.07
     - not judged
   * - Clock tree and repair
     - -0.68
     - -0.79
     - 0.12
   * - Global route, before repair
     - -1.17
     - -30.04
     - -0.37
   * - Global route, after two repair rounds
     - -0.29
     - -0.29
     - -0.02
   * - Detailed route and fill, extracted
     - -0.093
     - -0.093
     - 0.010
   * - ECO round 1, extracted
     - +0.419
     - 0.00
     - 0.091

Global route left 57 units of overflow (Metal3 7, Metal5 50), none in tiles
without capacity, and no guide crossed an SRAM. The detailed router reached 0
violations and two antenna rounds 0 antenna nets. After fill, the ECO's
measurement found one setup endpoint, four fanout counts over 8 (each with
antenna diodes among its loads) and one slew: map bank 1's ``A_CLK`` at
0.73 ns against the SRAM's 0.6 ns. Its SRAM clock buffer, a chain of one
stage, stands at its driver in band B, so the whole 480 um wire to the pin
hangs on it. The first ECO round put a buffer at the pin and cleared every
miss. The ECO stopped there, since nothing was left to improve. The cause in
the tree stage, which places the first buffer of each chain at the driver,
is left in the flow, because moving it would rebuild from the tree.

Repeatable builds
-----------------

The working tree and two clean clones in other folders, at commits with the
same stage inputs, wrote the same databases. The DEF checksums (sha256) are:

.. list-table::
   :header-rows: 1

   * - Stage
     - /work/main (working tree, 3368296)
     - clean clone, feeda18
     - second clean clone, feeda18
   * - ``5_3_detail_place.def``
     - 15eb672e...
     - 15eb672e...
     - 15eb672e...
   * - ``6_2_shift_hold.def``
     - 61ecc8a6...
     - 61ecc8a6...
     - not built
   * - ``6_5_fill.def`` (detailed route and fill)
     - 3179b3f1...
     - 3179b3f1...
     - not built

The ``6_4_detail_route.odb`` files of the working tree and the first clone are
byte-identical as well. The first clone was stopped after its fill stage,
because its commit predates the ECO fix. All three ran at the default
6 threads.

Sign-off
--------

The whole sign-off run on run 16's ``6_final`` (commit a89c052), with the
bench's new ``positions`` run, was recorded with ``--record``
(runs/signoff.csv):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS palette_ep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14, second ECO
     - Run 16
   * - Setup slack, slow corner (ns)
     - -0.257
     - +0.418
   * - Hold slack, fast corner (ns)
     - 0.089
     - 0.091
   * - Port skew (ns)
     - 0.537
     - 0.232
   * - Clock skew (ns), clock-pin slew at typical (ps)
     - not recorded
     - 0.651, 93
   * - Capacitance and slew misses
     - 1 pin
     - none
   * - Static IR drop
     - 0.14% (1.66 mV)
     - 0.15% (1.86 mV)
   * - Power on the workload
     - 20.8 mW
     - 19.6 mW
   * - Line and branch coverage
     - 99.6%, 99.3%
     - 99.6%, 99.3%
   * - Mutants caught, control mutants
     - 86.7%, 80%
     - 86.7%, 90%
   * - Standard-cell area (um2)
     - 783,982
     - 775,369

The first sign-off run on the same layout, without ``--record``, passed every
check but ``record``, whose figures still were run 14's. IR drop now counts
the 232 feed points per rail that scripts/power_sources.tcl writes; run 14's
list had lost one.
