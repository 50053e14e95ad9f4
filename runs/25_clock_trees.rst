Planned clock trees in both revisions, clean build
==================================================

Run 25 is the first clean build with the planned ``fabric_clk`` tree as the
flow's tree stage in both revisions. A clean clone of commit 332afd8 with an
empty build folder ran ``make signoff THREADS=8`` from 07:10 to 09:31 UTC on
2026-12-26 and ended with status 2. Revision A's final database was written at
07:54 and revision B's at about 09:00; each revision's checks took about 25
minutes.

The trial scripts that this record names under scripts/trials/ were removed
from the tree after release 1.1, since no stage, own check or report used
them; commit 2a1b4ed holds them. rule_layers.py moved to scripts/, where
``make signoff`` runs it as a report on each revision's final DEF.

Three checks failed:

* ``record`` in both configurations, as expected, because runs/signoff.csv
  still held release 1.0.1's figures: cell area, excepted endpoints and power
  in each. The figures were then written with ``signoff run ... --record`` on
  the run's layouts (below).
* The clock report in revision B, at the slow corner in both modes:
  ``sample_clk``'s mean insertion is 1.030 ns, 8 ps over release 1.0's 1.022
  ns (Revision B's ``sample_clk``, below).
* The layout targets in revision B: ``utilization 56.53% ... at least 56%,
  and 56.16% with one row more``, that is, one row fewer in the strip would
  still reach 56%. The check counted the 79 clock gate copies of the tree
  (2,436 um2) as placed cells, although the specification counts the cells
  at the start of placement, before the tree. This failure was missed when
  the run was first read, and was found in run 26; the check now leaves the
  copies out (Layout targets, below).

Everything else passed: the sign-off command's 28 checks of revision A and 29
of revision B, scan shift on all 8 chains, the GDS layer check, the layout
targets of revision A, the channel count, the area account, the hand-off
check and its fault run, the four-state simulation and the pin comparison of
B against A. The clock report passed at every corner and mode in revision A,
and at the typical and fast corners in revision B.

The commit differs from run 24's flow in the three ways that the
specification gives (Clock tree plan, release 1.1): flow/cts.tcl is the
planned tree stage in both revisions, both SDCs limit the clock-path slew to
0.5 ns, and the global route stage and the ECO size up the leaf that drives a
slow clock pin before they add a buffer.

Stages
------

.. code-block:: text

   revision A
   cts: 4113 registers, insertion 2.433 min, 2.590 mean, 2.733 max, skew 0.301 ns   (estimated, tree stage)
   global_route: overflow 39 in tiles with capacity, 0 in tiles with none
   flow: 9 clock buffers sized up for clock pins over 0.18 ns
   flow: 0 clock sink buffers for 0 nets
   eco: 6_5_fill: 24 misses, func setup 0.399 ns (0.000 ns total), hold 0.105 ns, shift setup 27.201 ns, hold 0.105 ns
   flow: 3 clock buffers sized up for clock pins over 0.15 ns
   eco: 6_final is 6_eco_1, 6_eco_1: 0 misses, func setup 0.400 ns (0.000 ns total), hold 0.105 ns, shift setup 27.201 ns, hold 0.105 ns

   revision B
   cts: 4113 registers, insertion 2.476 min, 2.630 mean, 2.773 max, skew 0.297 ns   (estimated, tree stage)
   global_route: overflow 41 in tiles with capacity, 1 in tiles with none
   flow: 5 clock buffers sized up for clock pins over 0.18 ns
   flow: 0 clock sink buffers for 0 nets
   eco: 6_5_fill: 18 misses, func setup 0.207 ns (0.000 ns total), hold 0.106 ns, shift setup 26.206 ns, hold 0.106 ns
   eco: 6_final is 6_eco_1, 6_eco_1: 0 misses, func setup 0.082 ns (0.000 ns total), hold 0.106 ns, shift setup 26.206 ns, hold 0.106 ns

No clock sink buffer was added in either revision, the cause of run 24's
skew miss. At the first global route, setup was -0.88 ns (A) and -0.77 ns (B)
before the stage's repair and 0.00 after it, with hold at +0.12 and +0.11 ns.
The detailed router reached 0 violations in seven iterations in both
revisions, and antenna repair took A from 113 antenna nets to 0 in two rounds
and B from 105 to 0 in three. Revision B's ECO round took setup from +0.207 to
+0.082 ns while it cleared its 18 misses, as in run 24, where the ECO's
fanout repair of a gate enable net that it counts with its antenna diodes
slowed the worst path; the round was kept because it cleared every miss.

Results
-------

Clock figures come from the clock report and scripts/clock_tree_levels.tcl
on sign-off's extraction, and timing, power and area from sign-off and the
area account. Times are in ns, at the slow corner unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1, A
     - Run 25, A
     - Release 1.0.1, B
     - Run 25, B
     - Target
   * - ``fabric_clk`` insertion, min, mean, max
     - 3.770, 4.118, 4.464
     - 2.432, 2.575, 2.714
     - 3.937, 4.515, 4.906
     - 2.541, 2.673, 2.905
     - mean at most 2.8
   * - ``fabric_clk`` register skew
     - 0.694
     - 0.281
     - 0.968
     - 0.364
     - at most 0.40
   * - ``fabric_clk`` insertion mean and skew, typical and fast
     - 2.49 and 1.71 (mean)
     - 1.617, 0.163 and 1.081, 0.112
     - 2.70 and 1.84 (mean)
     - 1.676, 0.216 and 1.119, 0.129
     -
   * - SRAM lead over the registers along the pin edge, mean and range
     - 1.017 (over the mean register)
     - 1.006, 0.940 to 1.088
     - 1.04 (over the mean register)
     - 1.070, 0.981 to 1.168
     - 1.0 within 0.2
   * - SRAM clock pin slew, worst
     - not measured
     - 0.055
     - not measured
     - 0.072
     - at most 0.15
   * - Worst clock-path slew, both clocks, every corner and mode
     - 1.037
     - 0.187
     - 0.881
     - 0.205
     - at most 0.5
   * - ``sample_clk`` insertion mean, skew
     - 1.038, 0.210
     - 0.981, 0.099
     - 1.022, 0.159
     - **1.030**, 0.152
     - the same or better
   * - Tree buffers of both trees (clock report)
     - 66,496 um2 (area account)
     - 1,086, 19,547 um2
     - not measured
     - 1,110, 19,804 um2
     - at most 44,000 um2
   * - Clock power, total power (mW)
     - 8.785, 19.567
     - 3.981, 14.706
     - 9.312, 20.166
     - 3.922, 14.692
     - at most 6.0, at most 17.0
   * - Setup WNS, functional mode, slow and fast
     - +0.418, +2.423
     - +0.399, +2.551
     - +0.130, not noted
     - +0.082, +2.491
     - not negative
   * - Hold WNS, functional mode, slow and fast
     - +0.210, +0.091
     - +0.301, +0.105
     - not noted, +0.097
     - +0.305, +0.106
     - not negative
   * - Setup and hold WNS, shift mode
     - +27.114, +0.091
     - +27.202, +0.105
     - not noted
     - +26.206, +0.106
     - not negative
   * - Hold buffers (area account)
     - 425 cells, 6,940 um2
     - 167 cells, 2,727 um2
     - not noted
     - 138 cells, 2,253 um2
     -
   * - Clock gates (area account)
     - 74 cells, 2,283 um2
     - 161 cells, 4,966 um2
     - 74 cells
     - 153 cells, 4,719 um2
     -
   * - Standard-cell area
     - 775,369 um2
     - 728,222 um2
     - 772,686 um2
     - 724,377 um2
     -
   * - Routed ``fabric_clk`` wire
     - 194,820 um
     - 139,567 um
     - 172,205 um
     - 123,178 um
     -
   * - Port register skew (sign-off)
     - 0.232
     - 0.088
     - 0.171
     - 0.158
     - at most 0.5
   * - Channel track use, corner banks and map banks
     - not noted
     - 36.8%, 31.3%
     - not noted
     - 37.4%, 32.2%
     - at most 75%
   * - Static IR drop
     - 0.15%
     - 0.08% (0.99 mV)
     - 0.13%
     - 0.09% (1.02 mV)
     - 3%

Release 1.0.1's figures are run 19's, which repeated run 18's layouts
(runs/clock_tree_before.rst, runs/own_checks.rst and doc/releases.rst,
Release 1.1). Its SRAM
advance was measured over the mean register, not over the registers along
each pin edge as now.

Both clock power figures are under half of release 1.0.1's, and the total
power is 25% lower in revision A and 27% lower in revision B. The hold
buffers were added by the tree stage's hold repair with its 0.12 ns margin
(revision A: 206 endpoints under the margin, the worst 0.037 ns under it, 162
buffers), 5 more by the global route stage, and none by the ECO. The shorter
and better balanced tree needs 258 fewer hold buffers in revision A than
release 1.0.1's.

Tree by level
-------------

Revision A's ``fabric_clk`` at the slow corner (scripts/clock_tree_levels.tcl,
functional mode). Levels 1 to 6 are the root, the trunk, the hub, the taps,
the arms and the sub-arms; levels 7 to 13 the spines, gate stages and SRAM
chains; levels 14 to 18 the regional trees and leaves.

