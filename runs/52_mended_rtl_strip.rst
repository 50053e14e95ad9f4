Mended RTL and the revision B strip
===================================

Run 52 was the first build of the reset and valid-report mends: a clean
clone of b29d971, ``make signoff THREADS=8``, from 18:00 UTC on 2026-12-28.
Revision A reached its final database, and revision B stopped in its spare
stage. The run was then stopped.

Revision A closed with positive slack after its routing ECO:

.. code-block:: text

   global_route: overflow 57 in tiles with capacity, 0 in tiles with none
   eco: 6_final is 6_5_fill, 6_5_fill: 0 misses, func setup 0.258 ns (0.000 ns total), hold 0.108 ns, shift setup 26.365 ns, hold 0.107 ns

Revision B's spare stage failed:

.. code-block:: text

   floorplan: cell area 639868 um2 with scan flops, macro area 1220589 um2
   floorplan: revision B strip 19 rows, 71.82 um
   spares: row ROW_268 is out of reach at x = 358.89 um
   spares: row ROW_323_2 is out of reach at x = 812.88 um
   Error: spares.tcl, 278 spares: 2 rows hold points farther than 150.0 um from every group

Cause
-----

The 400 flops of the pilot FIFO's words lost their reset in the mend, and
each now takes a tie cell on its reset pin. The cell area at the
floorplan came to 639,578 um2 in revision A (636,582 um2 at RTL freeze), and the
floorplan stage, which derived revision B's strip from the utilization
rule, found that 19 rows already reach 56%. So revision B's die grew by one
row (3.78 um), its history banks moved up by that row, and the fixed spare
places of revision B no longer covered two rows. The same strip also sets
the top of revision A's west pins, which therefore moved:
``sample_rst_n`` lay at y = 1,016.40 um in run 52 against the released
1,014.30 um. Both the outline and the pins of a released revision belong to
the chip, so neither may move.

Fix
---

The strip is now a setting of 20 rows, the strip that revision B ceded at
release 1.0, and the floorplan stage fails if the utilization rule would
need more rows (commit 6064454). Run 53 builds that commit.

.. code-block:: text

   floorplan: revision B strip 20 rows, 75.60 um, the rule needs 19

Not checked
-----------

Nothing but the lines above was read from run 52's revision A. Its pins
and outline are wrong, so its figures are not taken.
