Timing ECO with a routed result
===============================

Run 13 took the filled database of run 10 (commit 2c731d2) through the ECO
stage (``flow/eco.tcl``) to ``6_final.odb`` and ``6_final.def``. The stage
extracts the database, buffers the slow register clock pins, repairs slew,
capacitance, fanout, setup and hold in the functional mode and then hold in
shift mode, legalizes only the new and resized cells, and routes only the
nets that changed. The whole stage took 931 s with 4 threads.

Repair
------

The repair added 168 buffers for slew and capacitance, 343 hold buffers in
the functional mode and 11 more in shift mode, and 6 clock buffers, and it
resized 46 cells. Setup repair stopped one endpoint short:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.783 |     -146.3 |      -19.0 |     49 | u_core.u_transform.twiddle_sine\[6\]$_DFF_PN0_/D
    final |       4 |       8 |        4 |      0 |     7 |    +0.0% |   -0.024 |     -140.3 |       -0.0 |      1 | u_core.u_transform.twiddle_sine\[6\]$_DFF_PN0_/D

The recovery paths from ``u_fabric_reset_sync.stage2`` were met by the slew
repair of the reset tree, whose chain of ``sg13g2_buf_1`` stages took up to
1.5 ns each. The 1,234 nets on changed cells lost their wires and got fresh
guides from a global route, while every other net kept its wire and its
guides of the first route. The detailed router went from 6,812 violations
after its first pass to 692 after the ninth.

Faults found on the way
-----------------------

Extraction in the stage session reorders the wires in memory. The router then
stopped on nets that end in a pin-access stub at an SRAM pin or a port:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1841.28, 0.84) end=(1841.76, 1.26), layer Metal2 on net ahb_hrdata[13]

With those 2,939 nets routed again as well, the first pass reached 139,720
violations a third of the way through. The stage now extracts in a session
of its own and reads the SPEF, the stub nets keep their wires, and the first
pass ended at 6,812 violations. The 529,268 markers of run 11 may have had
the same cause.

``repair_design`` stopped after a hold repair had run in the same session:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_62948_/Y' and net '_23796_' at grid (709200, 975600): found route to 1 pins, expected 2

The stage therefore repairs design, setup and hold in that order and takes
shift mode last. Reading the shift constraints over the functional ones
gave the same hold slacks as a session of its own (-0.25 ns slow, -0.15 ns
fast, TNS -1.80 ns). The reverse was not exact (functional TNS -4.15 against
-5.77 ns), so the stage reports only shift mode after routing.

Results
-------

The figures below come from sessions of their own on the final database,
with its own extraction scaled by 1.12 and 0.88. The typical figures use the
unscaled SPEF.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (6_5_fill)
     - After (6_final)
   * - Setup, functional, slow (ns)
     - -1.02
     - -1.21
   * - TNS, functional, slow, recovery included (ns)
     - -146.73
     - -5.77
   * - Recovery, slow (ns)
     - -0.91
     - 0.05
   * - Hold, functional, slow / fast (ns)
     - -0.25 / -0.15
     - 0.15 / 0.08
   * - Hold, shift, slow / fast (ns)
     - -0.25 / -0.15
     - 0.15 / 0.08
   * - Slew / capacitance / fanout pins
     - 170 / 113 / 1
     - 79 / 15 / 1
   * - Register clock pins over 150 ps at typical
     - 7 (worst 384 ps)
     - 0
   * - Router markers
     - 783
     - 692
   * - Antenna nets
     - 122
     - 121
   * - Standard-cell area (um2)
     - 758,804
     - 768,194

The worst setup path now runs from ``u_core.u_map.host_half`` to
``u_core.u_map.read_data[7]``. Its last two stages are long wires that the
repair estimated from the placement, and the routed wires are far longer:

.. code-block:: text

   1.48    8.72 v _40769_/Y (sg13g2_nand3_1)
   2.83   11.55 ^ _40770_/Y (sg13g2_a21oi_2)
   0.43   11.98 ^ u_core.u_map.read_data[7]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
        -1.21   slack (VIOLATED)

The remaining slew misses lie on the same kind of net, from
``u_core.u_power`` to ``power_low`` and ``power_high`` and into
``u_core.u_map.read_data`` (worst 4.11 ns at ``power_low[22]``). The clock
buffer on ``host_half`` also launches that path 0.6 ns later. A second round
on the routed parasitics is the next step.

Of the 692 markers, 469 are Metal4 shorts to a supply and 10 Metal5 shorts
to a supply, the class that the first route left at the bank pins. The list
of the first route was overwritten by a later run before it could be matched
by position, so the markers that the ECO added could not be counted apart.

Time per step
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Extraction in its own session
     - 34
   * - Clock buffers and repair, both modes
     - 35
   * - Legalization and global route
     - 18
   * - Pin access and track assignment
     - 200
   * - Nine detailed-route passes
     - 594
   * - Fill, write, extraction and report
     - 46

Not checked
-----------

The run was made from a copy of the stage with no antenna rounds, because
the route settings had meanwhile changed to three rounds. The committed
stage differs from that copy only in the antenna rounds, one variable name
and its closing report, and it has not been run end to end. Sign-off has not
judged the result, and the functional figures above are the project's own
sessions. The SRAM clock pin of ``u_map_bank1`` stays at 476 ps at typical,
since the stage leaves macro clock pins alone.