.. code-block:: text

   level cells area um2  nets  wire um   span um   fanout  sinks sinks  slew   slew   arrive cell types
                                                           on    below  worst  mean   mean
       0     0       0.0     1      10.2      10.5   1-1       0   4125  0.068  0.068  0.039  port
       1     1      45.4     1     429.8     432.4   1-1       0   4125  0.071  0.071  0.201  buf_16 1
       2     1      45.4     1     435.3     438.6   1-1       0   4125  0.070  0.070  0.364  buf_16 1
       3     1      45.4     1     440.2     434.4   1-1       0   4125  0.064  0.064  0.523  buf_16 1
       4     1      45.4     1     671.1     641.1   2-2       0   4125  0.086  0.084  0.694  buf_16 1
       5     2      90.7     2    1984.4    1949.8   2-2       0   4125  0.124  0.122  0.906  buf_16 2
       6     4     181.4     4    1992.1    1985.0   3-5       0   4125  0.082  0.073  1.095  buf_16 4
       7    16     435.5    16     464.7     490.2   1-2       0   4125  0.111  0.063  1.259  buf_8 8, slgcp_1 8
       8    18     424.6    18    2692.6    2706.6   1-2       0   4125  0.095  0.050  1.396  buf_8 18
       9    19     455.4    19    2352.5    2197.9   1-7      12   4125  0.151  0.079  1.525  buf_8 18, slgcp_1 1
      10    26     729.4    26    3002.0    2900.3   1-8       0   4113  0.187  0.105  1.711  buf_8 10, slgcp_1 16
      11    53    1446.1    53    5506.3    5150.7   1-8       0   4113  0.153  0.082  1.880  buf_8 26, slgcp_1 27
      12   108    2854.1   108    4571.8    4248.1   1-8       0   4113  0.174  0.073  2.053  buf_4 23, buf_8 14, slgcp_1 71
      13   134    2730.7   134    9476.7    8410.8   1-8       0   4113  0.153  0.068  2.252  buf_4 69, buf_8 38, slgcp_1 27
      14   236    4336.4   236   38915.6   33280.9   1-8     814   4113  0.154  0.091  2.485  buf_4 138, buf_8 95, slgcp_1 3
      15   359    5619.2   359   49035.5   39885.6   1-8    2255   3299  0.149  0.095  2.564  buf_4 314, buf_8 45
      16   138    2102.9   138   15063.7   12199.8   1-8     897   1044  0.138  0.090  2.604  buf_4 127, buf_8 11
      17    22     328.4    22    2502.6    1978.4   1-8     145    147  0.148  0.091  2.538  buf_4 21, buf_8 1
      18     1      14.5     1      20.3      21.6   2-2       2      2  0.044  0.044  2.584  buf_4 1

