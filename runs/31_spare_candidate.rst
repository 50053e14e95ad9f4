Spare cells, first clean build
==============================

Run 31 ran ``make signoff THREADS=8`` from a clean clone of commit bcae6ce
with an empty build folder, from 20:48 UTC on 2026-12-26. Revision A was
built to GDS and signed off. Revision B's build was stopped at its tree
stage once revision A's ECO showed the fault below, and its checks did not
run.

Revision A
----------

Global placement pulled 188 registers towards the groups of their clock,
and the spare check passed on the global route database (farthest
``fabric_clk`` register 144.39 um, farthest ``sample_clk`` register 140.13
um, 1.80% of the standard-cell area). The ECO's measure found 8 misses on
the final database, 4 slew misses in each mode, and its round did not mend
them:

.. code-block:: text

   channel_buffer_88/A                     2.51    2.68   -0.17 (VIOLATED)
   eco: round 1 did not improve on 6_5_fill, which is kept

The four pins lie on ``scan_en`` behind its port buffer, an ``sg13g2_buf_1``
at the east edge. The tree stage's channel buffers had moved the band A
loads of ``scan_en`` behind a buffer in the central channel, 1,000 um from
that port buffer. Both SDCs hold ``scan_en`` by case analysis, and the
resizer skips a constant net, so only detailed placement, which frees the
scan enables for its repair, had ever repaired it. Sign-off failed on the
same four pins:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 419 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst channel_buffer_88/A 2.679 ns (at most 2.507), max_cap7012/A 2.632 ns (at most 2.507)
   FAIL  record       13 of 16 items passed, 0 s
   SIGNOFF FAIL palette_ep (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The tree stage and the first repair of the global route stage now free the
scan enables for ``repair_design`` as detailed placement does (commit
496b4ed). The record failed on the cell area (743,265 against 726,945 um2),
the power (15.82 against 14.54 mW) and the excepted endpoints (9,560 against
9,572), which the spares move as expected. Every other check passed,
equivalence, LVS, DRC and antennas among them, with the 756 spare cells in
the layout and no entry for them in the sign-off settings.

The clock network took 4.52 mW against 3.83 mW in release 1.1.1, and the
block 15.82 mW against 14.54 mW, within the goals of 6.0 and 17.0 mW. The
specification's estimate for the spare leaves and flops was 0.4 mW; the
build shows 1.28 mW in all.
