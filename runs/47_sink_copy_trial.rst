Clock sink repair: copied stages
================================

Run 46 left revision B's ``fabric_clk`` register skew at 0.415 ns against
the target of 0.40 ns, with the latest registers behind the 4 far groups
whose leaf input net had no load to spare, so that their new leaf became a
buffer after the old one, a stage more (runs/46_sink_repair_trial.rst).

The clock sink repair (``repair_clock_sinks`` in flow/common.tcl, commit
0c3e758) now walks up such a group's branch to the nearest net with a load
to spare, at most two stages up, and copies the stages between that net and
the leaf: the copies take their originals' masters, the highest sits on its
original, so that the net above gains a pin and no wire, and the new leaf
sits at the group. A copied stage drives one leaf where its original drove
eight, so its group arrives early; the repair then sizes each highest copy
down, a size of ``clock_sink_sizes`` a pass, while its group arrives more
than 0.02 ns (``clock_sink_match_margin``) ahead of the registers on the
leaves beside its original, timed on the placement estimate.

Run 47 tried it on 2026-12-27 in a working copy, from run 43's
``6_2_shift_hold.odb`` of revision B, with the global route stage at four
threads, then detailed routing, fill and the ECO at four threads. It took
four tries of the global route stage, each judged by the stage's own clock
line on the global-route estimate:

.. list-table:: Revision B's global route stage, ``fabric_clk`` on the global-route estimate (ns)
   :header-rows: 1

   * - Try
     - Insertion min, mean, max
     - Skew
     - Earliest and latest registers
   * - run 46: 14 groups beside their leaf, 4 buffers after it
     - 2.598, 2.730, 2.926
     - 0.328
     - latest behind the buffers after the leaf
   * - 1: copies on the line from the original to the group (midpoint)
     - 2.531, 2.752, 2.951
     - 0.421
     - two copied groups earliest (2.53 ns), the branch of the copied
       ``clkbuf_region_85`` 0.07 ns later than before, its net above
       longer
   * - 2: highest copy on its original, no sizing
     - 2.522, 2.729, 2.906
     - 0.384
     - the copied groups earliest
   * - 3: copies sized on the global-route estimate
     - 2.596, 2.729, 2.912
     - 0.315
     - a copied group latest (2.907 ns): the new nets had no global route,
       so the estimate gave them no wire and sized three copies down to
       ``sg13g2_buf_2``
   * - 4: copies sized on the placement estimate (the commit)
     - 2.619, 2.750, 2.899
     - 0.279
     - 7 sizes taken down over three passes

The first try also stopped once on EST-0104 (inconsistent parasitics) at the
global-route estimate after the repair, since none of its 18 new leaves came
from ``insert_buffer``; the stage now estimates from the placement first
when the repair added cells. Revision A's stage has no far clock pins
(run 48: 0 sink buffers) and runs the same commands as before.

.. code-block:: text

   flow: 18 clock sink buffers for 5 nets, 18 of them beside their leaf with 4 stages above copied, 5 old leaves left without sinks removed
   flow: pass 3, clock_sink_1_buffer_7 group at 2.573 ns, the registers beside at 2.600 ns, sg13g2_buf_2
   flow: pass 3, clock_sink_1_buffer_10 group at 2.497 ns, the registers beside at 2.561 ns, sg13g2_buf_2
   flow: pass 3, clock_sink_1_buffer_11 group at 2.580 ns, the registers beside at 2.561 ns, sg13g2_buf_2
   flow: 7 sizes taken down on copied clock stages
   global_route: fabric_clk 4113 registers, insertion 2.619 min, 2.750 mean, 2.899 max, skew 0.279 ns

Run 48, the release build at eight threads, printed the same lines for
revision B's global route stage.

The working copy then routed the layout at four threads. The flow's own
measure after fill read +0.075 ns of functional setup slack and +0.099 ns of
hold, so the ECO ran no round. On the flow's slow extraction of the final
layout (``6_final_slow.spef``, timed by a listing script outside the
repository) the ``fabric_clk`` registers arrive from 2.393 to 2.714 ns,
0.322 ns apart; run 46's layout had read 0.415 ns on sign-off's extraction.
Sign-off was not run on this layout, since run 48, the release build, built
the same stage at eight threads and signs its own layout off.
