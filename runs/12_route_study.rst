Router markers of the first routed layout
=========================================

Run 12 studied the router markers of run 10 (commit 2c731d2) on copies of
its databases. Nothing was synthesized or placed again. Global route was
repeated from ``6_2_shift_hold`` and ``6_3_global_route``, and the detailed
router was run for one or two passes at 6 threads (run 10 used 8).

Metal4 shorts over the SRAMs
----------------------------

Of the 783 markers that the router left in run 10, 625 lie inside the
outlines of ``u_corner_bank2``, ``u_corner_bank3`` and ``u_map_bank1``: 515
on Metal4 (426 of them shorts to ``VDD`` or ``VSS``), 109 on Metal5 and one
on Via4. They belong to 19 nets, each with two pins, one in band A above the
map banks and one in band B below the corner banks, both east of the
channel:

.. code-block:: text

   _02467_ ['u_core.u_power.power_high\[31\]$_DFF_PN0_/D (1926, 903)', '_41323_/X (1927, 461)']
   _02267_ ['u_core.u_map.read_data\[18\]$_DFFE_PN0P_/D (1821, 34)', '_40686_/Y (1775, 907)']

Global route took these nets, and two more, straight across the macro
strip, through tiles that it knew had no vertical capacity. A single Metal4
guide of ``_02467_`` runs from (1512.0, 460.8) to (1519.2, 885.6). These are
the 937 units of overflow in tiles without capacity that run 10 put down to
the SRAM pin edges:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_02267_
     comment: capacity:0 usage:1 overflow:1
     bbox = (1159.2000, 662.4000) - (1166.4000, 669.6000) on Layer -

Over an SRAM, Metal4 is taken by the upright ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins (2.81 um wide) and the obstructions between them, with gaps of
0.26 um. The detailed router therefore has no legal track inside these
guides, and it lays the wire over the supply pins. The power grid plays no
part, and ``flow/pdn.tcl`` is unchanged.

The placement holds 95 nets across the strip whose pins all lie east or
west of the channel. The global router found the channel for those up to
about 340 um from it, but not for those 650 to 820 um away. More iterations did not cure it: with 40 iterations 325
units of overflow without capacity remained, and with 100 iterations 1,694.
The ``-use_cugr`` router left 7 nets over the SRAMs.

A buffer placed in the channel for each of these nets, driving the pins on
the far side of the strip, gives the global router two short nets that meet
in the channel. In the test, 102 buffers (``sg13g2_buf_8``) were added to
``6_3_global_route``, legalized and routed again. Eight of them sit on clock
nets (leaves of ``engine_clk_regs`` and ``map_clk_regs``, a ``fabric_clk``
delay net and ``sram_clock_15``), and one on ``scan_out[5]``, whose chain ends
in band A while its pin is on the east edge at band B height. Done on
``6_2_shift_hold`` ahead of the first global route, the same step buffered
128 nets and left no overflow in tiles without capacity. The worst
slack at global route was 0.05 ns for setup and -0.08 ns for hold, against
-0.10 ns and -0.07 ns without the buffers.

The detailed route stage now refuses a global route that crosses an SRAM
below Metal5, which it checks in about 20 s. On the global route of run 10
it stops:

.. code-block:: text

   detail_route: 21 nets guided across an SRAM below Metal5
   Error: detail_route.tcl, 44 detail_route: global route takes _02265_, _02266_, _02267_, ...

On the global route with the channel buffers it finds none.

NWell markers at the ends of the map banks
------------------------------------------

The map banks (MX) stand directly on the corner banks (R0) at y = 680.40 um,
so the NWell of both macros meets at the shared edge. In its deep run the
sign-off deck put all 1,169 of its NW.b1 markers on this line, and it
counted the two that stick out past the ends of the map banks:

.. code-block:: text

   'NW.b1' polygon: (789.53,678.617;789.28,680.4;789.28,682.183;789.53,680.4)
   'NW.b1' polygon: (1158.31,678.617;1158.31,680.4;1158.56,682.183;1158.56,680.4)

