Planned clock tree, own clusters and spines
===========================================

Runs 21 to 23 continue run 20's trial of the planned ``fabric_clk`` tree
(flow/clock_tree.tcl, ``make -f flow/tree_trial.mk``), on copies of run 18's
placements of both revisions, at 4 threads. The release flow still builds the
stock tree. Run 21 changed several things at once, so its parts are not
measured apart. Runs 22 and 23 are single changes. The trial's scripts
(flow/clock_tree.tcl, flow/tree_trial.mk, flow/clock_power.tcl) were removed
from the tree after release 1.1; commit 2a1b4ed holds them.

Run 20 had 1,028 regional buffers and 464 balancing buffers. The builder's log
showed the cause of the first: it was given 106 small nets and built each one
its own root and binary tree, about two buffers per cluster of 8 (9 registers
took 3 buffers, 154 took 37). Run 21 builds the clusters itself, with
``sg13g2_buf_4`` leaves over groups of up to 8 registers found by halving each
region, and ``sg13g2_buf_8`` levels above them, 618 cells in all. The builder
now builds only ``sample_clk``. The balancing buffers came from branches that
pass 0, 1 or 2 gate stages. Each region now has a chain of ``sg13g2_buf_8``
below its sub-arm (the spine), and a branch is hung on it lower the fewer gate
stages it passes, at a place set from measured arrivals. The SRAM chains hang
on the same spine. A gate's own registers and each group of up to 8 child gates
get a copy of the gate, so no clock net drives more than 8 loads, and each copy
stands at the centroid of its registers with its buffer against it. That took
the worst gate-output slew from 0.468 to 0.094 ns.

In run 21 the spine's target rose with every pass, because the branch heads
that it moved loaded the spine and became the new latest. Run 22 fixes the
target and the stage delay from the first pass, and trims only a branch that is
at least 0.7 of a stage early. In run 22 every trim overshot, because a trim
placed after a branch buffer left a ``sg13g2_buf_4`` driving the regional tree.
Run 23 puts the trims ahead of the branch buffer and adds a fourth pass, which
cut the trims from 243 to 128.

flow/clock_power.tcl (``make -f flow/tree_trial.mk tree-power``) estimates the
clock cells' power from the typical views, the placement and the workload
activity of sign-off's run of the release layout. Each gate copy takes its
gate's activity and clock wire is taken at 0.178 fF/um. On the release layout
it gives 8.834 mW against sign-off's 8.785 mW. It leaves out routed detours and
coupling, the buffers that later stages add, glitches on gated clocks, the
shift mode and the port net (about 0.07 mW).

Results
-------

Tree stage, slow corner, estimated parasitics. The trial figures were read
again in a session of their own on the saved databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock, revision A
     - Run 23, revision A
     - Stock, revision B
     - Run 23, revision B
   * - ``fabric_clk`` insertion, min, mean, max (ns)
     - 3.410, 3.719, 4.053
     - 2.494, 2.601, 2.742
     - 3.797, 4.311, 4.654
     - 2.482, 2.583, 2.720
   * - Register skew (ns)
     - 0.643
     - 0.248
     - 0.857
     - 0.237
   * - Worst clock pin slew (ns)
     - 0.740, 3 pins over 0.5
     - 0.288
     - 0.579, 2 pins over 0.5
     - 0.206
   * - SRAM lead (ns), SRAM clock pin slew (ns)
     - 0.689 to 1.088, 0.11 to 0.19
     - 0.891 to 1.033, 0.041 to 0.060
     - 0.621 to 1.101, not measured
     - 0.920 to 1.026, 0.041 to 0.077
   * - Tree cells, area (um2)
     - 1,582, 64,065
     - 1,140, 21,822
     - 1,541, 63,041
     - 1,122, 21,234
   * - Clock wire, half perimeters (mm)
     - 175.7
     - 119.3
     - 156.2
     - 99.9
   * - Clock power, estimate (mW)
     - 8.829
     - 4.138
     - 9.238
     - 3.853
   * - Setup and hold WNS after the tree stage's repairs (ns)
     - -0.675, +0.116
     - +0.007, +0.121
     - -0.254, +0.120
     - -0.290, +0.119
   * - First global route: overflow, setup WNS, hold WNS
     - 57 (run 18's first route)
     - 38, -0.968 ns, +0.091 ns
     - 53 (run 18's first route)
     - 11, -0.965 ns, +0.102 ns

.. list-table:: Run 23, revision A, tree cells by kind
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Regional leaves, ``sg13g2_buf_4``
     - 577
     - 8,375
   * - Regional levels
     - 41
     - 967
   * - Clock gates (66, 79 copies, 8 copies on SRAM chains)
     - 153
     - 4,719
   * - Gate and ungated branch buffers
     - 153
     - 3,609
   * - Trims
     - 128
     - 1,858
   * - Spines
     - 50
     - 1,179
   * - SRAM chain buffers
     - 20
     - 472
   * - Root, trunk, taps, arms, sub-arms
     - 18
     - 642

Without the gates the tree buffers take 17,103 um2 against the 44,000 um2
target. The plan's 630 cells counted neither the gate copies nor balancing
beyond its delay stages, and each of the 132 branches rounds its leaves up.

Every overflowed gcell of the first global route lies in one column across
band B (x = 1,173.6 to 1,180.8 um in revision A), under a TopMetal1 VDD and VSS
pair whose via stacks to the rails cut the gcell capacity to 16 to 24. The
stock tree's route overflows in the same column, so the cause is the grid and
not the tree. After the first route the worst setup paths are the ingest check
and the clock gating checks of the gate copies (-0.72 ns), whose enable nets
now drive more copies and are not yet repaired.

Not judged yet: extracted parasitics, the fast corner beyond hold, the shift
mode, equivalence and scan through the 87 gate copies, detailed routing and
sign-off's own power figure. The spine still moves over its four passes and
leaves 128 trims. Taps of their own for each branch head would make its stage
delay steady.
