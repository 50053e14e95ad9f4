Tree sizing trial
=================

Run 42 tried the tree sizing of the power recovery plan (doc/
specification.rst, Power recovery, release 2.0) at the tree stage, the
first stage that shows it. In a working copy, scripts/trials/
tree_sizing.patch lets ``TRIAL_SPINE_BUFFER`` and ``TRIAL_REGION_BUFFER``
replace the ``sg13g2_buf_8`` of the spines and of the regional levels above
the leaves in flow/fabric_tree.tcl, and ``TRIAL_LEAF_BUFFER`` the leaves'
``sg13g2_buf_4``. The tree stage alone ran again at eight
threads from run 39's ``5_3_detail_place.odb`` of revision A (the same file
as run 32's), once with both set to ``sg13g2_buf_4`` (trial A, 14:58 to
15:04 UTC on 2026-12-27), once with the regional levels alone (trial B,
15:05 to 15:10), and once with every leaf as ``sg13g2_buf_2`` (trial C,
15:15 to 15:20). The variables are no stage input, so trials B and C were
forced by removing the stage's stamp. scripts/trials/tree_power_estimate.tcl then
estimated the power of each tree stage with sign-off's typical views and
workload activity from run 39 and wires estimated from the placement, the
same way for all three.

.. list-table:: ``fabric_clk`` at the tree stage, placement estimate, slow corner
   :header-rows: 1

   * - Figure
     - Run 39
     - Trial A: spines and regional levels ``sg13g2_buf_4``
     - Trial B: regional levels ``sg13g2_buf_4``
     - Trial C: leaves ``sg13g2_buf_2``
   * - Spine heads after the last spine pass (ns)
     - 2.375 to 2.702
     - 2.223 to 3.316
     - 2.350 to 2.842
     - 2.386 to 2.716
   * - Branch delay buffers
     - 189
     - 466
     - 312
     - 193
   * - Tree cells, area before the SRAM chains
     - 1,231, 22,944.9 um2
     - 1,503, 26,004.0 um2
     - 1,356, 24,342.0 um2
     - 1,234, 19,582.8 um2
   * - Mean insertion, skew (ns)
     - 2.680, 0.285
     - 3.140, 0.309
     - 2.832, 0.320
     - 2.703, 0.439
   * - Tree pins over the 0.5 ns slew limit
     - 0
     - 0
     - 0
     - 15
   * - Tree buffers (mW, estimate)
     - 4.07
     - 3.67
     - 3.97
     - 3.69
   * - Registers (mW, estimate)
     - 5.80
     - 5.80
     - 5.80
     - 5.76
   * - All instances (mW, estimate)
     - 15.59
     - 15.24
     - 15.47
     - 15.16

The smaller cells save power where they sit (trial A: spines 0.87 to
0.58 mW, regional levels 0.55 to 0.45 mW), but they slow the branches
unevenly, and the trim pass balances them with delay buffers, 277 more in
trial A and 123 more in trial B. The mean insertion rises by 0.46 and
0.15 ns. Run 39's final layout reads 2.561 ns against the target of 2.8 ns,
0.12 ns below its own tree stage, so trial A would miss the target and
trial B would keep about 0.09 ns of it, for 0.10 mW.

The branch sizing is therefore worth far less than the plan's 0.46 mW: the
insertion target leaves room for about 0.1 to 0.2 mW, and the delay buffers
that balance it take part of that back.

The leaves behave otherwise. As ``sg13g2_buf_2`` they keep the spine
spread and the insertion (2.703 ns), take 3,362 um2 off the tree, and save
0.38 mW of tree power and 0.43 mW in all on the estimate; the registers'
own power does not rise with the slower edge. But 15 tree pins exceed the
0.5 ns clock slew limit, and the skew rises to 0.439 ns against 0.40 ns, so
a leaf must be sized by its load and wire, with ``sg13g2_buf_4`` kept where
the smaller cell breaks the slew or the skew. The plan now carries both
figures. Not run: the rest of the flow, the clock report on extraction, and
a sizing chosen by load, net by net.
