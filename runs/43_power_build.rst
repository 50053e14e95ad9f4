Power recovery build
====================

Run 43 built both revisions with the first measures of the power recovery
plan (doc/specification.rst, Power recovery, release 2.0): a clock gate in
place of each spare pair's leaf, and the ``fabric_clk`` leaves and regional
levels sized down by load. It ran in the main checkout on 2026-12-27 with
``make final`` and ``make revision_b`` at ``THREADS=8`` (revision A 16:55 to
17:14 UTC from the floorplan on, revision B 17:14 to 18:05 UTC), then
``make revision-checks`` for each revision at ``THREADS=4`` and ``6``. The
flow files are those of main from commit c63502f on, so a clean
``make signoff THREADS=8`` of a later commit that leaves flow/, eco/revision_b*
and the constraints alone builds the same layouts.

.. list-table:: Layouts (sha256 of ``6_final.def``, first 8 digits)
   :header-rows: 1

   * - Revision
     - Run 39 (release 1.3.1)
     - Run 43
   * - A
     - 2e966793
     - d81a56aa
   * - B
     - cc84968c
     - b0ceaf48

The tree stage
--------------

The tree is built and balanced with leaf buffers as before. Before the
spine passes, ``size_tree_level`` makes each leaf an ``sg13g2_buf_2`` and
each regional buffer an ``sg13g2_buf_4``, times the level, and keeps the
smaller cell where the slew at its loads is under 0.15 ns and its delay
within the 75th percentile of the level's delays with the larger cell. At
the end of the stage each spare pair's leaf makes way for
``clock_gate_spare_gNN``:

.. code-block:: text

   clock_tree: 249 of 624 sg13g2_buf_4 cells (^clkbuf_leaf_[0-9]+$) sized to sg13g2_buf_2, delay target 0.224 ns, slew limit 0.15 ns
   clock_tree: 6 of 48 sg13g2_buf_8 cells (^clkbuf_region_[0-9]+$) sized to sg13g2_buf_4, delay target 0.199 ns, slew limit 0.15 ns
   clock_tree: 54 spare leaves replaced by clock gates, GATE on net1876
   cts: fabric_clk 4113 registers, insertion 2.556 min, 2.674 mean, 2.828 max, skew 0.272 ns

Revision B sized 280 of 621 leaves and 3 of 45 regional buffers. At the
tree stage of A the trim pass needed 170 delay buffers (run 39: 189), the
hold repair 129 buffers (160), and the skew was 0.272 ns (0.285 ns).
Revision B's netlist step removed the 54 gates with the buffers, and its
tree stage made them again.

Sign-off
--------

The sign-off command passed every check on both revisions but ``record``,
whose figures came from run 39: power, setup slack (B) and the count of
excepted endpoints moved by more than 2%. The record was then written from
these layouts with ``--record`` (runs/signoff.csv).

.. list-table:: Sign-off figures, run 39 against run 43
   :header-rows: 1

   * - Figure
     - A, run 39
     - A, run 43
     - B, run 39
     - B, run 43
   * - ``power_mw`` (target 14.3)
     - 15.825
     - 15.005
     - 15.606
     - 14.885
   * - ``clock_power_mw`` (target 3.8)
     - 4.521
     - 4.161
     - 4.298
     - 4.030
   * - Setup slack (ns)
     - +0.388
     - +0.447
     - +0.338
     - +0.061
   * - Hold slack (ns)
     - +0.100
     - +0.096
     - +0.095
     - +0.085
   * - Standard-cell area (um2)
     - 743,501
     - 742,570
     - 740,339
     - 739,147

Neither revision meets the power targets. Revision A is 0.71 mW over the
total and 0.36 mW over the clock group, revision B 0.58 and 0.23 mW.

Revision B's setup slack fell from +0.338 to +0.061 ns. Its worst path is
the channel path of design review finding 74, from
``u_core.u_map.host_bank`` to ``u_core.u_map.read_data[13]``, where an
``sg13g2_nand3_1`` drives 100 fF with a 1.36 ns edge and an
``sg13g2_a21oi_2`` drives 314 fF with a 2.08 ns edge. The flow's own
measure of the routed layout found no miss, so no ECO round ran.

Power by kind
-------------

``make power-breakdown`` on each layout, in mW. Its parts add up to
``power_mw`` and, for the clock kinds, to ``clock_power_mw``.