.. list-table:: ``fabric_clk`` tree cells by kind (um2)
   :header-rows: 1

   * - Kind
     - Release 1.0.1, A
     - Run 25, A
     - Run 25, B
   * - root buffer
     - 2 (91), both clocks
     - 1 (45)
     - 1 (45)
   * - branch buffers
     - 1,077 (48,853)
     - 261 (6,352)
     - 245 (5,975)
   * - delay buffers
     - 225 (10,206)
     - 128 (1,858)
     - 174 (2,526)
   * - leaf buffers
     - 290 (6,840)
     - 577 (8,484)
     - 569 (8,404)
   * - clock gates and their copies
     - 74 (2,283)
     - 153 (4,719)
     - 145 (4,473)
   * - SRAM clock buffers
     - in the 25 (597) of other buffers
     - 20 (472)
     - 18 (425)
   * - total
     - 1,693 (68,870), both clocks
     - 1,140 (21,931)
     - 1,152 (21,847)

The root buffer ``clkbuf_0_fabric_clk`` sits 15.9 um from the ``fabric_clk``
pin in both revisions (1,232 um in release 1.0.1), so the pin carries 0.029
pF (0.028 pF in B) where it carried about 0.43 pF. The 153 clock gates of
revision A's ``fabric_clk`` tree, synthesized gates and copies, sit 6.9 um on average and at most 16.9 um from the centroid of
their registers (55 um and 548 um in release 1.0.1). Eight of them, one at the
head of each SRAM chain, drive no register.

