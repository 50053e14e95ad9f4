Release build with the skew trim, revision B's antenna misses found
====================================================================

Run 55 built commit bf6772d (the ECO's register skew trim and its counts of
skew and antenna misses, and revision B's strip rule as a floor) from a
clean clone with an empty build folder, ``make signoff THREADS=8``, from
15:29 UTC on 2026-12-29. The flow's lines:

.. code-block:: text

   global_route: overflow 24 in tiles with capacity, 1 in tiles with none                      (A)
   eco: 6_5_fill: 4 misses, func setup -0.005 ns (-0.005 ns total), hold 0.106 ns, shift setup 26.001 ns, hold 0.106 ns, skew 0.435 and 0.435 ns, 0 antenna nets
   eco_skew: pass 1, fabric_clk register skew 0.435 ns (2.365 to 2.800)
   eco_skew: pass 1 sized 7 leaves up and 28 down, 50 put back for their slew
   eco_skew: pass 2, fabric_clk register skew 0.348 ns (2.364 to 2.712)
   eco_skew: pass 2 sized 2 leaves up and 0 down, 1 put back for their slew
   eco_skew: pass 3, fabric_clk register skew 0.338 ns (2.364 to 2.702)
   eco: 6_final is 6_eco_1, 6_eco_1: 0 misses, func setup 0.398 ns (0.000 ns total), hold 0.105 ns, shift setup 26.001 ns, hold 0.105 ns, skew 0.336 and 0.336 ns, 0 antenna nets
   global_route: overflow 9 in tiles with capacity, 0 in tiles with none                       (B)
   eco: 6_5_fill: 2 misses, func setup 0.187 ns (0.000 ns total), hold 0.102 ns, shift setup 26.179 ns, hold 0.102 ns, skew 0.339 and 0.339 ns, 2 antenna nets
   eco: 6_eco_1: 2 misses, func setup 0.194 ns (0.000 ns total), hold 0.101 ns, shift setup 26.179 ns, hold 0.101 ns, skew 0.300 and 0.300 ns, 2 antenna nets
   eco: round 2 did not improve on 6_eco_1, which is kept

Up to 6_5_fill both revisions are run 54's layouts (the same overflow and
figures); the thread count of 8 against run 54's 12 changed none of them.

Revision A
----------

Sign-off passed every check, the record of run 54 included:

.. code-block:: text

   SIGNOFF PASS palette_ep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.398 ns, hold +0.105 ns, 14.946 mW (clock network 4.145 mW; run
54: 14.92 and 4.12 mW), 747,535 um2 of cells, 3.263 m of wire. The own
checks passed the scan shift (8 chains), the GDS layers, the clock report at
every corner and mode, the targets, the channel crossings, the spares, the
area account and the hand-off check. The clock report reads:

.. code-block:: text

   clock_report: slow func fabric_clk: insertion 2.371 min, 2.536 mean, 2.713 max, skew 0.342 ns
   clock_report: slow func fabric_clk: register skew 0.342 ns, within the target of 0.400 ns

The correlation check fails as in run 54, on the same 6_5_fill layout
(6 paths over 50 ps, worst 0.271 ns; signoff/pending, row correlation).

Revision B
----------

Sign-off passed 28 checks and failed ``record`` (timed endpoints 28,622
against 29,440, excepted endpoints 8,768 against 9,574), with ``antenna``
open on its pending row:

.. code-block:: text

   fail nets: 2 nets break an antenna rule: cfg_pilot_gain[6] on Metal4 at u_front.u_ingest_check.active_gain[6]$_DFFE_PN0P_/D (ratio 207.74, at most 200.00), net6123 on Metal3 at u_core.u_corner_turn.u_corner_bank3.u_macro/A_DIN[4] (ratio 339.44, at most 200.00)
   SIGNOFF FAIL palette_ep_revb (not signed off): 28 passed; failed: record; open: antenna; not applicable: lock, rebuilt, levels, faults

Setup +0.194 ns, hold +0.101 ns, 14.774 mW (clock network 3.987 mW). The
clock report passes (register skew 0.303 ns).

The routing stage's three diode rounds took the violators from 144 to 12 to
2 to 2, and each ECO round's three rounds left the same two. Read from the
layout (6_eco_1.def): the six diodes on net6123 stand 45 um below bank 3's
pin edge, behind its keep-out, and join the net through a Metal4 drop onto
the 240 um of Metal3 that runs along the edge to the pin; the five on
cfg_pilot_gain[6] stand 90 um north of the flop, in a full region, and join
through a Metal5 hop. Neither group joins the layer at fault below it, so
neither counts. ``repair_antennas -jumper_only`` on 6_eco_1, tried in a
scratch session, added no jumper and left both. The mend, a buffer at each
such pin in the next ECO round, is commit 402a674 (run 56).

B1's stepping build stopped on the same two nets:

.. code-block:: text

   Error: stepping.tcl, 711 stepping: 2 nets break the antenna rule and 0 router markers are left

A1
--

A1 was built from revision A's final layout. Sign-off passed every check but
the record, which holds release 2.0's figures:

.. code-block:: text

   fail excepted_endpoints: 8736, recorded as 9576 (within 0.02)
   fail timed_endpoints: 28625, recorded as 29473 (within 589)
   fail wire_length_um: 3.2669e+06, recorded as 3.1845e+06 (within 6.37e+04)
   SIGNOFF FAIL palette_ep_a1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Setup +0.398 ns, the same as revision A's, hold +0.105 ns, 14.977 mW (clock
network 4.159 mW). Its own scan shift, GDS layer check, clock report, power
breakdown and hand-off check passed. The run was stopped at 19:40 UTC in
B1's checks, which were building B1 again; the pin comparison and the
four-state run of the patched RTL had passed (``compare_pins: PASS``,
``FOUR_STATE PASS``), the
layer check's fault run had not run.
