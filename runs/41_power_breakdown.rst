Power breakdown of releases 1.1.1 and 1.2
=========================================

Run 41 split the power of releases 1.1.1 and 1.2 by kind, from 11:23 to
14:25 UTC on 2026-12-27 in a working copy. Release 1.2 added the spare cells
and raised the sign-off power on the workload from 14.54 to 15.82 mW on revision A and from 14.36 to 15.61 mW on
revision B. ``make power-breakdown`` splits each figure by cell kind and by
unit, and the comparison below finds where the 1.28 and 1.25 mW went.

What was run
------------

Release 1.2's layouts are run 35's: ``6_final.odb`` of each revision and
its sign-off folder (runs/35_release_1_3.rst). Release 1.1.1's were built
again from a clone of eb3a706 with ``make final`` and ``make revision_b`` at
``THREADS=4``. Both came out as in runs 27 and 28, ``6_final.def`` of A
f0449f73 and of B 200c2e8f (sha256, first 8 digits). The sign-off command
then ran only its power check on each, with its own ``--out`` folder:

.. code-block:: text

   PASS  power        4 of 4 items passed, 233 s
   figures: power_mw=14.542
   PASS  power        4 of 4 items passed, 273 s
   figures: power_mw=14.361

The breakdown ran on the four layouts with ``POWER_SYNTH`` set to
revision A's ``1_synth.v``, which is the same file (a4548aa6) in both
releases. In each, the timer agreed with ``instances.tsv`` on every
instance, and the parts added up to ``power_mw`` to within 0.0001 uW.
``power_mw`` is the sum of the instances, so nothing is left over, and the
clock port nets (about 0.01 mW in each layout) are outside it. About 550
registers per layout give slightly more internal power with only the clock
pins toggling than in all, 0.015 to 0.016 uW together, which the registers'
row takes off.

By kind
-------

Total power in mW on the workload at the typical corner. The register clock
pins are the registers' internal power with every other pin of theirs still.
Leakage is 0.013 mW in each layout.

.. list-table::
   :header-rows: 1

   * - Kind
     - A 1.1.1
     - A 1.2
     - Change
     - B 1.1.1
     - B 1.2
     - Change
   * - Clock tree buffers
     - 3.535
     - 3.861
     - +0.326
     - 3.413
     - 3.586
     - +0.173
   * - SRAM clock buffers
     - 0.080
     - 0.076
     - -0.004
     - 0.074
     - 0.070
     - -0.004
   * - Clock sink buffers
     - 0
     - 0
     - 0
     - 0
     - 0.008
     - +0.008
   * - Clock gates
     - 0.212
     - 0.211
     - -0.001
     - 0.203
     - 0.204
     - +0.001
   * - Spare clock leaves
     - 0
     - 0.374
     - +0.374
     - 0
     - 0.430
     - +0.430
   * - Register clock pins
     - 3.961
     - 3.961
     - +0.000
     - 3.964
     - 3.964
     - +0.000
   * - Registers, the rest
     - 1.302
     - 1.323
     - +0.021
     - 1.314
     - 1.325
     - +0.011
   * - Spare flops
     - 0
     - 0.542
     - +0.542
     - 0
     - 0.542
     - +0.542
   * - Other spare cells
     - 0
     - 0.000
     - +0.000
     - 0
     - 0.000
     - +0.000
   * - SRAMs
     - 3.095
     - 3.095
     - -0.000
     - 3.095
     - 3.095
     - +0.000
   * - Logic
     - 1.615
     - 1.608
     - -0.007
     - 1.599
     - 1.617
     - +0.017
   * - Hold buffers
     - 0.008
     - 0.007
     - -0.001
     - 0.004
     - 0.007
     - +0.003
   * - Repair buffers
     - 0.676
     - 0.709
     - +0.033
     - 0.644
     - 0.707
     - +0.063
   * - Port, channel, split and SRAM output buffers
     - 0.060
     - 0.060
     - +0.000
     - 0.052
     - 0.051
     - -0.001
   * - Tie cells, antenna diodes, fill
     - 0.000
     - 0.000
     - +0.000
     - 0.000
     - 0.000
     - +0.000
   * - Total (``power_mw``)
     - 14.542
     - 15.825
     - +1.283
     - 14.361
     - 15.606
     - +1.245
   * - Clock group (``clock_power_mw``)
     - 3.826
     - 4.521
     - +0.695
     - 3.689
     - 4.298
     - +0.609

The spare clock leaves are the 54 leaves that feed only spare flops, and the
tree buffers above them whose loads are only such leaves: three in A
(0.056 mW) and eight in B (0.112 mW).

By unit, release 1.2 spends its power as follows (mW). SRAMs count in the
unit of their name, and the clock tree has no unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - A
     - B
   * - ``u_front``: ingest, history, interpolator
     - 2.865
     - 2.866
   * - ``u_core.u_transform``: transform engine
     - 6.529
     - 6.535
   * - ``u_core``: sequencer, corner turn, power, map
     - 0.515
     - 0.501
   * - ``u_echo``: echo tracker and output
     - 0.157
     - 0.142
   * - ``u_host``: host interface
     - 0.908
     - 0.925
   * - Spare cells
     - 0.542
     - 0.542
   * - No unit (clock tree)
     - 4.310
     - 4.094

Where the 1.28 and 1.25 mW went
-------------------------------

.. list-table::
   :header-rows: 1

   * - Part
     - A (mW)
     - B (mW)
   * - Spare flops, nearly all their clock pins (0.537 mW)
     - 0.542
     - 0.542
   * - Spare clock leaves
     - 0.374
     - 0.430
   * - Regional level of the ``fabric_clk`` tree
     - 0.272
     - 0.239
   * - Rest of the clock network
     - 0.049
     - -0.061
   * - Repair, hold and other buffers
     - 0.032
     - 0.066
   * - Registers
     - 0.021
     - 0.011
   * - Logic and SRAMs
     - -0.007
     - 0.018
   * - Total
     - 1.283
     - 1.245

The spares themselves cost 0.92 mW on A and 0.97 mW on B: the flops' clock
pins toggle on every edge although their data is tied, and each group's
flops hang on a leaf of their own. The other spare cells and their ties are
tied off and only leak, 0.1 uW.

The regional level of the tree takes most of the rest. It drives the spare
leaves too (43 of them on A, 38 on B), so it grew from 43 to 51 buffers on A
and from 41 to 49 on B, with 320 and 316 loads against 265 and 266 in
release 1.1.1. Its buffers and wires cost 0.27 and 0.24 mW more. The rest
of the clock network, built again, moved by +0.05 mW on A and -0.06 mW on
B. Registers, logic and SRAMs are within 0.03 mW of release 1.1.1, since the
netlist and the workload are the same, and the repair buffers, 138 more on
A and 100 more on B, gave 0.03 and 0.06 mW.

So about 1.19 mW of A's 1.28 mW and 1.21 mW of B's 1.25 mW follow from the
spare flops and their clock, against the plan's estimate of 0.4 mW, and the
remaining 0.09 and 0.03 mW is the layout built again.

What was not run
----------------

Only the power check of the sign-off command ran on release 1.1.1's
layouts, so their other checks rest on runs 27 and 28. The attribution of
the regional level's growth to the spare leaves is by its loads, not by a
build of release 1.2 without them.
