Planned sample_clk tree, clock layers and the ECO's fanout count
================================================================

Run 27 built both revisions with the flow of release 1.1.1 in the build
folder of a working copy, at 8 threads, on 2026-12-26. Revision A started
from run 26's placement (its stages up to ``5_3_detail_place.odb`` are those
of release 1.1, byte for byte) and ran from the tree stage to GDS. Revision B
was built from revision A's new final database. Sign-off ran on both final
layouts, and its figures were written to runs/signoff.csv (commit eb3a706).
The release build of 1.1.1, run 28, rebuilt both revisions from a clean
clone of that commit (runs/28_release_1_1_1.rst).

Changes
-------

* flow/sample_tree.tcl builds the ``sample_clk`` tree from the placement in
  place of the stock tree builder (doc/specification.rst, ``sample_clk``
  tree, release 1.1.1). The root buffer stands at the centre of the 400 gated
  registers with the 8 gates around it, each gate drives one
  ``sg13g2_buf_8`` and a regional tree, and the 70 ungated registers hang on
  the port net through a buffer and a delay chain whose length and buffer
  size are chosen on the placement estimate.
* Every session that routes (global route, detailed route, the ECO round and
  the correlation script) gives the global router a Metal4 to Metal5 layer
  range for clock nets, which it applies to the clock nets that drive no
  register.
* The ECO's measure counts a fanout violator only when its loads without
  antenna diodes exceed the limit, as sign-off does.
* The ECO round routes with the upper tree's double rule taken off its nets,
  and puts it back after.
* Revision B's global placement starts from revision A's cell places.
* The ECO dates its final copies, so that make does not run it again when
  no round ran.

First build of revision B
-------------------------

The first build of revision B placed from scratch, as before. Its netlist
differs from run 26's in the sizes of a handful of cells, yet its global
placement ended at 2.75e6 um of wire against run 26's 2.03e6, with 83 of
the pilot FIFO's 400 storage registers spread over the die (up to x = 1,731
um). The ``sample_clk`` tree stage then gave 1.319 ns mean insertion and
0.756 ns of skew:

.. code-block:: text

   clock_tree: sample_clk root (262, 812), 8 gates, 400 gated and 70 ungated registers
   cts: sample_clk 470 registers, insertion 1.090 min, 1.319 mean, 1.847 max, skew 0.756 ns

Two ways of keeping the FIFO in place were tried on that build's
``4_grid.odb``. A placement region around the storage registers in the west
end of band A kept them there, but the placer took the region's 65,709 um2
out of the space of every other cell and inflated the rest by 14.8% for
routability (2.8% without it), so it was not kept. Starting global placement
from revision A's cell places, each band and the macro rows scaled to their
height in revision B, ended at 1.91e6 um with the FIFO in place and the same
routability figure (1.302 against 1.300). That start is now the flow's
(eco/revision_b.tcl writes the places, flow/global_place.tcl reads them).

Tree stage and global route
---------------------------

