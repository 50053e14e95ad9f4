Planned clock tree through routing
==================================

Run 24 takes the planned ``fabric_clk`` tree of runs 21 to 23 through the
whole flow of revision A and judges it on extracted parasitics. The tree
stage is flow/cts_planned.tcl, which ``make CTS_STAGE=cts_planned`` runs in
place of flow/cts.tcl. It sources flow/fabric_tree.tcl, which holds the tree
steps of the trials, in place of the stock tree builder and its SRAM chain
step. The procedures that the trial script and the stage share are in
flow/clock_tree_procs.tcl. The stage no longer runs ``repair_clock_sinks``,
since every register already hangs on a leaf of 8 sinks or fewer. The later
stages are unchanged, and the release flow still builds the stock trees.

The build folder was a copy of the release build of revision A, so the stage
stamps started ``make final THREADS=4`` at the tree stage, on run 18's
placement. Sign-off ran with ``--only corners,parasitics,slack,clocks,electrical,power``.
The clock report, scripts/clock_tree_levels.tcl at the slow and fast corners,
flow/clock_power.tcl (removed after release 1.1; commit 2a1b4ed holds it),
scripts/clock_power_split.tcl and the area account ran
on the final layout with sign-off's extraction. Every process was held to 4
threads, while another build used the rest of the machine. The run's stage
script was named flow/cts.tcl in a build of its own, and is committed as
flow/cts_planned.tcl. Its preparation of the placement (SRAM clock pins off
their nets, channel and SRAM output buffers) has since moved to the top of
flow/fabric_tree.tcl, which the trial script shares, with the same commands
in the same order. The trial script rebuilt the same database byte for byte
after the move.

Stages
------

Release 1.0's times come from the release build's logs, which ran at 6
threads, so the two columns are not a like-for-like comparison.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0, 6 threads
     - Planned tree, 4 threads
   * - Clock tree and repair (``6_1_cts``)
     - 1 min 15 s
     - 3 min 52 s
   * - Shift-mode hold (``6_2_shift_hold``)
     - 28 s
     - 30 s
   * - Global route and repair
     - 4 min 36 s
     - 7 min 06 s
   * - Detailed route and antenna repair
     - 23 min 22 s
     - 36 min 40 s
   * - Fill
     - 9 s
     - 11 s
   * - Timing ECO
     - 7 min 17 s
     - 10 min 40 s
   * - Sign-off, six groups
     - not run alone
     - 3 min 50 s

The tree stage repeated run 23's tree exactly (1,140 cells, 21,822 um2, 128
trims, 50 spine buffers). Global route overflowed by 39 on the first route
and 42 on the last, all in tiles with capacity. The detailed router went from
16,823 violations to 0 in seven iterations, and two antenna rounds took the
antenna nets from 107 to 6 and then to 0.

.. code-block:: text

   global_route: overflow 39 in tiles with capacity, 0 in tiles with none
   flow: 30 clock sink buffers for 9 nets
   eco: 6_5_fill: 16 misses, func setup 0.298 ns (0.000 ns total), hold 0.104 ns, shift setup 27.035 ns, hold 0.104 ns
   flow: 8 clock sink buffers for 4 nets
   eco: 6_final is 6_eco_1, 6_eco_1: 0 misses, func setup 0.114 ns (0.000 ns total), hold 0.105 ns, shift setup 27.036 ns, hold 0.105 ns

Results
-------