Clock power
-----------

scripts/clock_power_split.tcl on each revision's sign-off folder, typical
corner, workload activity:

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 1.0.1, A
     - Run 25, A
     - Run 25, B
   * - Internal power of the tree cells
     - 5.787
     - 1.889
     - 1.848
   * - Switching, clock wire
     - 1.542 (38.0 pF)
     - 1.279 (27.4 pF)
     - 1.272 (25.9 pF)
   * - Switching, tree cell inputs
     - 1.000 (25.7 pF)
     - 0.358 (7.0 pF)
     - 0.348 (7.0 pF)
   * - Switching, register clock pins
     - 0.451 (13.7 pF)
     - 0.451 (13.7 pF)
     - 0.451 (13.7 pF)
   * - Clock group (sign-off's ``clock_power_mw``)
     - 8.785
     - 3.980 (3.981)
     - 3.922 (3.922)

Internal power fell by two thirds, because the tree has a third of the
buffer area and few ``sg13g2_buf_16``, and the input capacitance of the tree
cells fell from 25.7 to 7.0 pF. The registers' own clock pin power (3.96 mW)
stays in the sequential group, and the SRAM clock pins' 2.96 mW in the
macro group. Of the registers' 4.90 mW of internal power, 3.96 mW is spent
with only the clock pin toggling, that is on registers clocked while their
data does not change. The script does not say which registers these are,
and no register was clock-gated in the RTL in this job: the RTL is
unchanged since its freeze.

Revision B's ``sample_clk``
---------------------------

Revision B's ``sample_clk`` tree, built by the stock tree builder as in
release 1.0.1, has a mean insertion of 1.030 ns at the slow corner against
release 1.0.1's 1.022 ns, and 0.152 ns of skew against 0.159 ns. Revision A's
is 0.981 ns and 0.099 ns, under its release 1.0.1 figures (1.038 and 0.210
ns). The tree has the same shape in both revisions: 8 clock gates of 50 FIFO
registers each, and 70 ungated registers behind a chain of 3 delay buffers.
Each gate's buffer drives 8 or 9 leaves spread over the whole sample domain.
Revision B's tree is later at every level: 0.103 against 0.090 ns at the end
of the port net (233 um against 211 um), 0.590 against 0.560 ns at the gates,
0.829 against 0.790 ns after the gate buffers, whose 9 nets hold 4,273 um of
wire against 3,916 um, and 1.032 against 0.982 ns at the gated registers.

Three changes were measured and none was kept:

* On the final layout with its extraction, scripts/trials/sample_clk_sizing.tcl
  sized tree buffers to ``sg13g2_buf_16`` in its session only. Its own
  measure (late rising arrival) gives 1.016 ns for the layout as built, 14 ps
  under the clock report's. Sizing the 8 gate buffers lowered the mean by 13
  ps (skew 0.125 ns), and the root and the two buffers below it as well gave
  a mean 12 ps lower (skew 0.108 ns). Sizing the leaves as well raised the
  mean again, through their load on the gate buffers.
* At the tree stage of revision B's placement (run 25's
  ``5_3_detail_place.odb``, estimated parasitics), a copy of flow/cts.tcl
  and flow/fabric_tree.tcl that sized each buffer on a ``sample_clk`` gate
  output to ``sg13g2_buf_16`` right after the tree builder gave 0.962 ns
  against 0.954 ns for the unchanged stage, and one that gave the tree
  builder ``-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16}``
  gave 1.011 ns. These copies were edits for the trial and are not
  committed.

Measured the same way, the tree stage's estimate of revision B's mean is
about 60 ps under the extracted figure of the final layout, so an 8 ps miss
cannot be judged at the tree stage.

A fourth change addresses the cause. The 8 gates sit within about 50 um of
each other beside the root buffer ``clkbuf_0_sample_clk``, which the tree
builder gives two more buffers below it (``clkbuf_1_0__f_sample_clk`` and
``clkbuf_1_1__f_sample_clk``) that drive 4 gates each, a stage of delay for
400 of the 470 registers. Hanging the 8 gates on the root, sized to
``sg13g2_buf_16``, and dropping the two buffers, in a copy of
flow/fabric_tree.tcl right after the tree builder, gave at the tree stage
(estimated, each against the unchanged stage on the same placement):

