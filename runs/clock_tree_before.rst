Clock trees of release 1.0
==========================

This record gives the clock trees of the release build level by level, so
that the same figures can be taken on the trees of release 1.1. They were
measured on the final layouts of the second clean build of run 18 (commit
d2ae084), whose databases are identical to run 18's, with the flow's
extracted parasitics, and on each ``6_1_cts.odb`` with estimated parasitics.

scripts/clock_tree_levels.tcl walks each clock of the functional mode from
its port through buffers, clock gates and muxes to the register and SRAM
clock pins. Level 0 is the net on the port, and level n holds the nets driven
by the cells whose input lies on level n-1. Slew and arrival are read at the
load pins of a level's nets (late, rising, with the SDC's derates). Wire is
the sum of the centre lines of each net's routed wire, about 1% under
``report_wire_length``, which counts the end extensions. The script fails on
a missing database or SPEF, on a clock that reaches no sink, and on a tree
cell that it cannot put in one of its kinds. It was seen failing on four
damaged inputs. You run it one corner a session:

.. code-block:: text

   CHECK_DB=build/flow/palette_ep/6_final.odb \
   CHECK_SPEF=build/flow/palette_ep/6_final_CORNER.spef CHECK_CORNER=slow \
   CHECK_CLOCK_SLEW=0.5 openroad -exit -no_init -threads 2 scripts/clock_tree_levels.tcl

Tree by level
-------------

Revision A's ``fabric_clk`` at the slow corner, in part (30 levels in all,
36 in revision B). The tree builder puts a tree of its own under every clock
gate and balances them with chains of ``sg13g2_buf_16``, which gives the
long run of levels with one or two cells each.

.. code-block:: text

   lvl cells area   nets wire um span um fanout on  below worst mean  arrive types
     0    0     0.0   1  1824.1  1226.4  2-2     0  4125 0.916 0.801 0.531 port
     1    2    90.7   2   123.8   129.5  1-2     0  4125 0.078 0.073 0.926 buf_16 2
     5    5   212.3   5   103.9   113.6  1-2     0  4125 0.278 0.113 1.611 buf_16 4, slgcp_1 1
    10   17   713.1  17  1984.4  1837.8  1-2     0  4125 1.037 0.146 2.536 buf_16 14, buf_8 2, slgcp_1 1
    15   71  3082.7  71  8287.9  8113.5  1-4   100  4119 0.415 0.047 3.767 buf_16 64, buf_8 5, slgcp_1 2
    20  200  9028.5 200 27763.6 24790.7  1-7   526  3830 0.367 0.045 3.990 buf_16 197, slgcp_1 3
    21  236  8017.8 236 25710.9 22612.1  1-8  1146  3304 0.122 0.048 4.051 buf_16 113, buf_4 1, buf_8 122
    28  127  5760.7 127 25000.9 20891.1  2-7   509   983 0.399 0.052 4.236 buf_16 127
    29   95  2257.1  95  6018.4  5271.0  1-8   474   474 0.059 0.047 4.006 buf_16 2, buf_4 3, buf_8 90

.. list-table:: Figures at the slow corner
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - ``fabric_clk`` insertion, min, mean, max (ns)
     - 3.770, 4.118, 4.464
     - 3.937, 4.515, 4.906
   * - ``fabric_clk`` register skew (ns)
     - 0.694
     - 0.968
   * - ``sample_clk`` insertion mean, skew (ns)
     - 1.038, 0.210
     - 1.022, 0.159
   * - Tree pins over 0.5 ns of slew
     - 4 (worst 1.037 ns below clock gate ``_65736_``)
     - 7 (worst 0.881 ns below ``_41332_``)
   * - Root buffer from the ``fabric_clk`` pin (um)
     - 1,232
     - 1,176
   * - Routed wire, ``fabric_clk`` and ``sample_clk`` (um)
     - 194,820 and 18,782
     - 172,205 and 16,790
   * - Clock gates of ``fabric_clk``, distance from their register centroid
     - 66, 55 um mean, 548 um worst
     - 66, 59 um mean, 565 um worst

At the tree stage (``6_1_cts.odb``, estimated) revision A's ``fabric_clk``
had 3.449, 3.760 and 4.090 ns of insertion and 0.640 ns of skew, so the
routed tree is about 0.36 ns slower than the tree stage saw it. The ECO added
4 tree cells in revision A and 7 in revision B.

Tree cells
----------

Cells of both trees by kind, with their area in um2. 1,306 of revision A's
1,619 tree buffers are ``sg13g2_buf_16``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Revision A
     - Revision B
   * - root buffers
     - 2 (91)
     - 2 (91)
   * - branch buffers
     - 1,077 (48,853)
     - 1,045 (47,401)
   * - delay buffers (``delaybuf_*``)
     - 225 (10,206)
     - 263 (11,930)
   * - leaf buffers
     - 290 (6,840)
     - 252 (5,944)
   * - clock gates
     - 74 (2,283)
     - 74 (2,283)
   * - SRAM clock buffers, clock sink, channel and repair buffers
     - 25 (597)
     - 23 (567)
   * - total
     - 1,693 (68,870)
     - 1,659 (68,216)

Clock power
-----------

Sign-off's ``clock_power_mw`` (8.785 mW in revision A, 9.312 mW in revision
B) is the power of the tree cells: their internal power and the switching of
the nets that they drive. scripts/clock_power_split.tcl reads the views,
layout, parasitics and activity that sign-off's run left in its folder and
splits it again. Its sum, 8.783 mW, is within 2 uW of sign-off's.

.. code-block:: text

   POWER_SIGNOFF=build/signoff/palette_ep POWER_DB=build/flow/palette_ep/6_final.odb \
     openroad -exit -no_init -threads 2 scripts/clock_power_split.tcl

.. list-table:: Revision A, typical corner, workload activity
   :header-rows: 1

   * - Part
     - mW
   * - Internal power, 225 delay buffers
     - 2.308
   * - Internal power, 1,077 branch buffers
     - 2.024
   * - Internal power, 290 leaf buffers
     - 1.288
   * - Internal power, the other 101 cells
     - 0.167
   * - Switching, clock wire (38.0 pF)
     - 1.542
   * - Switching, tree cell inputs (25.7 pF)
     - 1.000
   * - Switching, register clock pins (13.7 pF)
     - 0.451
   * - Clock group
     - 8.785

Two thirds of the clock power is the internal power of the tree's
buffers, and the ``sg13g2_buf_16`` inputs load the tree with about twice the
capacitance of the register clock pins. The registers' own clock pin power
(4.00 mW) is counted as sequential power, and the SRAM clock pins' 2.96 mW
of read and write energy as macro power. The ``fabric_clk`` port net (0.40 pF,
0.07 mW) has no driving cell and is counted in no group.

The workload activity comes from a simulation without cell delays, so glitches
on gated clocks are left out. The tree is walked in the functional mode only.
