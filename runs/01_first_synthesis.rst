First synthesis of the full RTL
===============================

The first synthesis of the complete RTL (commit 0e15bec, ``TAPS`` = 8) ran
through ORFS with the project's own synthesis script. The hierarchy was kept
until the cells were mapped, so that ``scripts/unit_cells.py`` could charge
every cell to its unit. Buffers and tie cells are left out of the counts, as
the size rule asks.

.. list-table:: Cells by unit against the budgets the specification gave then
   :header-rows: 1

   * - Unit
     - Budget
     - Cells
     - Area (um2)
   * - Ingest
     - 3,500
     - 7,264
     - 100,801
   * - Pilot history and interpolator
     - 3,500
     - 8,664
     - 103,113
   * - Transform engine
     - 10,500
     - 14,501
     - 154,715
   * - Sequencer, corner turn, power, map
     - 4,000
     - 7,779
     - 101,823
   * - Echo tracker and output
     - 4,600
     - 4,625
     - 84,541
   * - Host interface
     - 3,000
     - 1,640
     - 25,106
   * - Clocks, resets, test
     - 300
     - 37
     - 1,410
   * - Total
     - 29,400
     - 44,523
     - 571,634

The netlist holds 47,223 cells in all, 4,317 flops and 71 clock gates. After
the swap to scan flops the standard-cell area is 646,560 um2, against the
480,000 um2 that the floorplan was first drawn for.

Cause and decision
------------------

The count is 44% over the planned 31,000. The tracker, which ``TAPS`` sizes,
is 4,625 cells, so even ``TAPS`` = 4 cannot bring the total near 31,000. The
excess lies in the ingest, the history and interpolator, the transform engine
and the sequencer group. The count was reported to the RTL owners, and
``TAPS`` stays at 8 until they decide.

The floorplan follows the measured area. At 50% the core became
1,950.24 x 1,300.32 um, the lower macro row left a channel of 253.68 um
(at least 98 um is needed), and the revision B strip came to 19 rows.

Not checked
-----------

Synthesis area is an estimate before repair and the clock tree.

TAPS
----

The count falls by about 380 cells for every tap less (4,625 tracker cells at
``TAPS`` = 8, 3,026 at 4 in the tracker's own synthesis), and it stays above
31,000 at every legal value, so ``TAPS`` = 4, the end of the accepted range
nearest to 31,000, was set in commit 445188b. The synthesis of commit
2c731d2, after the timing work on the RTL, gives this count by unit at
``TAPS`` = 4:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - Ingest
     - 7,013
     - 98,829
   * - Pilot history and interpolator
     - 9,606
     - 112,515
   * - Transform engine
     - 12,310
     - 147,055
   * - Sequencer, corner turn, power, map
     - 7,953
     - 109,932
   * - Echo tracker and output
     - 3,154
     - 57,584
   * - Host interface
     - 1,546
     - 24,955
   * - Clocks, resets, test, top level
     - 50
     - 1,535
   * - Total, buffers and ties aside
     - 41,632
     - 552,405

The netlist holds 43,737 cells in all, 4,566 flops and 73 clock gates. The
count is 34% over the planned 31,000, within the ceiling of 62,000 cells of
the specification's limits.
