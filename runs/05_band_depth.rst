Band depth from the cell area
=============================

The macro rows split the core height between band A (ingest, history,
interpolator, echo output, map accumulator) and band B (transform engine,
power, tracker, corner-turn control, host). Band A loses the revision B
strip, so its depth is set for revision B.

Cause
-----

The floorplan first took band A's share from the cell budgets of the
specification, 9,300 of 30,300 cells (31%). The synthesized netlist of
commit 9b0c421 puts 44.4% of the cell area in the band A modules, mostly the
interpolator (14.4%) and the ingest check (12.5%). With 31%, band A in
revision B would have held about 271,000 um2 of cells in about 300,000 um2 of
free area.

Fix
---

Synthesis now writes the cell area of each module, and the floorplan sets
band A's share from the modules listed in the flow settings. Run 06 used
the same RTL as run 05.

.. list-table::
   :header-rows: 1

   * - Run
     - Band A share
     - Band A (um)
     - Band A in revision B (um)
     - Band B (um)
     - fabric_clk WNS (ns)
     - TNS (ns)
   * - 05
     - 31% of cells
     - 221.76
     - 146.16
     - 288.55
     - -1.30
     - -31.2
   * - 06
     - 44.4% of area
     - 271.80
     - 196.20
     - 238.51
     - -2.85
     - -269.0

Result
------

Placement timing got worse. The worst path is now the fabric reset
synchronizer to ``ahb_hreadyout`` (-2.85 ns), which the RTL gates with the
raw reset, followed by the taper to the interpolator sums (-2.61 ns), the
corner-turn operand crossbar into the butterfly (-2.59 ns) and the tracker
copy (-2.51 ns). All of these were reported to the RTL owners. The shallower
band B stretches the transform and tracker paths, so the split trades
revision B density against revision A timing, and it is to be judged again
once the RTL paths are fixed and a global route gives overflow figures.

Not checked
-----------

No revision B placement has been run, so the band A density there is an
estimate from areas.
