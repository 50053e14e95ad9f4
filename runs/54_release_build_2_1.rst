Release build of the mended RTL, stopped
========================================

Run 54 built commit faf7c22 (the reset, pilot FIFO and valid-report mends)
from a clean clone with an empty build folder, ``make signoff THREADS=12``,
from 02:05 UTC on 2026-12-29. It was stopped at 07:44 UTC, during A1's
sign-off, at the end of the session, so it is not a release. Both
revisions came out as run 53's figures (the flow's lines below match).

.. code-block:: text

   global_route: overflow 24 in tiles with capacity, 1 in tiles with none                      (A)
   eco: 6_final is 6_eco_1, 6_eco_1: 0 misses, func setup 0.433 ns (0.000 ns total), hold 0.105 ns  (A)
   global_route: overflow 9 in tiles with capacity, 0 in tiles with none                       (B)
   eco: 6_final is 6_5_fill, 6_5_fill: 0 misses, func setup 0.187 ns (0.000 ns total), hold 0.102 ns (B)

Revision A
----------

Sign-off: 28 checks passed, ``record`` failed (timed endpoints 28,611
against 29,459, excepted endpoints 8,732 against 9,572, wire length 3.263
against 3.181 m). The bench, gatesim (24 of 24), coverage and mutants ran on
faf7c22's bench. LVS and DRC are clean, setup +0.433 ns, hold +0.105 ns,
power 14.92 mW (clock network 4.12 mW), cell area 747,604 um2, 44,177
synthesized cells.

.. code-block:: text

   SIGNOFF FAIL palette_ep (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Revision A's record in runs/signoff.csv was then written from this layout
by ``signoff run signoff/palette_ep.toml --record --only
design,bench,size,placement,routing,power,slack,constrained,exceptions,goals,record``
in a working copy of ad6d339 on run 54's build.

Own checks of revision A: scan shift (8 chains), the GDS layer check, the
targets, spares, channel crossings, area account and hand-off check
passed. Two failed:

.. code-block:: text

   clock_report: slow func fabric_clk: FAIL register skew 0.438 ns, over the target of 0.400 ns
   parasitic_correlation: FAIL 6 paths estimated more than 50.0 ps kinder than extracted

Both stand in signoff/pending (rows clock_skew and correlation) with their
causes as read from the layout.

Revision B
----------

Sign-off: 28 checks passed, ``antenna`` and ``record`` failed. Two nets
break the antenna rule (signoff/pending, row palette_ep_revb:antenna):

.. code-block:: text

   fail nets: 2 nets break an antenna rule: cfg_pilot_gain[6] on Metal4 at u_front.u_ingest_check.active_gain[6]$_DFFE_PN0P_/D (ratio 236.84, at most 200.00), net6123 on Metal3 at u_core.u_corner_turn.u_corner_bank3.u_macro/A_DIN[4] (ratio 338.48, at most 200.00)

The stepping script stopped B1 on the same two nets. Revision B's own
checks: scan shift, the GDS layer check, the clock report (register skew
0.343 ns), spares, channel crossings, area account and hand-off check
passed. Two failed:

.. code-block:: text

   check_targets: FAIL utilization 56.58%: 639289 um2 of cells over 1129929 um2 of core less SRAMs and keep-out, at least 56%, and 56.21% with one row more, ...
   parasitic_correlation: FAIL 13 paths estimated more than 50.0 ps kinder than extracted

The first is the 20-row strip, now a setting, against the rule that gives
19 rows for the mended netlist (signoff/pending, row strip_rows); the
second stands in row correlation_revb (worst 0.317 ns; release 2.0: 14
paths, 0.572 ns).

Not run
-------

A1's sign-off was stopped in its DRC; B1 was not built; the pin comparison,
the four-state run of the patched RTL and the layer check's fault run did
not run. Revision B's, A1's and B1's records were not written.