Register insertion at the slow corner on the placement and global route
estimates, as the tree and global route stages print it (ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - ``sample_clk`` at the tree stage, mean and skew
     - 0.880, 0.083
     - 0.882, 0.062
   * - ``sample_clk`` at global route, mean and skew
     - 1.009, 0.081
     - 0.993, 0.071
   * - ``fabric_clk`` at the tree stage, mean and skew
     - 2.601, 0.252
     - 2.717, 0.226
   * - ``fabric_clk`` at global route, mean and skew
     - 2.706, 0.304
     - 2.843, 0.311

On run 26's placement the stock ``sample_clk`` tree gave 0.930 and 0.954 ns
at the tree stage (run 25 record). The ungated branch was first built with
clusters of 8 by count and arrived 38 ps after the gated branches with two
delay stages, with two leaves of over 150 um span 0.13 ns later than the
rest; clusters of at most 60 um and the choice of chain length and buffer
size brought it to within 16 ps (A) and 5 ps (B) of the gated mean:

.. code-block:: text

   clock_tree: sample_clk delay stages 1, branch buffer sg13g2_buf_4, gated branches at 0.883 ns, ungated at 0.867 ns
   clock_tree: sample_clk delay stages 2, branch buffer sg13g2_buf_16, gated branches at 0.881 ns, ungated at 0.886 ns

Before the layer range, revision A's global route estimate of ``fabric_clk``
was about 2.95 ns (run 25 record). The global route stage left 38 (A) and 18
(B) of overflow in tiles with capacity, and dropped the double rule on
``clock_tap_b`` and ``clock_trunk_1`` to reduce congestion (GRT-0273), as in
run 25.

ECO
---

With sign-off's count, revision A's ``6_5_fill`` had no miss, and no round
ran; the old count would have taken 2 nets with antenna diodes for misses in
each mode. Revision B's had one, a setup miss of -0.272 ns at
``u_front.u_ingest_check.ev_pattern_error``, whose last net carries 0.225 pF
and 2.2 ns of slew; the old count would have added 7 fanout violators in
each mode.

Revision B's round crashed in the global router in three forms, each time
in ``grt::GlobalRouter::addDirtyNet`` below a move of repair_timing on that
path (pin swap, then sizing), as run 17's round did:

* with the antenna diodes of the nets that only they put over the fanout
  limit taken off those nets for the repairs,
* with the same diodes taken off before the session's first routing call,
* with those nets held from repair_design by ``dont_touch`` instead.

The round that ran keeps repair_design's own count, in which a diode is a
load, so it still buffers nets that sign-off does not count over the limit.
The measure, which decides whether a round runs and whether it is kept,
counts as sign-off does.

That round routed clean by the router's own count, but sign-off found
three upper tree nets open (``clock_trunk_0``, ``clock_trunk_1``,
``clock_arm_a0``), each at a via that the round's detailed router left
dangling after it ripped up the unchanged net under the double rule, and
eight Metal4 minimum-area markers on them. With the rule taken off for the
round's routing and put back after, the round routed the same nets clean
and sign-off's routing check passed:

.. code-block:: text

   eco: 6_5_fill: 1 misses, func setup -0.272 ns (-0.272 ns total), hold 0.088 ns, shift setup 26.907 ns, hold 0.088 ns
   eco: 6_eco_1: 0 misses, func setup 0.195 ns (0.000 ns total), hold 0.089 ns, shift setup 26.906 ns, hold 0.089 ns

Results
-------

Sign-off's extraction, slow corner unless named; clock figures from the
clock report, layers from scripts/rule_layers.py.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, A
     - Run 27, A
     - Release 1.1, B
     - Run 27, B
   * - ``sample_clk`` mean insertion, skew (ns)
     - 0.981, 0.099
     - 0.862, 0.103
     - 1.030, 0.152
     - 0.881, 0.070
   * - ``fabric_clk`` mean insertion, skew (ns)
     - 2.575, 0.281
     - 2.489, 0.351
     - 2.673, 0.364
     - 2.635, 0.377
   * - SRAM clock lead (ns)
     - 0.940 to 1.088
     - 0.927 to 1.080
     - 0.981 to 1.168
     - 0.971 to **1.223**
   * - Worst clock-path slew (ns)
     - 0.187
     - 0.193
     - 0.205
     - 0.207
   * - Upper tree wire on Metal2, 3, 4, 5 (um)
     - 1,250, 5,015, 6, 0
     - 37, 50, 1,182, 4,981
     - 1,206, 5,059, not noted
     - 45, 48, 1,120, 5,016
   * - Channel track use, corner and map rows
     - 36.8%, 31.3%
     - 36.6%, 31.1%
     - not noted
     - 36.8%, 33.4%
   * - Clock power, total power (mW)
     - 3.98, 14.71
     - 3.83, 14.54
     - 3.92, 14.69
     - 3.69, 14.36
   * - Tree buffers, both trees (um2)
     - 19,547
     - 18,525
     - 19,804
     - 18,598
   * - Setup, hold (ns)
     - +0.399, +0.105
     - +0.520, +0.096
     - +0.082, +0.106
     - +0.195, +0.089
   * - Standard-cell area (um2)
     - 728,222
     - 726,945
     - 724,377
     - 725,332

Both configurations gave SIGNOFF PASS (29 and 30 checks) with the figures
then recorded. Every own check of revision A passed, and so did revision B's
scan shift, GDS layers, layout targets (56.31%, 55.95% with one row more)
and channel count. Revision B's clock report failed in both modes at the
slow corner on one SRAM:

.. code-block:: text

   clock_report: slow func fabric_clk: FAIL u_core.u_transform.u_transform_bank1.u_macro/B_CLK lead 1.223 ns over 189 registers along its edge, slew 0.069 ns (target 1.0 +- 0.2 ns, slew at most 0.15 ns)

The tree stage accepts an SRAM chain within 0.1 ns of its target on the
placement estimate. It built this one 0.071 ns early (lead 1.075 ns at the
tree stage), and extraction added 0.148 ns. The miss stands in
signoff/pending. Revision A's chains kept within 0.927 to 1.080 ns.

One attempt at a fix was tried after run 27, on a copy of its build: the
tree stage's tolerance for a chain cut from 0.1 to 0.05 ns. It changed
nothing in revision A, whose chains either met 0.05 ns or could not move
earlier than their arm. In revision B it left the clock pins of two SRAMs
(``u_corner_bank3`` and ``u_transform_bank0``) on no net, and the stage's
insertion report stopped on them (STA-2204). The chain loop removes its
chain at the end of every attempt that misses, the fifth included, so an
SRAM whose five attempts all miss is left unclocked. With the tolerance of
0.1 ns no chain of runs 27 and 28 took five attempts, but the loop must keep
its best chain before the tolerance can be cut.

The upper tree's double rule now lies on Metal4 and Metal5: 98.6% of its
wire in A and 98.5% in B, against 0.1% in run 26, and the channel count
stays near release 1.1's (design review, finding 40).

Estimate against extraction
---------------------------

``make signoff`` now runs scripts/parasitic_correlation.tcl on each
revision's ``6_5_fill``, the layout before the ECO. On revision A's it
passed: the median extracted-to-estimated capacitance of the long nets is
0.94, and no path's estimate is kinder than its extraction by more than 50
ps (release 1.1: one path by 52 ps). On revision B's it failed:

.. code-block:: text

   parasitic_correlation: nets of the path whose estimate is kindest, 0.243 ns estimated, -0.272 ns extracted
   parasitic_correlation:   net4122      834 um routed,    662 guided,  127.1/ 211.8 fF,    695/   747 ohm
   parasitic_correlation: path slack estimated minus extracted: worst 0.515 ns, 20 of 100 paths over 50 ps
   parasitic_correlation: FAIL 20 paths estimated more than 50.0 ps kinder than extracted

The kindest path is the ECO's one miss. Its net ``net4122`` was routed 26%
longer than its guide and extracts at 67% more capacitance than the
estimate, and the path nets as a whole extract at a median 0.66 of the
estimated capacitance and 1.43 of the resistance. The long nets correlate
(median 0.97). The miss stands in signoff/pending; the ECO repaired the
path itself.
