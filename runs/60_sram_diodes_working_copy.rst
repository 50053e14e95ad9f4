SRAM input diodes with the skew trim's driver step, a working-copy build
========================================================================

Run 60 is not a clean build. In the working copy of ce0369f (the flow of
a28d606 with the skew trim's driver step), run 59's revision A folder was
copied into the build folder, so that only revision A's ECO ran again, and
``make signoff THREADS=8`` then built revision B, the steppings and every
check (16:14 to about 19:30 UTC on 2026-12-30). Revision A's stages up to
``6_5_fill`` are run 59's, from the clean clone of a28d606.

Layouts
-------

.. code-block:: text

   flow: 724 antenna diodes placed beside SRAM input pins                          (A and B)
   flow: 0 SRAM input pins with no diode on their net, the farthest diode 102.4 um from its pin   (A)
   flow: 0 SRAM input pins with no diode on their net, the farthest diode 87.1 um from its pin    (B)
   eco_skew: pass 2 sized 2 leaves or drivers up and 0 down, 28 put back for their slew          (A)
   eco: 6_final is 6_eco_1, 6_eco_1: 0 misses, func setup 0.255 ns, hold 0.101 ns, skew 0.341 and 0.341 ns, 0 antenna nets   (A)
   eco: round 2 failed again (child killed: segmentation violation), 6_eco_1 is kept                                      (B)
   eco: 6_final is 6_eco_1, 6_eco_1: 2 misses, func setup 0.193 ns, hold 0.071 ns, skew 0.399 and 0.399 ns, 0 antenna nets   (B)

Revision B's flow is run 59's: its ``6_eco_1.def`` is the same file, byte for
byte, since the driver step sized nothing in its first round. Its second
round crashed in OpenROAD's ``repair_design`` in the shift mode, twice; a
copy of the round run by hand crashed at the same step.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - A1
     - B
     - B1
   * - Sign-off
     - every check but ``record``
     - every check but ``record``
     - fails ``routing``, ``lvs``, ``parasitics``, ``drc`` and ``record``
     - as B
   * - Setup, slow corner; hold, fast corner (ns)
     - +0.255, +0.101
     - +0.255, +0.100
     - +0.193, +0.070
     - +0.193, +0.070
   * - Power, clock network (mW, typical)
     - 14.957, 4.155
     - 14.987, 4.167
     - 14.819, 4.021
     - 14.849, 4.034
   * - Standard-cell area (um2)
     - 751,319
     - as A
     - 745,555
     - as B
   * - GDS antenna check
     - PASS, no gate over 200
     - PASS, no gate over 200
     - PASS, no gate over 200
     - PASS, no gate over 200
   * - ``fabric_clk`` register skew, clock report (ns)
     - 0.346, within 0.400
     - 0.346
     - 0.403, FAIL
     - 0.402, FAIL
   * - Estimate against extraction
     - FAIL, 4 paths
     - not run on steppings
     - FAIL, 14 paths
     - not run on steppings

Revision B's sign-off fails on three nets of the upper ``fabric_clk`` tree,
each left in two pieces:

.. code-block:: text

   fail opens: 3 of 52319 signal nets open: clock_arm_b1 (clkbuf_sub_arm_b3/A on Metal1 at 1705.520 338.103 um does not reach clock_gate_sram_4_0/CLK), clock_trunk_2 (clkbuf_hub/A on Metal1 at 987.170 644.695 um does not reach clkbuf_trunk_2/...
   fail rules/Min_Area/Metal4: 4 ... clock_tap_b at 971.520 337.260 um, clock_tap_b at 971.520 342.300 um, clock_trunk_2 at 942.720 338.100 um and 1 more
   fail rules/Min_Area/Metal5: 1 ... clock_arm_b1 at 1467.360 335.160 um

None of the cells on those nets changed in the ECO round. The round takes
the double rule off the 18 upper tree nets for its routing, and a comparison
of the nets' DEF routing before and after the round (``6_5_fill.def`` and
``6_eco_1.def``) shows all 18 rerouted, in both revisions; the router
reported no violation after it. In revision A all 18 came out whole. The
same three opens stand in run 59's revision B, whose ECO round was the same.
The hand-off check and the clock report of revision B and of B1 fail on the
same layouts (no parasitics on those nets; register skew 0.403 and
0.402 ns).

A trial on a copy of revision B's folder ran the first ECO round again at
four threads from ``6_5_fill``, with a copy of flow/eco_round.tcl that adds
the 18 rule nets to the changed nets, so that their wires are destroyed
before the round's routing. The round's layout then passed sign-off's
routing check (``signoff run signoff/palette_ep_revb.toml -D
layout=6_eco_try --only routing``: every item but the pending row, which
found nothing to hold). Its timing, the other checks and revision A were
not run. The change is not in the flow: it changes revision A's round as
well, so that every layout must be built again.
