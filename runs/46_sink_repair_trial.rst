Clock sink repair trial
=======================

Run 43's revision B missed the ``fabric_clk`` register skew target, 0.502 ns
against 0.40 ns at the slow corner (runs/43_power_build.rst). The global
route stage had found clock pins over 0.18 ns on 5 leaf nets after sizing
their leaves up to ``sg13g2_buf_16``, and given 18 groups of far pins a
buffer after the leaf. Those registers take a stage more and arrived last,
up to 2.862 ns, while the earliest arrived at 2.360 ns.

The repair (``repair_clock_sinks`` in flow/common.tcl) now hangs each
group's new leaf beside the old one, on the leaf's input net, where that
net has a load to spare under the fanout limit of 8, and removes an old
leaf whose sinks have all moved. A buffer after the leaf is left only
where the input net is full. Run 46 tried it on 2026-12-27 in a working
copy, from run 43's ``6_2_shift_hold.odb`` of revision B: the global route
stage at eight threads, then detailed routing, fill and the ECO at eight.
The first detailed route stopped on DRT-0222 at two old leaves that drove
empty nets, which led to the removal step.

.. code-block:: text

   flow: 10 clock buffers sized up for clock pins over 0.18 ns
   flow: 18 clock sink buffers for 5 nets, 14 of them beside their leaf, 3 old leaves left without sinks removed
   global_route: fabric_clk 4113 registers, insertion 2.598 min, 2.730 mean, 2.926 max, skew 0.328 ns

Run 43's global route stage read 0.382 ns of skew with a latest register at
2.978 ns.

The routed layout measured +0.006 ns of functional setup slack, and the ECO
ran no round, since it counted only violations. Sign-off (own ``--out``)
passed every check but the record, with setup +0.006 ns, hold +0.095 ns,
14.865 mW and 4.010 mW in the clock group. The clock report on sign-off's
extraction:

.. code-block:: text

   clock_report: slow func fabric_clk: FAIL register skew 0.415 ns, over the target of 0.400 ns
   clock_report: result slow func fabric_clk 4113 2.380 2.530 2.795 0.415 1.060 0.203
   clock_report: stopped slow func 54

The latest registers (``u_host.cfg_dx[1]``, ``u_host.map_read_request``,
``u_host.cfg_window_write``) still sit behind buffers after their leaves:
they are in the 4 groups whose leaf input net had no load to spare. Without
them the latest register arrives at about 2.69 ns. The skew miss stays in
signoff/pending (clock_report_revb) with the next step, which is to copy
the stages above such a group from the nearest net with a load to spare.

The ECO now counts a functional setup slack under its margin of 0.05 ns as
a miss. Run again at six threads on the same ``6_5_fill`` with that
change, it ran one round and took the measured setup slack to +0.072 ns
and hold to +0.097 ns. Sign-off of that layout (own ``--out``) passed
every check but the record:

.. list-table:: Revision B, sign-off
   :header-rows: 1

   * - Figure
     - Run 43
     - Run 46, no ECO round
     - Run 46, one ECO round
   * - Setup, hold slack (ns)
     - +0.061, +0.085
     - +0.006, +0.095
     - +0.072, +0.096
   * - ``power_mw``, ``clock_power_mw``
     - 14.885, 4.030
     - 14.865, 4.010
     - 14.863, 4.007
   * - Register skew, slow corner (ns)
     - 0.502
     - 0.415
     - 0.422

The working copy has no lock folder beside it, so sign-off's lock check
was not applicable there, and its record compared against run 39's
figures. Revision A and the steppings were not built again in this run.
