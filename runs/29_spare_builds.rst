First builds with spare cells
=============================

Runs 29 and 30 built the spare plan of release 1.2 (doc/specification.rst,
Spare cells, release 1.2) in the build folders of working copies, at 8
threads for revision A and 6 for revision B, on 2026-12-26. Run 29 took
revision A from the floorplan to GDS and revision B from it to GDS (below). Run 30 took revision A with
the fixes of run 29 to global route and was stopped there, since the release
candidate (run 31) builds the same inputs. Neither ran sign-off. The spare
check, the area account, the floorplan checks and the clock report ran on
their databases while the scripts were written.

Spare stage and placement
-------------------------

The spare stage placed the 54 groups of the settings in both revisions and
found every row point within reach:

.. code-block:: text

   spares: every row point within 148.19 um of a group, the farthest at (947.20, 954.45)
   spares: 54 groups, 756 cells, 13324.95 um2

The first detailed placement stopped on an overlap. A repair had sized
``spare_g28_flop_0`` up to ``sg13g2_sdfrbpq_2``, which no longer fits beside
``spare_g28_flop_1``:

.. code-block:: text

   spare_g28_flop_1 (sg13g2_sdfrbpq_1) overlaps spare_g28_flop_0 (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

The chain stage had stitched the spare flops with the other ungated flops of
``fabric_clk`` in one serpentine over the die, so the flop's only load lay
far off. ``dont_touch`` on the spare flops was tried next and failed
differently: the resizer left ``scan_en`` unbuffered and stopped where a hold
buffer would go ahead of a spare ``SCD``:

.. code-block:: text

   [WARNING RSZ-0085] Input scan_en can't be buffered due to dont-touch fanout spare_g00_flop_0/SCE
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_g46_flop_1/SCD' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net point_odd\[10\]

The flops are free again. The chain stage now puts each spare pair after the
flop of its clock that lies nearest, and every stage stops if it would save
a database with a spare flop of another size. With the short links no repair
has sized one since.

Reach
-----

The spare check on run 29's revision A found two faults that the flow then
fixed. Group 4 stands on the boundary between two tree regions (x = 976.32
um), and the tree stage gave its flops leaves in both; the tree stage now
takes a group's region from its first flop. And two ``sample_clk`` registers
lay out of reach:

.. code-block:: text

   check_spares: fabric_clk: 4113 registers, 50 groups, the farthest register u_echo.u_tracker.entry_bin_q[6]$_DFFE_PN0P_ 147.93 um from g14 at (1365.12, 907.20)
   check_spares: FAIL u_front.u_pilot_fifo.storage[213]$_DFFE_PN0P_ lies 158.67 um from the nearest sample_clk group, g17, over 150 um

The two ``sample_clk`` groups off the band lines were moved to the places
that give the smallest farthest distance over the ``sample_clk`` registers
of runs 27 and 29 (136.7 um in revision A, 131.4 um over run 27's revision
B). Run 30 then placed the pilot FIFO's synchronizers, which lie between its
two clock domains, at x = 707 to 738 um, up to 430 um from the nearest
``sample_clk`` group (run 29 had them at x = 353 to 370 um). Global
placement now ends by pulling every register more than 140 um from the
groups of its clock to 120 um from the nearest one. Pulled only to 140 um,
two of them ended 152.0 and 151.5 um away after legalization and repair. At
120 um, 188 registers moved in run 30's revision A.

Revision B
----------

Revision B's netlist step removed the 648 spare gates and tie cells and the
162 tie nets and kept the 108 spare flops on revision A's chains. Its spare
stage paired places and groups nearest first, which left the last groups of
each clock up to 780 um from their scaled places in revision A (group 52),
so their flops would have stretched their chain links across the die. The
stage now swaps the groups of two places while that lowers the sum of the
squared distances, which brings the farthest to 271 um.

Revision B's global route stage then stopped after a second pass of clock
sizing, the first that any build has needed:

.. code-block:: text

   flow: pass 2 sized up 4 clock buffers
   flow: 8 clock buffers sized up for clock pins over 0.18 ns
   [ERROR EST-0104] inconsistent parasitics state

The stage was run again from the same database with a placement estimate
ahead of each global-route estimate between the passes, which went through
and gave 16 clock sink buffers on 4 leaves whose registers lie far apart in
revision B's placement. That order is now the flow's.

Detailed route, fill and the ECO then ran on that database outside make,
still with the nearest-first pairing and without the register pull. The
detailed router ended with 0 violations, and the ECO's measure found no miss
(setup +0.037 ns at the slow corner and hold +0.090 ns at the fast corner,
on the flow's own extraction), so it ran no round. The spare check failed on
reach alone: six of the pilot FIFO's ``sample_clk`` synchronizer registers
lay 150.0 to 186.6 um from the nearest ``sample_clk`` group, which the
register pull now prevents.

Revision A
----------

.. list-table:: Run 29, revision A, the flow's own extraction at the ECO
   :header-rows: 1

   * - Figure
     - Run 27 (1.1.1)
     - Run 29
   * - Setup slack, slow corner (ns)
     - +0.520
     - +0.451
   * - Hold slack, fast corner (ns)
     - +0.096
     - +0.108
   * - ECO rounds
     - 0
     - 0
   * - Standard-cell area (um2)
     - 726,945
     - 743,763, 13,325 of it spares (1.79%)
   * - Scan flops on chains
     - 4,583
     - 4,691, 108 of them spares

The spare flops' leaves lie 9 to 24 um from their groups, with 2 loads
each. Run 29 had the flow's first spare places and no register pull, so its
figures are not those of release 1.2.

SRAM chain loop
---------------

Release 1.1.1's tree stage removed an SRAM's clock chain after a fifth
missed attempt and left the SRAM unclocked. It now builds the nearest of its
attempts again. A trial of the tree stage on run 31's placed revision A, with
the chain tolerance cut from 0.1 to 0.05 ns in a scratch copy of the flow,
ran out of attempts on two SRAMs, which kept their nearest chains:

.. code-block:: text

   clock_tree: u_core.u_map.u_map_bank0.u_macro keeps the chain from clock_arm_a0, 0.059 ns off its target
   clock_tree: u_core.u_transform.u_transform_bank0.u_macro keeps the chain from clock_arm_b0, 0.060 ns off its target
   cts: u_core.u_map.u_map_bank0.u_macro/A_CLK at 1.629 ns, slew 0.000 ns, registers along its edge at 2.679 ns, lead 1.050 ns

The trial was stopped after the chains, and the flow keeps 0.1 ns.
