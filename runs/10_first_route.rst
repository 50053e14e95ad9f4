First routed database
=====================

Run 10 took commit 2c731d2, the RTL with every long-path fix, from synthesis
to a routed and filled database and its GDS. Synthesis gave 41,632 cells
(buffers and ties aside), 4,566 flops and 73 clock gates, and the floorplan
came to 1,938.24 x 1,292.76 um of core with band A at 231.40 um and band B at
267.57 um.

Timing by stage
---------------

.. list-table:: Functional timing, setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - Detailed placement, ideal clocks
     - -0.03
     - -0.04
     - not judged
   * - Clock tree and repair
     - -0.06
     - -0.06
     - 0.05
   * - Global route, before repair
     - -1.53
     - -13.9
     - -0.36
   * - Global route, after repair
     - 0.00
     - 0.00
     - -0.13

The worst placed path ran from ``u_front.u_ingest_check.head_index`` to
``walk_index``. The SRAM clock pins led the registers along their pin edges
by 0.45 ns (``u_corner_bank3``) to 0.89 ns. The -1.53 ns at global route was
one path to ``ahb_hreadyout``, which a single resize mended.

Global route
------------

.. code-block:: text

   Metal2          231031        104606           45.28%             0 /  1 / 55
   Metal3          317369        189604           59.74%             1 /  0 / 18
   Metal4          299046         32682           10.93%             0 /  2 / 864
   Metal5          313737         84080           26.80%             1 /  0 /  3
   Total          1161183        410972           35.39%             2 /  3 / 940
   global_route: overflow 3 in tiles with capacity, 937 in tiles with none

.. image:: 10_congestion.png
   :width: 300

The incremental route after the repair did not end. After 13 minutes the
router was still in ``FastRouteCore::findNetsNearPosition`` under
``GlobalRouter::endIncremental``, ripping up nets around the blocked SRAM pin
tiles. The stage now routes again from scratch after the repair, which took
about two minutes, and the ECO does the same.

Detailed route
--------------

With 64 iterations allowed, the router went from 23,100 violations after
the first pass to 9,644 after the second, at about five minutes a pass. That
pace would not leave time for sign-off, so the run was stopped and routed
again with three passes and no antenna rounds, to give a complete if dirty
database for sign-off.
