Planned clock tree, first trial
===============================

Run 20 is the first trial of the ``fabric_clk`` tree planned for release 1.1
(doc/specification.rst, Clock tree plan). flow/clock_tree.tcl builds it on a
copy of run 18's revision A placement (``5_3_detail_place.odb``, identical in
the second clean build) in place of the stock builder's tree, and
``make -f flow/tree_trial.mk tree-trial tree-reference tree-route`` judges
it at the tree stage and at a first global route, at 4 threads, under
build/trials/tree/. The release flow is unchanged: flow/cts.tcl still builds
the stock tree. flow/clock_tree.tcl, flow/tree_trial.mk and
flow/clock_power.tcl were removed from the tree after release 1.1, since
no stage, own check or report uses them; commit 2a1b4ed holds them.

The script finds the pin, the macro rows, the bands, the hub row between the
macro rows and the channel by query. It places the root ``sg13g2_buf_16`` at
(1932, 321) beside the pin, runs the trunk 1,314 um west along band B and up
the channel with repeaters at (1528, 354) and (1090, 354) to the hub at
(976, 679), then the band taps at (976, 990) and (976, 354), the arms at
x = 490 and 1,462 and the ``sg13g2_buf_8`` sub-arms at x = 248, 733, 1,219 and
1,704. Each of the 66 clock gates is cloned once for every region that holds
its registers (61 clones) and drives one ``sg13g2_buf_8``. The 106 branch
nets with more than 8 registers get regional trees from one run of the tree
builder (``sg13g2_buf_8`` above, ``sg13g2_buf_4`` at the leaves, clusters of
8 within 60 um), and every early branch is delayed at its root to the latest.
The 18 upper nets carry a rule of double width and spacing on Metal4 and
Metal5, which global route took without a crash.

Trials
------

The first trial stopped with CTS-0065: a second run of the tree builder in
one session fails on its delay tables, so ``sample_clk`` is now built in the
same run as the regional trees, with their cells. The second trial had
1.72 ns of skew. The register arrivals by branch showed three causes: a
wrong arm position, which the legalizer moved 990 um; the builder's
``-repair_clock_nets``, which buffered one side of each tap only and made the
east half 0.4 ns late; and gates driving their child gates directly, at 0.4
to 0.6 ns of delay and 0.62 ns of slew. With those fixed, branches still
spread from 2.0 to 3.05 ns, because they pass 0, 1 or 2 gate stages and the
builder does not balance across the listed nets, so each early branch now
gets ``sg13g2_buf_4`` stages at its root. The third trial with the plan's two
delay stages below each sub-arm came to 3.34 ns of mean insertion, and the
SRAM chains needed 5 to 7 more stages to wait for the registers, which sit
1.5 ns or more below the sub-arm. The delay stages were taken out, and the
SRAM leads stayed within 1.0 +/- 0.2 ns. The fourth trial only renamed the
SRAM chain buffers so that scripts/clock_tree_levels.tcl knows them.

Results
-------

Slow corner, estimated parasitics, both trees measured by the same report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree (``6_1_cts.odb``)
     - Trial 4 (``6_1_tree.odb``)
   * - ``fabric_clk`` insertion, min, mean, max (ns)
     - 3.410, 3.719, 4.053
     - 2.504, 2.704, 2.814
   * - Register skew (ns)
     - 0.643
     - 0.309
   * - Worst slew (ns)
     - 0.740 at ``clkbuf_0__26338_/A``, 3 pins over 0.5
     - 0.468 at a gate output, none over 0.5
   * - SRAM lead (ns), SRAM clock pin slew (ns)
     - 0.689 to 1.088, 0.11 to 0.19
     - 0.904 to 1.092, 0.04 to 0.06
   * - Tree cells, area (um2)
     - 1,582, 64,065
     - 1,891, 40,911
   * - Clock wire, half perimeters (mm)
     - 175.7
     - 154.8
   * - ``sample_clk`` insertion mean, skew (ns)
     - 1.00, 0.19
     - 0.943, 0.088
   * - Setup and hold WNS after the tree stage's repairs (ns)
     - -0.675, +0.116
     - +0.008, +0.119
   * - First global route: overflow, setup WNS, hold WNS
     - 57, not repeated here
     - 68 (Metal5 57, Metal3 11), -0.786 ns, +0.097 ns

The trial meets the tree-stage targets (2.8 ns, 0.40 ns, 0.5 ns, SRAM lead
1.0 +/- 0.2 ns) with 36% less cell area, but not the plan's cell count: the
464 balancing ``sg13g2_buf_4`` (6,735 um2) and 1,028 regional tree buffers
make 1,891 cells against the planned 630. Before repair, the setup misses
(-5.1 ns) were the clock gating checks of the clones, whose enable nets fan
out unbuffered (4.8 ns of slew); the tree stage's repairs mend them.

Not judged in this run: extracted parasitics, the fast corner beyond hold,
the shift mode, equivalence and scan through the cloned gates, clock power,
revision B, the channel count with the wide rule, and detailed routing.
Next, the balancing buffers are to be cut by shallower trees under the gate
buffers, the gate-output slew by a gate buffer placed against its gate, and
the Metal5 overflow near the taps read from the congestion map.