Clock figures come from the clock report on sign-off's extraction, and
timing and power from sign-off. Times are in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, revision A
     - Planned tree
     - Target
   * - ``fabric_clk`` insertion at slow, min, mean, max
     - 3.770, 4.118, 4.464
     - 2.434, 2.590, 2.928
     - mean at most 2.8
   * - ``fabric_clk`` register skew at slow
     - 0.694
     - 0.494
     - at most 0.40
   * - ``fabric_clk`` insertion and skew at fast
     - 1.815, 0.422
     - 1.088, 0.191
     -
   * - Worst clock tree slew at slow
     - 1.037
     - 0.239
     - at most 0.5
   * - SRAM lead at slow, mean and range
     - 1.017, 0.789 to 1.165
     - 1.000, 0.913 to 1.118
     - 1.0 within 0.2
   * - SRAM lead at typical and fast, mean
     - 0.644, 0.445
     - 0.621, 0.409
     -
   * - ``sample_clk`` insertion and skew at slow
     - 1.038, 0.210
     - 0.982, 0.094
     - the same or better
   * - Setup WNS, functional mode, slow and fast
     - +0.418, +2.423
     - +0.114, +2.541
     - not negative
   * - Setup WNS, shift mode, slow and fast
     - +27.114, +28.452
     - +27.036, +28.565
     - not negative
   * - Hold WNS, functional mode, slow and fast
     - +0.210, +0.091
     - +0.299, +0.105
     - not negative
   * - Hold WNS, shift mode, slow and fast
     - +0.210, +0.091
     - +0.299, +0.105
     - not negative
   * - Port register skew (sign-off)
     - 0.232
     - 0.246
     - at most 0.5
   * - Clock power, total power (mW)
     - 8.785, 19.567
     - 4.037, 14.762
     - at most 6.0, at most 17.0
   * - Tree buffers, area account (um2)
     - 1,617 cells, 66,496
     - 1,124 cells, 20,062
     - at most 44,000
   * - Clock gates (um2)
     - 74 cells, 2,283
     - 161 cells, 4,966
     -
   * - Hold buffers (um2)
     - 425 cells, 6,940
     - 183 cells, 2,988
     -
   * - Standard-cell area at ``6_final`` (um2)
     - 775,369
     - 729,035
     -
   * - Routed ``fabric_clk`` wire (um)
     - 194,820
     - 140,534
     -
   * - Global route overflow, first and last route
     - 57, 55
     - 39, 42
     -
   * - Setup WNS and TNS at the first global route
     - -1.17, -30.04
     - -0.88, -18.77
     -
   * - Detailed route violations by iteration
     - 16,876, 3,714, 3,396, 56, 10, 10, 0
     - 16,823, 3,396, 3,118, 61, 4, 4, 0
     - 0
   * - ECO misses before and after, rounds
     - 11, 0, one round
     - 16, 0, one round
     - 0

The six sign-off groups passed. flow/clock_power.tcl estimates 4.176 mW on
the final layout, 0.14 mW over sign-off, because its wire estimate (30.7 pF)
is higher than the extracted clock wire (27.4 pF).

Skew
----

The tree misses its skew target by 0.094 ns. The registers span 2.465 to
2.863 ns from the 1st to the 99th percentile, and every register later than
2.86 ns sits behind a clock sink buffer. The global route stage added 30
``sg13g2_buf_4`` in front of registers whose clock pin slew is over 0.18 ns,
and the ECO added 8 more. Each adds about 0.23 ns to a leaf that the tree had
balanced, for example:

.. code-block:: text

   2.928 u_front.u_interpolator.point_odd[8]$_DFF_PN0_/CLK <- clock_sink_buffer_267635 2.925 <- clkbuf_leaf_102 2.671
   2.917 u_core.u_sequencer.doppler_start$_DFF_PN0_/CLK <- clock_slew_1_buffer_47869 2.916 <- clkbuf_leaf_40 2.739

Without those buffers the latest register would arrive at about 2.74 ns, and
the skew would be about 0.31 ns. The fix is to size up the leaf
(``sg13g2_buf_4`` to ``sg13g2_buf_8``) in place of adding a stage, in the
global route stage and in the ECO. That was not run.

Setup
-----

The worst setup path is the clock gating check of ``clock_gate_sram_1_0``,
the copy of the corner-turn gate at the head of an SRAM chain. The copy hangs
on the arm and is clocked at about 1.0 ns, 1.5 ns ahead of the registers,
while its enable comes from the fabric reset synchronizer through a long
fanout tree. The enable net of the original gate drives 8 gate copies and an
antenna diode, which the ECO counts as 9 loads. Its fanout repair put an
``sg13g2_buf_1`` and a wire buffer into the net, which took the path from
+0.298 ns after fill to +0.114 ns. The ECO still kept the round, because it
cleared every miss. The ECO's count of antenna diodes as loads is a known
weakness of release 1.0, and the gate copies make such nets more common.

Not run
-------

Only the six sign-off groups above were run, so equivalence and the netlist
checks through the 87 gate copies, crossings, placement, routing, antennas,
DRC, LVS and IR drop are not judged on this layout. The scan shift
simulation, the layout targets, the channel count, the hand-off views and
revision B were not run either.
