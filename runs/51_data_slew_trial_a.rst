Data slew limit trial, revision A
=================================

Run 49 tried a data slew limit of 1.0 ns on revision B alone
(runs/49_data_slew_trial.rst). This run tries the same limit, in the same
place, on revision A, whose estimate against the extraction fails on one
path (signoff/pending, ``correlation``), so that the limit can be judged
on both revisions.

Run 51 ran on 2026-12-28 in a working copy of 0dde9a3 with
scripts/trials/data_slew_limit.patch (the limit in the functional mode at
the shift hold stage), from run 48's ``6_1_cts.odb`` of revision A (run
43's, byte for byte), at six threads: the shift hold stage, global route,
detailed route, fill, the ECO, the GDS, ``scripts/parasitic_correlation.tcl``
and sign-off with its own ``--out``. The first global route stopped at its
end on ODB-0269, since the working build folder had no reports/ folder for
the congestion markers; the stage ran again unchanged from the same
``6_2_shift_hold.odb`` once the folder was made.

.. list-table:: Revision A, run 48 (release 2.0) against run 51
   :header-rows: 1

   * - Figure
     - Run 48
     - Run 51
   * - Shift hold stage: nets repaired, cells sized, buffers
     - 3 nets, 1 buffer (no data slew limit)
     - 603 nets, 475 cells sized, 897 buffers
   * - Hold buffers at the shift hold stage
     - 43
     - 27
   * - Global route overflow, tiles with capacity
     - 75
     - 82
   * - ``fabric_clk`` skew on the global-route estimate (ns)
     - 0.391
     - 0.389
   * - Setup and hold slack, flow's measure after fill (ns)
     - +0.446, +0.096
     - +0.531, +0.097
   * - Estimate against extraction: paths over 50 ps, worst
     - 1, 0.057 ns
     - 1, 0.077 ns
   * - Path nets, extracted over estimated: capacitance, resistance (median)
     - 0.69, 1.25
     - 0.70, 1.29

.. code-block:: text

   parasitic_correlation: extracted worst setup slack 0.516 ns
   parasitic_correlation: estimated worst setup slack 0.115 ns
   parasitic_correlation: path slack estimated minus extracted: worst 0.077 ns, 1 of 100 paths over 50 ps
   parasitic_correlation: FAIL 1 paths estimated more than 50.0 ps kinder than extracted

In both runs the one path is an SRAM read path from corner bank 3
(``u_core.u_corner_turn.u_corner_bank3.u_macro/A_DOUT``, bit 29 in run 48
and bit 2 in run 51) to the corner turn's read register, with 0.8 ns of
slack on either set. It runs through a chain of three repeaters, whose
nets of 265 to 363 um are routed mostly on Metal5 (one of them on Metal3
in run 48) and extract at 0.93 to 1.23 times their estimated capacitance
(reports/correlation/nets.csv of each run); in run 51 the first of them
was guided mostly on Metal3 and routed mostly on Metal5. Timed on run 51's
slow extraction by scripts/trials/correlation_path.tcl, the path's edges
are at most 0.17 ns after the SRAM's 6.74 ns clock-to-output, and its
three repeaters are ``sg13g2_buf_4``. The difference is the sum of
per-net differences along the chain, not the slow edges of revision B's
paths, and the slew limit does not remove it.

Sign-off of the routed layout (own ``--out``, in the working copy) passed
every check but ``record``, against run 48's record of revision A, whose
only failing item was the count of excepted endpoints (9,558 against
9,572):

.. code-block:: text

   SIGNOFF FAIL palette_ep (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table:: Revision A's sign-off, run 48 against run 51
   :header-rows: 1

   * - Figure
     - Run 48
     - Run 51
   * - Setup and hold slack (ns)
     - +0.447, +0.096
     - +0.532, +0.097
   * - Power, clock network (mW)
     - 15.005, 4.161
     - 15.122, 4.161
   * - Standard-cell area (um2)
     - 742,570
     - 757,350
   * - Port register skew (ns)
     - 0.193
     - 0.187

On revision A the limit costs 0.117 mW and 2.0% of the cell area for
0.085 ns of setup slack, and it leaves the correlation check failing on
one path, whose difference grew from 0.057 to 0.077 ns. With run 49, the
limit takes revision B's worst difference from 0.572 to 0.117 ns but
passes the check on neither revision, and it adds 0.10 to 0.12 mW to
revisions whose power targets are missed. It stays out of the flow.