.. list-table::
   :header-rows: 1

   * - ``sample_clk``, slow corner, estimated
     - Unchanged stage
     - Gates on the root
     - Gates on the root, one delay buffer less on the ungated branch
   * - Revision A, mean and skew (ns)
     - 0.930, 0.079
     - 0.855, 0.140
     - not run
   * - Revision B, mean and skew (ns)
     - 0.954, 0.124
     - 0.886, 0.100
     - 0.872, 0.113

It takes 68 to 75 ps off the mean, far more than the miss, and leaves
``fabric_clk`` and the worst slacks at the tree stage as they were. In
revision A the 70 ungated registers behind the builder's delay chain become
the latest ones, so the skew rises to 0.140 ns, within release 1.0.1's 0.210
ns but over the present 0.079 ns; the ungated branch must be balanced again
(one delay buffer less helped the mean in B and cost skew). The change is
not in the flow, and it was not taken through routing. The copy's code,
placed after ``set_propagated_clock [all_clocks]`` below the tree builder's
``sample_clk`` call:

.. code-block:: tcl

   # The 8 sample_clk gates sit together beside the root buffer, and the tree builder puts a level of buffers
   # between them, which is a stage of delay for 400 of the 470 registers. Where a buffer on the port net reaches
   # only clock gates, through one level of buffers, and no more of them than the fanout limit, the gates hang on
   # that buffer, sized up, and the level goes.
   foreach root_iterm [[[[ord::get_db_block] findBTerm sample_clk] getNet] getITerms] {
     set root [$root_iterm getInst]
     if {![$root_iterm isInputSignal] || ![is_buffer $root]} {
       continue
     }
     set root_net [[$root findITerm X] getNet]
     set middle {}
     set gate_pins {}
     set others 0
     foreach iterm [$root_net getITerms] {
       if {![$iterm isInputSignal]} {
         continue
       }
       set inst [$iterm getInst]
       if {![is_buffer $inst]} {
         incr others
         continue
       }
       lappend middle $inst
       foreach load [[[$inst findITerm X] getNet] getITerms] {
         if {![$load isInputSignal]} {
           continue
         }
         if {[is_clock_gate [$load getInst]] && [[$load getMTerm] getName] eq "CLK"} {
           lappend gate_pins $load
         } else {
           incr others
         }
       }
     }
     if {$others || ![llength $middle] || [llength $gate_pins] > $max_fanout} {
       continue
     }
     foreach load $gate_pins {
       $load disconnect
       $load connect $root_net
     }
     foreach inst $middle {
       set net [[$inst findITerm X] getNet]
       odb::dbInst_destroy $inst
       odb::dbNet_destroy $net
     }
     replace_cell [$root getName] $trunk_buffer
     puts "clock_tree: sample_clk: [llength $gate_pins] clock gates hang on [$root getName] ($trunk_buffer) in place of\
       [llength $middle] buffers"
   }

    # Hang every head on the first spine level, then move each one down by the stages that it arrives before the
    # latest head. A move changes the load of the spine buffers that the other heads share, so the target and the
    # stage delay stay those of the first pass, and later passes move a head only by whole stages of its error.

The miss stays open for this build.

Non-default rule
----------------

The 18 upper tree nets (trunk, hub, taps, arms and sub-arms) carry the
``clock_double`` rule, which doubles the width and spacing on Metal4 and
Metal5 only. The detailed router put all 18 on Metal2 and Metal3, where the
rule is the default width and spacing: in revision A's routed DEF they hold
5,015 um of Metal3 and 1,250 um of Metal2 and no Metal4 or Metal5 wire. The
global router also reported that it dropped the rule on ``clock_trunk_1`` and
``clock_tap_b`` to reduce congestion. So the rule has no effect in this
build. The tree meets its targets without it; the cost in the channel that
the plan gives (about 6 of 574 Metal4 tracks) does not arise, and the
channel count stays at 36.8% and 31.3%. Revision B's upper tree is the same:
5,059 um of Metal3 and 1,206 um of Metal2. The lengths come from
scripts/trials/rule_layers.py on each ``6_final.def``.

Keeping the upper tree on Metal4 and Metal5 needs a layer range for those
nets, which the flow does not set. scripts/trials/route_layers.tcl routed
revision A's ``6_2_shift_hold.odb`` globally as the stage does, once as is
and once with ``set_routing_layers -clock Metal4-Metal5``, the global
router's layer range for clock nets (which clock nets it took it for, and
the overflow, were not read):

