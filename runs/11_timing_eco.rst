Timing ECO on the first routed database
=======================================

The ECO stage (``flow/eco.tcl``) was run on the filled database of run 10.
It extracts the layout with the kit's OpenRCX rules, scales the capacitance
by 1.12 and 0.88 for the slow and fast corners as sign-off does, repairs
slew, setup and hold, drops the wires of every net on a changed cell, routes
again and fills.

Correlation
-----------

Before any change, the stage read the same worst slacks as the sign-off run
on the same database:

.. code-block:: text

   tns max -146.73
   wns max -1.02
   worst slack min -0.25

The TNS includes the recovery paths, since the stages now enable recovery
and removal checks.

Repair
------

.. code-block:: text

    Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.024 |     -151.3 |     -146.7 |    338 | u_front.u_ingest_check.walk_index\[13\]$_DFFE_PN0P_/D
    final |       0 |      32 |        0 |      0 |     6 |    +0.0% |    0.009 |     -140.3 |        0.0 |      0 | _76239_/GATE

Setup and recovery were met by 32 resized cells and 6 pin swaps, and hold
(-0.253 ns) by 77 buffers, before routing. ``repair_design`` mended 70 slew
and 108 capacitance violations with 42 buffers.

Second detailed route
---------------------

The first attempt stopped as soon as the router started:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(203.335, 223.44) end=(203.52, 223.86), layer Metal2 on net net1706

Each of these nets ends on a transform bank pin, where the first route left
a diagonal pin-access jog. With the wires of every net on an SRAM pin dropped
as well (3,470 nets in all), the second attempt stopped the same way on a
port net:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1841.28, 0.84) end=(1841.76, 1.26), layer Metal2 on net ahb_hrdata[13]

The stage now drops the wires of the port nets too. The third attempt,
with 3,683 nets to route, got past that point but ended its first pass with
far more markers than the first route had:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 529268.

It was stopped there. The fresh global route gives every net new guides,
while most nets keep their old wires, which then lie outside their guides.
The ECO must route the changed nets within the guides of the first route
(an incremental global route that ends, or the old guides kept for the
unchanged nets). That is open.

Not checked
-----------

The ECO has no routed result, and sign-off has not judged one. The shift
mode is not repaired by the ECO, only by the hold stage before routing.
