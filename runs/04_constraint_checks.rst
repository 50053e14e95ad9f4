Constraint and floorplan checks
===============================

This record covers the faults that the flow's own checks and the early
sign-off run found in the constraints and the placed database, and the
demonstration that each check fails on a bad input.

Scan ports in the functional mode
---------------------------------

The first functional constraints gave ``scan_in`` and ``scan_out`` the shift
budget of 10 ns, which cannot be met in an 8.333 ns period (slack -3.7 ns on
``scan_out``). With the delays set to zero, the early run failed them
because the locked limits give scan ports a budget only in shift mode:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 29 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
           fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns

A false path on the ports was no answer, since ``check_setup`` then counts
``scan_out`` as unconstrained. The chain stitching now puts an AND gate with
``scan_mode`` after each ``scan_in`` and before each ``scan_out``. In the
functional mode ``scan_mode`` is held low, so the scan ports are constant and
need no budget. In shift mode they are timed against their 10 ns budgets.

Reset pins
----------

``check_setup`` listed the first stages of the foreign-reset synchronizers as
unconstrained, because a ``set_max_delay`` from a port does not start a path
without an arrival there. Both reset pins now have a zero input delay on the
clock of their own domain, and the maximum delay bounds them.

Supply pins of port buffers
---------------------------

The floorplan check found the port buffers without supply:

.. code-block:: text

   check_floorplan: FAIL supply: every supply pin on VDD or VSS (input1802/VDD input1802/VSS ...)

The stages that add cells now run ``global_connect`` after them.

Reading constraints
-------------------

OpenSTA's ``with_output_to_variable`` evaluates its body in its own scope
and catches every error. Wrapped around ``read_sdc $func_sdc`` it read
nothing and reported nothing, so a stage saw no clocks. The stages now
capture the messages with ``sta::redirect_string_begin`` around a plain
``catch``, pass any error on, and fail on ``not found`` and ``no valid
objects``.

Checks against bad inputs
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - placed design with a map bank turned to R0, ``echo_valid`` on the west
       edge, a flop without ground, chain 3 cut before its output gate and a
       tie cell in the keep-out (``make flow-check-faults``)
     - fails, naming each of the five faults
   * - ``scripts/check_floorplan.tcl``
     - placed design whose port buffers have no supply
     - fails on the supply check
   * - ``scripts/check_place_timing.tcl``
     - the placed design of run 05
     - fails, fabric_clk below its target
   * - ``scripts/unit_cells.py``
     - a specification with no unit table (``/dev/null``)
     - stops with ``no unit table``
   * - stage ``read_constraints``
     - an SDC naming ``no_such_port`` and ``nothing/D``
     - reports ``STA-0366`` and ``STA-0363`` and stops

Early sign-off
--------------

After these fixes the early run on the stitched placement passed lock,
constrained, exceptions and sdc in both modes (SIGNOFF PARTIAL). It noted
that the two reset pins are timed by ``set_max_delay`` alone, with no port
budget, as intended.