.. list-table::
   :header-rows: 1

   * - Kind
     - A, run 39
     - A, run 43
     - B, run 39
     - B, run 43
   * - Clock tree buffers
     - 3.861
     - 3.818
     - 3.586
     - 3.611
   * - Spare clock leaves
     - 0.374
     - 0.053
     - 0.430
     - 0.116
   * - Spare clock gates (outside the clock group)
     - 0
     - 0.092
     - 0
     - 0.092
   * - Clock gates, SRAM clock and clock sink buffers
     - 0.287
     - 0.290
     - 0.282
     - 0.303
   * - Spare flip-flops
     - 0.542
     - 0.004
     - 0.542
     - 0.004
   * - Register clock pins
     - 3.961
     - 3.952
     - 3.964
     - 3.959
   * - Registers otherwise
     - 1.323
     - 1.324
     - 1.325
     - 1.331
   * - SRAMs
     - 3.095
     - 3.095
     - 3.095
     - 3.095
   * - Logic
     - 1.608
     - 1.611
     - 1.617
     - 1.625
   * - Repair buffers
     - 0.709
     - 0.704
     - 0.707
     - 0.694
   * - Other buffers and cells
     - 0.068
     - 0.062
     - 0.058
     - 0.054

The gates saved what the plan expected: the spare flops' 0.54 mW and the
spare leaves' 0.32 mW, less 0.09 mW for the closed gates, 0.77 mW in each
revision. The leaves that stay are the branch buffers of region a3 in A and
of a3 and b0 in B, which drive only gates. The sizing by load saved only
0.04 mW of tree power in A and none in B. The leaves that the rule could
size are mostly behind clock gates, where the clock runs seldom, while the
leaves of the ungated registers drive the larger clusters and keep
``sg13g2_buf_4``.

The parts that no layout measure reaches are the register clock pins
(3.95 mW), the SRAMs, whose power is 2.96 mW with only their clock pins
toggling, the registers' data power, the logic and the repair buffers'
switching: 10.7 mW in both revisions. Under 14.3 mW this leaves 3.6 mW for
the clock network, 0.5 mW below its present figure and below release
1.1.1's tree without spares.

Own checks
----------

Revision A passed every own check but the estimate against the extraction
(one path 0.057 ns kinder estimated than extracted, signoff/pending). The
clock report gave a register skew of 0.399 ns against 0.40 ns, a mean
insertion of 2.592 ns against 2.8 ns, an SRAM lead of 0.989 to 1.187 ns,
and 54 stopped gates in the functional mode and none in the shift mode. The
hand-off check first failed on views left in the build folder by an older
layout. The check passed on views made afresh from run 43's layout, and
the views now hang on a stamp of the layout's content (flow/handoff.mk).

Revision B failed the clock report. Its ``fabric_clk`` register skew is
0.502 ns at the slow corner against 0.40 ns, with the mean insertion at
2.525 ns and the SRAM lead at 0.972 to 1.132 ns. The global route stage
sized 10 leaves up and still found clock pins over 0.18 ns on 5 leaf nets,
and gave them 18 clock sink buffers (run 39: 7 for 2 nets). The registers
behind these buffers take one stage more and arrive latest, up to 2.862 ns,
while the earliest arrive at 2.360 ns. The estimate against the extraction
also failed on B, with 13 paths over 50 ps.

Steppings
---------

``make -j2 steppings THREADS=4`` built A1 and B1 on these bases (18:20 to
18:41 UTC, after a first try failed because make started the stepping's
synthesis twice in one folder; the synthesis now runs ORFS serially). Each
took two spare flip-flops, whose gates the stepping opened on their groups'
tie-high nets, and touched 44 nets. ``make stepping-checks`` for B1 rebuilt
B1's layout at three threads first, because flow/common.tcl had changed in
between (the clock sink repair, which the stepping does not call). Its
sign-off passed every check but the record: setup +0.068 ns against
revision B's +0.061 ns, hold +0.086 ns, 14.905 mW with 4.033 mW in the
clock group. The cone check found all 4,585 registers agreeing with the
patched netlist, the layer check only Metal1 to Metal5 and Via1 to Via4
changed, and the scan shift test passed. The rest of B1's checks were cut
off and run by hand after (clock report and power breakdown).

A1's checks were stopped unfinished: through the layer list, whose rule
depends on the base's GDS, make began to build revision A again from the
floorplan at three threads after the change of flow/common.tcl. Its stages
up to ``6_2_shift_hold`` in the main build folder are therefore no longer
run 43's, while ``6_final`` still is. A1 has no sign-off from this run.

Not run: a clean build from an empty folder, and the steppings' records.
