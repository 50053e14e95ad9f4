Spare gate trial
================

Run 40 tried the first measure of the power recovery plan (doc/
specification.rst, Power recovery, release 2.0) before any build: a clock
gate ahead of each spare group's two flip-flops, so that they are not
clocked in the functional mode. scripts/trials/spare_gate.tcl put an
``sg13g2_slgcp_1`` one row above each group's flip-flops on revision A's
detailed placement of run 35 (``5_3_detail_place.odb``, which is run 32's),
with ``SCE`` on ``scan_en`` and both flip-flops' ``CLK`` on its ``GCLK``,
and ``signoff run signoff/palette_ep.toml --early`` judged the constraints
on the result (``TRIAL_DB``, ``TRIAL_OUT`` and ``SPARE_GATE_NET`` of the
script give the database, the output and the net, ``%s_low_1`` or
``scan_mode``). The placement is not legal, which an early run does not
judge. It ran at 12:25 UTC on 2026-12-27 in a working copy.

With ``GATE`` on the group's tie-low net, as the plan first had it, the
timer stops the clock at every spare gate in both modes, although
``scan_en`` holds ``SCE`` high in the shift mode:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 64 s
           fail endpoints/func: 54 endpoints are unconstrained: u_core.u_corner_turn.bank_write_data[21]$_DFFE_PN0P_/SCD, ...
           fail endpoints/shift: 54 endpoints are unconstrained: u_core.u_corner_turn.bank_write_data[21]$_DFFE_PN0P_/SCD, ...

The 54 endpoints are the ``SCD`` pins of the flops that follow each pair on
its chain. scripts/trials/gate_clocks.tcl, an OpenROAD session on the same
database with the mode's SDC, moves three gates' ``GATE`` to other nets and
prints the clock at each ``GCLK``:

.. code-block:: text

   gate_clocks: func spare_g00_clock_gate/GCLK (GATE on the tie-low net): no clock
   gate_clocks: func spare_g01_clock_gate/GCLK (GATE on the design's enable): fabric_clk
   gate_clocks: func spare_g02_clock_gate/GCLK (GATE on scan_mode): no clock
   gate_clocks: func spare_g03_clock_gate/GCLK (GATE on tie-high): fabric_clk
   gate_clocks: shift spare_g00_clock_gate/GCLK (GATE on the tie-low net): no clock
   gate_clocks: shift spare_g01_clock_gate/GCLK (GATE on the design's enable): fabric_clk
   gate_clocks: shift spare_g02_clock_gate/GCLK (GATE on scan_mode): fabric_clk
   gate_clocks: shift spare_g03_clock_gate/GCLK (GATE on tie-high): fabric_clk

A constant low on ``GATE`` stops the clock even where ``SCE`` is held high,
and a constant high passes it, which is what a change that ties the gate
high needs.

With ``GATE`` on ``scan_mode`` the early run passes with no exception:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 61 s
   PASS  exceptions   3 of 3 items passed, 61 s
   PASS  sdc          21 of 21 items passed, 61 s
   SIGNOFF PARTIAL palette_ep (not signed off): 4 passed; not applicable: placement; ...

The plan now puts ``GATE`` on ``scan_mode`` in the base layers, and a change
that takes a flip-flop moves it to the group's tie-high net. Not run: the
tree, routing, power, the clock report, the scan shift test and a whole
sign-off run with the gates, and a stepping that ties a gate high.
