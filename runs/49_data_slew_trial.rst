Data slew limit trial
=====================

The estimate against the extraction fails on revision B: in run 48, the
release build of 2.0, 14 of the 100 worst setup paths are estimated more
than 50 ps kinder than extracted, the worst by 0.572 ns (signoff/pending,
``correlation_revb``). The cause is a few weak drivers of long channel
wires with edges of 1.2 to 2.2 ns, where a small difference in capacitance
becomes a large one in delay. Design review finding 74 asked for the value
of a data slew limit; this run tries 1.0 ns, below the Liberty limits that
are the flow's only data slew bound today.

Run 49 ran on 2026-12-27 and 12-28 in a working copy of 0c3e758 with
scripts/trials/data_slew_limit.patch, on revision B only, from run 43's
``6_1_cts.odb`` of revision B (the tree stage that runs 43 and 48 share),
at three threads: the shift hold stage, global route, detailed route, fill
and the ECO.

Three placements of the limit were tried:

1. ``set_max_transition 1.0`` on the design ahead of the global route
   stage's first ``repair_design``, after the global route: OpenROAD stopped
   on SIGSEGV in the global router's callback on a cell swap
   (``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``
   under ``rsz::RepairDesign::repairDriverSlew``). The same happened with
   the clock sink repair of 340e55c, so the copied stages of 0c3e758 are not
   its cause.
2. The limit ahead of the first global route of the stage, on the placement
   estimate, and lifted after it: 494 nets repaired, but the later
   ``repair_design`` after the global route stopped the same way; with the
   registers held by ``set_dont_touch`` to avoid it, the sink repair could
   not move their clock pins (ODB-0370), and with the SRAMs among them the
   resizer could not buffer their pins (RSZ-3006).
3. The limit in the functional mode at the shift hold stage, before any
   global route in the flow (the patch): 494 nets repaired there
   (395 cells sized, 749 buffers, +0.7% of the cell area); the global route
   stage then ran unchanged and without a stop.

.. list-table:: Revision B, run 48 (release 2.0) against run 49, try 3
   :header-rows: 1

   * - Figure
     - Run 48
     - Run 49
   * - Design area at global route, macros included (um2)
     - 1,958,156 (run 47, the same stage)
     - 1,971,945
   * - Global route overflow, tiles with capacity
     - 10
     - 23
   * - ``fabric_clk`` skew on the global-route estimate (ns)
     - 0.279
     - 0.280
   * - Setup and hold slack, flow's measure after fill (ns)
     - +0.075, +0.099
     - +0.436, +0.099
   * - Estimate against extraction: paths over 50 ps, worst
     - 14, 0.572 ns
     - 5, 0.117 ns
   * - Path nets, extracted over estimated: capacitance, resistance (median)
     - 0.77, 1.42
     - 0.76, 1.41

.. code-block:: text

   parasitic_correlation: extracted worst setup slack 0.436 ns
   parasitic_correlation: estimated worst setup slack 0.089 ns
   parasitic_correlation: path slack estimated minus extracted: worst 0.117 ns, 5 of 100 paths over 50 ps
   parasitic_correlation: FAIL 5 paths estimated more than 50.0 ps kinder than extracted

Sign-off of the routed layout (own ``--out``, in the working copy, on
2026-12-28) passed every check but ``record``, against run 48's record of
revision B:

.. list-table:: Revision B's sign-off, run 48 against run 49
   :header-rows: 1

   * - Figure
     - Run 48
     - Run 49
   * - Setup and hold slack (ns)
     - +0.075, +0.099
     - +0.436, +0.098
   * - Power, clock network (mW)
     - 14.849, 3.995
     - 14.951, 4.007
   * - Standard-cell area (um2)
     - 738,878
     - 752,423
   * - Port register skew (ns)
     - 0.149
     - 0.157

The limit takes the worst difference from 0.572 to 0.117 ns and revision
B's setup slack from +0.075 to +0.436 ns, for 0.102 mW and 1.8% of the
cell area, within finding 74's estimate of 0.04 to 0.14 mW; the check
still fails. The ratios of the path nets hardly move: the estimate is no
better per net, but the repaired edges are short enough that the same
difference costs less delay. Revision A was not built with the limit. It
is not in release 2.0, whose build had started before this result, and it
costs power in a release whose power targets are missed.
