Global route overflow in band B
===============================

Run 08 took commit d88034d (the front end, echo and host fixes, with the old
engine) from synthesis through the clock tree to global route. Timing after
the tree and its repair was close to the target:

.. list-table:: Functional timing, setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - Detailed placement, ideal clocks
     - -2.77
     - -191.1
     - not judged
   * - Clock tree and repair
     - -0.70
     - -12.0
     - 0.05

The worst placed path was ``u_core.u_transform.out_top_bank`` to
``u_core.u_power.power_high``, which the engine commit that followed
removes. In shift mode the hold repair mended 27 chain endpoints.

Global route did not converge
-----------------------------

The routability mode of the global placer had already ended with nearly
half of its tiles over capacity:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 22675 (46.83%)
   [INFO GPL-1005] Routability final weighted congestion: 1.2349

With the layer adjustments first chosen (0.65 on Metal2, 0.5 on Metal3 and
0.15 above), global route spent 6 to 17 s on each of its extra iterations
and was stopped at iteration 36 of 100. With 0.3, 0.2, 0.1 and 0.1 and 30
iterations it finished in 5 min 43 s, still over capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          229255        118098           51.51%             1 /  2 / 1872
   Metal3          313247        201998           64.49%             5 /  1 / 645
   Metal4          296306         42044           14.19%             1 /  2 / 957
   Metal5          310661         93505           30.10%             6 /  1 / 792
   Total          1149469        455645           39.64%            13 /  6 / 4266

Cause
-----

The congestion map of the central 800 um (``08_congestion_before.png``)
shows band B above 80% from end to end, the row of band A along the map
banks' pins above 80%, and the rest of band A and the central channel at 40
to 60%. The channel is not the bottleneck.

.. image:: 08_congestion_before.png
   :width: 300

Band A had taken the revision B strip on top of its area share, because it
was to hold its modules in revision B without moving the macros. Band A held
45.6% of the cell area in 267.64 um, band B 54.4% in 227.55 um, so band B
was 40% denser. Revision B may place the macros again, so this reserve is
not needed in revision A.

Fix
---

The floorplan now divides the band height by the area share alone, which
makes both bands equally dense. The global route adjustments stay at 0.3,
0.2, 0.1 and 0.1, with 30 extra iterations, so that a congested design
gives its map in minutes instead of stalling.

Not checked
-----------

The vertical stripes in the map, every 75.6 um, are the via stacks from the
Metal1 rails to the TopMetal1 straps. They were left as they are.