A cut-out of ``u_corner_bank0``, ``u_corner_bank1`` and ``u_map_bank0`` from
the kit's GDS views, checked with the kit's deck (tables ``nwell`` and
``nbulay``, deep mode), gave 6 NW.b markers at the shared edge, 3 of them
at (789.28 to 789.53, 680.40). The rule is NW.b and not NW.b1 there because
no wiring joins the wells to their nets. With the corner banks one row (3.78 um) lower it
gave none. The floorplan must leave that gap between the two macro rows.

Layer adjustments
-----------------

With the channel buffers in place, the global route was judged for four
sets of adjustments:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5
     - Metal2 use
     - Metal3 use
     - Metal4 use
     - Metal5 use
     - Overflow
     - Of it without capacity
   * - 0.3, 0.2, 0.1, 0.1
     - 46%
     - 61%
     - 10%
     - 27%
     - 10
     - 0
   * - 0.65, 0.5, 0.15, 0.15
     - 65%
     - 73%
     - 27%
     - 45%
     - 1,692
     - 686
   * - 0.5, 0.3, 0.15, 0.15
     - 55%
     - 65%
     - 19%
     - 35%
     - 112
     - 6
   * - 0.65, 0.3, 0.1, 0.1
     - 62%
     - 64%
     - 23%
     - 34%
     - 81
     - 3

At 0.5 on Metal3 the horizontal layers run out in band B east of the
channel's foot (x 1,100 to 1,200 um, y 200 to 500 um), where every net
from the channel turns east, and the router then pushes nets back over
the SRAMs. That tile row also holds the remaining overflow of the other
settings. Metal4 carries only 10% with the current settings, so moving
vertical demand from Metal2 to Metal4 costs nothing elsewhere.

With the current adjustments the markers left after the second pass lie
mostly on Metal2 (8,112 of 8,963), spread over both bands with the densest
tiles in the channel and in band A along the map banks' pins. The global
router had given Metal2 46% of its capacity, which leaves the detailed
router too little of it for pin access. At 0.65 on Metal2 and 0.3 on Metal3
the first pass had 41% fewer violations (Metal2 shorts fell from 6,813 to
1,800), the second pass ended at 3,230, and each pass took 44% less CPU
time. These adjustments are the better choice for the flow.

Before and after
----------------

.. list-table:: Detailed route of the run 10 placement
   :header-rows: 1

   * - 
     - Run 10
     - Channel buffers
     - Channel buffers, 0.65, 0.3, 0.1, 0.1
   * - Global route overflow (without capacity)
     - 940 (937)
     - 10 (0)
     - 81 (3)
   * - Nets guided across an SRAM
     - 21
     - 0
     - 0
   * - Violations after pass 0
     - 23,100
     - 21,373
     - 13,658
   * - of them Metal2 shorts and spacing
     - 6,827 and 4,586
     - 6,813 and 4,611
     - 1,800 and 3,213
   * - of them Metal4 and Metal5 shorts
     - 621 and 676
     - 75 and 599
     - 131 and 886
   * - Pass 0 time (CPU time)
     - 5 min 39 s (42 min 33 s)
     - 7 min 13 s (41 min 25 s)
     - 4 min 3 s (23 min 19 s)
   * - Violations after pass 1
     - 9,644
     - 8,963
     - 3,230
   * - Pass 1 time (CPU time)
     - 5 min 9 s (38 min 11 s)
     - 6 min 38 s (38 min 1 s)
     - 3 min 52 s (22 min 18 s)
   * - Markers over an SRAM after the last pass
     - 625 (after pass 3)
     - 0 (after pass 1)
     - 0 (after pass 1)

Not checked
-----------

The full detailed route with antenna repair was not run on the new global
route. The clock tree latency and skew with buffers on eight clock nets,
and timing after the detailed route, were not checked. The floorplan with
the gap between the macro rows was not run, so the kit's deck has seen it
only on the cut-out.
