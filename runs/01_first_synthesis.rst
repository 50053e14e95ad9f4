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
