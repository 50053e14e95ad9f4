Revision B
==========

Run 17 built revision B with ``make revision_b`` from run 16's final
revision A database. The import (eco/revision_b.tcl) drops the fill, the
antenna diodes and every buffer of revision A, the clock trees among them,
and writes the netlist that the floorplan stage reads with ``REVISION=B``.
The floorplan cuts 20 rows off the north edge, keeps revision A's west, south
and east pins and its keep-out, puts the north pins on the new edge, and
places the macro rows again from the band split. The scan chains keep
revision A's order, so the scan stages are skipped and only the ports get
their buffers again (eco/revision_b_ports.tcl). Placement, the clock trees,
routing and the ECO are revision A's stages.

Floorplan
---------

.. code-block:: text

   floorplan: cell area 636840 um2 with scan flops, macro area 1220589 um2
   floorplan: revision A core 1942.56 x 1296.54 um, utilization 49.9%
   floorplan: revision B strip 20 rows, 75.60 um
   floorplan: revision B core 1942.56 x 1220.94 um, utilization 56.4%
   floorplan: band A 198.70 um, band B 224.67 um

The cell area at the start of placement is revision A's final netlist
without buffers (636,840 um2, 258 um2 more than revision A's synthesized
netlist because of the cells that revision A's repairs sized up). Nineteen
rows would leave it under 56%.

Global route trials
-------------------

Trial builds from run 14's final netlist showed where the smaller bands run
out of room. Each judged the global route, the congestion map and the guide
check of the detailed-route stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement density
     - Band A share
     - Adjustments Metal2, Metal3, Metal5
     - Overflow (tiles with capacity)
     - Guides over an SRAM
   * - 1
     - 0.74
     - 46.4%
     - 0.65, 0.3, 0.1
     - 497
     - 19 nets
   * - 2
     - 0.74
     - 41.4%
     - 0.55, 0.3, 0.1
     - 668
     - not run
   * - 3
     - 0.68
     - 46.4%
     - 0.55, 0.3, 0.1
     - 585
     - not run
   * - 4
     - 0.74
     - 46.4%
     - 0.65, 0.15, 0.05
     - 46
     - none

Trial 1 overflowed on the horizontal layers (Metal3 309, Metal5 411) while
Metal4 was a quarter used. The bands are 15% shallower than in revision A and
carry the same east-west wiring, so the horizontal tracks run out. All 19
nets over an SRAM lay at the south-west corner of corner bank 2, where band B
meets the channel. Moving height from band A to band B (trial 2) only moved
the congestion into band A, and a lower placement density (trial 3) spread
the cells without adding tracks. Trial 4 gives revision B more of Metal3 and
Metal5 at global route, and run 17 uses its settings (flow/settings.tcl and
flow/settings_route.tcl, by revision).

Run 17
------

.. list-table:: Functional setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - Detailed placement, ideal clocks
     - -0.04
     - -0.04
     - not judged
   * - Clock tree and repair
     - -0.25
     - -0.25
     - 0.12
   * - Global route, before repair
     - -0.91
     - -15.38
     - -0.08
   * - Global route, after two repair rounds
     - -0.22
     - -0.40
     - 0.11
   * - Detailed route and fill, extracted
     - +0.015
     - 0.00
     - 0.028
   * - ECO round 1, extracted
     - +0.040
     - 0.00
     - 0.064

Global route left 52 units of overflow in tiles with capacity and 5 in tiles
without, and no guide crossed an SRAM. Six clock nets of the tree cross the
macro rows after the tree, as in revision A, and global route took them
through the channel. The detailed router needed three antenna rounds (110, 7
and 1 nets) and ended with 0 violations and 0 antenna nets, in about an hour
at 6 threads against 20 minutes for revision A.

After fill the ECO's measurement found 30 misses: fanout counts over 8 that
antenna diodes make up, one slew and one capacitance, and one clock net over
the fanout limit. The tree builder had given the root buffer of net
``_17949_`` (172 sinks) 32 branch buffers, since the Liberty limit does not
bind it, where revision A's tree for the same net had four levels. The ECO
now splits such a net into groups of 8 behind clock buffers (01f2357), and
its first round also buffered one SRAM clock pin. Two misses were left, one
pin at 0.30 pF against 0.30 pF (``u_core.u_power.power_low[18]``, in both
modes). The second round crashed in ``repair_timing`` (SIGSEGV in the global
router's dirty-net list during a pin swap), and the ECO now keeps the best
result when a round fails (8e18e9f), so ``6_final`` is round 1's.

Sign-off
--------

The whole sign-off run of signoff/palette_ep_revb.toml on run 17's
``6_final`` (commit ed315b0) was recorded with ``--record``:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
                u_core.u_power.power_low[18]$_DFF_PN0_/Q 303.4 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: (the same pin)
           fail port_buffers: 6 ports meet logic with no buffer or pad between:
                scan_out[1], scan_out[2], scan_out[3], scan_out[4], scan_out[5] and 1 more
   PASS  frozen       2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF FAIL palette_ep_revb (not signed off): 29 passed; failed: electrical

Every other check passes: setup +0.040 ns and hold +0.062 ns, port skew
0.182 ns, DRC 0, LVS clean, antennas, IR drop 0.13% (1.58 mV) on the 206 feed
points per rail that remain, 20.1 mW, equivalence with revision A's netlist,
the frozen logic and pin order of revision A, bench, coverage and mutants.
The goals hold the strip at 75.60 um and the utilization by the
specification's rule at 56.36%.

The port miss is revision A's of run 15 again. eco/revision_b_ports.tcl ran
``buffer_ports`` under the functional case analysis, which holds the
``scan_out`` nets constant. It now releases the scan enables as revision A's
scan-chain stage does (ed315b0), but revision B has not been rebuilt with
it. The capacitance miss is the one that the ECO's crashed second round would
have repaired. Both stand in signoff/pending. They were written there after
the run had started, so the run judged them as failures, not as open items.

The own checks on run 17 pass: scan shift (8 chains), GDS layers, layout
targets (revision B: 56.31% by the rule, 55.95% with one row more), area
account (772,650 um2), hand-off views, and ``make pin-compare`` against run 16
(west, south and east pins identical, the 67 north pins moved down by exactly
75.600 um with order, pitch and layer kept, the keep-out identical).
