SRAM input diodes, first build
==============================

Run 59 built commit a28d606 (an antenna diode beside each SRAM input, and the
GDS antenna check in ``make signoff``) from a clean clone with
``make signoff THREADS=8``. It was stopped once revision B's checks had
begun, after the results below, because revision A's own clock report
failed; steppings A1 and B1 were not finished and not checked.

Diodes
------

The global-route stage placed 724 diodes in each revision, one for each SRAM
input on a net that no tie cell drives, and legalized them:

.. code-block:: text

   flow: 724 antenna diodes placed beside SRAM input pins
   flow: 0 SRAM input pins with no diode on their net, the farthest diode 102.4 um from its pin   (A)
   flow: 0 SRAM input pins with no diode on their net, the farthest diode 87.1 um from its pin    (B)

On revision A's global route, 641 of the 724 diodes lie within 40 um of their
pin (centre to centre, along x plus along y, the 15 um halo included), 80
within 40 to 60 um, and three of ``u_map_bank0``'s data inputs 78, 91 and
102 um away. Detailed routing ended with no violation on both revisions,
and ``check_antennas`` found no net over the rule after it.

GDS antenna check
-----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Result of scripts/antenna_gds.py (2 threads, about 10 minutes each)
   * - revision A, ``6_final.gds``
     - ``0 gates over the metal limit of 200``, PASS
   * - revision B, ``6_final.gds``
     - ``0 gates over the metal limit of 200``, PASS
   * - revision A with its 724 SRAM diodes deleted
       (tests/cases/antenna_without_sram_diodes.py)
     - ``46 gates over the metal limit of 200, 2 of them within 220``:
       FAIL on 44 gates, 26 of them up to Metal3, 12 up to Metal4 and 8 up
       to Metal5, the worst at 477.2

The copy without diodes shows that the check finds the faults that the
diodes remove on this layout: the same routing, with the diodes gone,
breaks the rule at 46 gates inside the SRAMs.

Revision A's sign-off and own checks
------------------------------------

Sign-off passed every check on revision A but ``record`` (the layout is
new), with setup +0.348 ns at the slow corner, hold +0.102 ns at the fast
corner and 14.940 mW. The own checks failed on two items:

.. code-block:: text

   clock_report: slow func fabric_clk: FAIL register skew 0.500 ns, over the target of 0.400 ns
   parasitic_correlation: FAIL 4 paths estimated more than 50.0 ps kinder than extracted

The ECO had measured a register skew of 0.492 ns on ``6_5_fill``. Its trim
sized leaves until the skew stopped at 0.390 ns on the estimate, and the
routed round measured 0.402 ns, over the ECO's limit of 0.37 ns, so the
round had as many misses as its input and a lower setup slack, and the ECO
kept ``6_5_fill``. The latest registers were the five under
``clkbuf_leaf_78`` (2.855 ns), 0.10 ns behind the next group. Their leaf
was at ``sg13g2_buf_16`` after the trim and still late, since its driver
``clkbuf_free_b2`` (``sg13g2_buf_8``) drives 0.30 pF of wire to two
leaves and six spare clock gates spread over 400 um, and gives its leaves
0.25 ns edges. None of the cells on that branch's nets had moved since the
clock tree stage, nor had those of the late registers whose names hold no
escaped bracket (the others were not compared).

The trim now sizes the driver of a late leaf that is already at the largest
size, where no leaf on the driver's net has an early register
(flow/eco_skew.tcl). Run 60 rebuilds from there.

Revision B
----------

Revision B's ECO, on run 59's revision A, ended at a register skew of
0.399 ns and hold of 0.071 ns by its own measure (two skew misses in each
round). Its sign-off did not finish before the run was stopped.
