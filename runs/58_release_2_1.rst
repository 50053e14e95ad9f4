Release build of 2.1
====================

Run 58 built commit d55a0d8 (the mended RTL, the ECO's skew trim and
antenna buffers, and the stepping script's repair step) from a clean clone
with an empty build folder, ``make signoff THREADS=8``, from 21:47 UTC on
2026-12-29 to 02:17 UTC on 2026-12-30 (4 h 30 min). A build of 15ea96a, started at 21:20, had been stopped
after 27 minutes, in revision A's flow, once the repair step was committed.
The flow's lines:

.. code-block:: text

   global_route: overflow 24 in tiles with capacity, 1 in tiles with none                      (A)
   eco: 6_5_fill: 4 misses, func setup -0.005 ns (-0.005 ns total), hold 0.106 ns, shift setup 26.001 ns, hold 0.106 ns, skew 0.435 and 0.435 ns, 0 antenna nets
   eco: 6_final is 6_eco_1, 6_eco_1: 0 misses, func setup 0.398 ns (0.000 ns total), hold 0.105 ns, shift setup 26.001 ns, hold 0.105 ns, skew 0.336 and 0.336 ns, 0 antenna nets
   global_route: overflow 9 in tiles with capacity, 0 in tiles with none                       (B)
   eco: 2 sink pins buffered for the antenna rule
   eco: 6_final is 6_eco_1, 6_eco_1: 0 misses, func setup 0.201 ns (0.000 ns total), hold 0.101 ns, shift setup 26.169 ns, hold 0.101 ns, skew 0.299 and 0.299 ns, 0 antenna nets
   stepping: 0 spare buffers taken by the repair step                                           (A1)
   stepping: u_host.ahb_hrdata[7] at -0.302 ns (floor 0.208 ns): spare_g34_buf feeds the 2 loads of _38938_ (1.727 ns a stage, 482.8 um)   (B1)

Revision A's final DEF is run 55's byte for byte, and revision B's is run
56's (sha256 b12ee45b and 563f310e), so the figures of runs 55 to 57 stand
for the same layouts. The pictures in runs/ are this run's; revision A's
is run 55's byte for byte.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS palette_ep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL palette_ep_revb (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL palette_ep_a1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL palette_ep_b1 (not signed off): 28 passed; failed: slack, record; not applicable: lock, rebuilt, levels, faults

Revision A's record is run 54's, which this layout matches. The records of
B, A1 and B1 held release 2.0's figures, which the mended RTL moves (28,622
timed endpoints in B against 29,440). They were written from this run's
layouts in a working copy of main on its build folder, with
``signoff run signoff/NAME.toml --record --only design,bench,size,placement,routing,power,slack,constrained,exceptions,goals,record``
(commit 1f3ae08). B1's slack check failed only on its pending row from run 56, ``fail pending/*: nothing fails under the pending row palette_ep_b1:slack: remove the row``. Its setup slack is +0.201 ns, and the row went with the records.

.. list-table:: Sign-off's figures
   :header-rows: 1

   * - Figure
     - A
     - A1
     - B
     - B1
   * - Setup, slow corner; hold, fast corner (ns)
     - +0.398, +0.105
     - +0.398, +0.105
     - +0.201, +0.101
     - +0.201, +0.101
   * - Power, clock network (mW)
     - 14.946, 4.145
     - 14.977, 4.159
     - 14.769, 3.981
     - 14.798, 3.993
   * - Cell area (um2), wire (m)
     - 747,535, 3.263
     - 747,535, 3.267
     - 742,968, 3.045
     - 742,968, 3.047
   * - Timed and excepted endpoints
     - 28,611, 8,732
     - 28,625, 8,736
     - 28,622, 8,768
     - 28,636, 8,772

Own checks
----------

Revision A's own checks passed but the estimate against the extraction
(6 paths over 50 ps, worst 0.271 ns, as in run 55). Revision B's failed the
same check (13 paths, worst 0.317 ns), and the area account and the power
breakdown, on its two antenna buffers:

.. code-block:: text

   area_account: FAIL 2 instances match no kind in .../palette_ep_revb/6_final.odb: antenna_1_buffer_18333 (sg13g2_buf_8), antenna_1_buffer_08332 (sg13g2_buf_8)
   power_split: FAIL 2 instances match no kind (antenna_1_buffer_18333 (sg13g2_buf_8), antenna_1_buffer_08332 (sg13g2_buf_8)), 0 more than one ()

Commit 2718868 (after d55a0d8, in the release commit) gives those buffers a
kind. With it, both checks were run again on this run's revision B in the
working copy, and passed:

.. code-block:: text

   area_account: PASS, every instance falls in exactly one kind
   power_breakdown: PASS, the parts add up to power_mw

B1's own checks passed but the power breakdown, which failed on the same two buffers and passed when run again with 2718868. The passing checks were the comparison after routing (no point differs, all 4,579 registers agree), the scan shift, the GDS layers, the clock report and the hand-off check. The layer check's fault run failed on the damaged GDS, as it must.

A1's own checks passed: the comparison after routing (no point differs),
the scan shift, the GDS layers, the clock report, the power breakdown and
the hand-off check. The pin comparison of the revisions and the four-state
run of the patched RTL passed.

The run ended with status 2, from the checks above.
