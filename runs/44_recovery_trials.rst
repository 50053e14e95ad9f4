Power recovery trials
=====================

Two more measures of the power recovery plan (doc/specification.rst, Power
recovery, release 2.0) were tried on 2026-12-27 in working copies, outside
make, to judge them before a build. Neither was taken into the flow.

Run 44: recovery by slack on the routed layout
----------------------------------------------

scripts/trials/recover_power.tcl read run 39's final layout of revision A
with its extracted parasitics at both corners, started the global router's
incremental mode, and ran OpenROAD's ``repair_timing -recover_power 100``
with the ECO's setup margin (0.05 ns), then hold repair. Without the
incremental mode the resizer's first swap crashed in the global router's
list of changed nets. scripts/trials/power_estimate.tcl then summed the
power of both databases with sign-off's typical views, its typical
extraction of the layout and its workload activity. On the released layout
it gives sign-off's figure, 15.8249 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39
     - Run 44
   * - Worst setup slack, slow corner (ns)
     - +0.421
     - +0.236
   * - Worst hold slack (ns)
     - +0.100
     - +0.100
   * - Power on the workload (mW)
     - 15.825
     - 15.759

The recovery sized about 1,400 cells down, 613 ``sg13g2_buf_4`` to
``sg13g2_buf_1``, 332 ``sg13g2_buf_8`` to ``sg13g2_dlygate4sd3_1``, 147
``sg13g2_nand2_2`` to ``_1`` and 59 ``sg13g2_sdfrbpq_2`` to ``_1`` among
them. The buffers saved 0.29 mW, but the delay cells that replaced them
drew 0.17 mW and the flip-flops' clock pins as much as before, so 0.066 mW
was left for 0.185 ns of setup. Not checked: slew, capacitance and fanout
after the recovery, and routing.

Run 45: spines sized by load
----------------------------

The tree stage of revision A ran again from run 43's
``5_3_detail_place.odb`` at four threads, with ``size_tree_level`` applied to
the spine buffers (``sg13g2_buf_8`` to ``sg13g2_buf_4``, 75th percentile,
0.15 ns) after the spine passes and with the leaves' percentile at 90.
scripts/trials/tree_power_estimate.tcl, with ``TRIAL_SPARES_STILL`` set,
estimated both tree stages with sign-off's activity of run 39 and the spare
flip-flops' and gates' clocks held still.

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - Run 43
     - Run 45
   * - Leaves sized, regional buffers sized, spine buffers sized
     - 249, 6, 0
     - 277, 11, 22 of 49
   * - Branch delay buffers
     - 170
     - 303
   * - Mean insertion, skew (ns)
     - 2.674, 0.272
     - 2.848, 0.253
   * - Tree buffers (mW, estimate)
     - 3.717
     - 3.569
   * - All instances (mW, estimate)
     - 14.815
     - 14.622

The smaller spines made one head, ``clock_gate_stage_a2_67``, 0.14 ns later
than the rest, and the trim pass balances every branch to the latest, so it
added 133 delay buffers and 0.17 ns of insertion everywhere. With the
insertion 0.12 ns below the tree stage's after routing, as in runs 39 and
43, revision A would end near 2.77 ns against the target of 2.8 ns, for
about 0.19 mW. The measure was left out.