.. code-block:: text

   as is:          route_layers: fabric_clk 4113 registers, mean 2.953, min 2.841, max 3.128, skew 0.288 ns
                   wns max -0.88, tns max -18.77, worst slack min 0.32
   Metal4-Metal5:  route_layers: fabric_clk 4113 registers, mean 2.709, min 2.598, max 2.893, skew 0.294 ns
                   wns max -0.91, tns max -19.55, worst slack min 0.33

The layer range takes 0.24 ns off the estimated insertion at the cost of 0.03
ns of setup at the first route. The global route estimate of the tree as
built (2.953 ns) is 0.38 ns over the extracted figure of the final layout
(2.575 ns), so the gain on extraction is not known; the trial was not taken
further.

Estimated and extracted parasitics
----------------------------------

``make correlation`` on revision A (global route on the routed database
against the extraction of ``6_5_fill``) fails on 1 of 100 paths by 2 ps:

.. code-block:: text

   parasitic_correlation: extracted worst setup slack 0.352 ns
   parasitic_correlation: estimated worst setup slack 0.050 ns
   parasitic_correlation: path slack estimated minus extracted: worst 0.052 ns, 1 of 100 paths over 50 ps
   parasitic_correlation: long nets: median capacitance ratio 0.95, 68% at or below 1.0
   parasitic_correlation: FAIL 1 paths estimated more than 50.0 ps kinder than extracted

Run 15 had 28 of 100. The one path runs from ``u_map_bank0``'s ``A_DOUT[63]``
through four repeaters, three of them on Metal5, to ``read_register[127]``,
with 0.82 ns of extracted slack. Timed both ways in one session with the
stage's own estimate and the extraction, its data path is 42 ps slower on
extraction: the repeater nets carry 7 to 11% more capacitance and the SRAM
output net 34% more than the estimate gives. The setup time adds 5 ps. The
clock sides cancel: the estimate makes the shared trunk slower, which raises
the reconvergence credit by 18 ps, while its capture clock arrives 18 ps less
after the launch clock than on extraction. The estimate is on the whole harsher
than extraction (worst slack 0.050 against 0.352 ns), and the path is not
near the worst.

Own checks
----------

The clock report's self-test (``SELF_TEST=1``) on revision A's final layout
failed on all five damaged inputs as it must: a missing database, the placed
database (a clock net over the fanout limit), registers cut from their
leaf, a leaf made a delay cell (skew 0.778 ns over 0.400), and SDC copies
with a 0.05 ns clock-path limit (5,850 of 6,406 tree pins over it).

The hand-off check compared 714 port paths of each functional model and 779
of each shift model with the flat block, with the worst kindness +1 ps, and
its fault run failed on ``ahb_hreadyout`` and ``carrier_valid`` as it must,
in both revisions.

Layout targets
--------------

scripts/check_targets.tcl counts the cells at their synthesized size and
leaves out fill and every buffer and inverter that the repairs or the tree
added. The clock gate copies of the planned tree are not buffers, so it
counted them, which raised revision B's utilization from 56.31% to 56.53%
and made 19 rows of strip enough on paper. The tree stage marks each copy
with the gate that it copies (the ``copy_of`` property), and the check now
leaves out a clock gate that carries that mark. On run 26's layouts, which
are run 25's, the corrected check gives:

.. code-block:: text

   check_targets: pass utilization 49.8%: 636170 um2 of cells over 1276786 um2 of core less SRAMs and keep-out, target 50%
   check_targets: pass utilization 56.31%: 636272 um2 of cells over 1129929 um2 of core less SRAMs and keep-out, at least 56%, and 55.95% with one row more

Revision A's 636,170 um2 is release 1.0's figure to the um2, so the strip of
20 rows stands. The check's self-test on revision A's final layout marks
every other added cell as a copy, and the utilization fault is still caught.

Figures recorded
----------------

``signoff run signoff/palette_ep.toml --record`` and ``signoff run
signoff/palette_ep_revb.toml --record`` ran on the run's layouts in the
clone. They wrote the figures to runs/signoff.csv, and passed every other
check of the command (revision A: SIGNOFF PASS, with ``record`` not
applicable while it writes).

Not run
-------

``make correlation`` on revision B. Equivalence, gate-level simulation and
scan shift ran through sign-off and the own checks on both revisions; no
other test of the gate copies was run.
