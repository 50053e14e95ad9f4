Release build
=============

Run 18 is the release build. A clean clone of commit 77df975 with an empty
build folder ran ``make signoff THREADS=6`` from 16:18 to 18:54 UTC on
2026-12-25. It rebuilt revision A from synthesis to GDS, revision B from
revision A's final database, the hand-off views of both, and ran the sign-off
command and the own checks on each. Revision A's checks ran while revision B
was built.

The flow at 77df975 differs from run 16's in form only: one ``split_fanout``
for signal and clock nets, one procedure that frees the scan enables around
``buffer_ports`` and ``repair_design``, and an ECO that runs a crashed round
once more without pin swaps. Revision B also carries the port-stage fix
that run 17 lacked.

Revision A
----------

Revision A came out as run 16's layout. The synthesized netlist and
``6_3_global_route.odb`` are byte-identical to the working tree's run 16
files, and the DEF checksums (sha256) match at every stage that was
compared.

.. list-table::
   :header-rows: 1

   * - File
     - Run 16 (working tree)
     - Run 18 (clean clone)
   * - ``5_3_detail_place.def``
     - 15eb672e...
     - 15eb672e...
   * - ``6_5_fill.def``
     - 3179b3f1...
     - 3179b3f1...
   * - ``6_final.def``
     - 8dd47e25...
     - 8dd47e25...
   * - ``6_final.gds``, date records zeroed
     - e6a37083...
     - e6a37083...

The ECO's log is the same line for line: 11 misses at ``6_5_fill``, one SRAM
clock pin buffered, 23 nets changed, and 0 misses after round 1. The
clock-net split added since run 16 found no net over a fanout of 8.

The sign-off run in ``make signoff`` gave SIGNOFF PASS (29 passed), and its
``record`` check matched all 16 figures recorded from run 16. A later
``signoff run signoff/palette_ep.toml --release`` on the same layout gave
SIGNOFF PASS as well.

Revision B
----------

With the scan enables released from case analysis, the port stage inserted
95 output buffers, against run 17's 89, so every ``scan_out`` port now has
one. Global route left 53 units of overflow in tiles with capacity and no
guide over an SRAM.

The ECO started from 22 misses. Round 1 left 2, which were the same pin in
both modes.

.. code-block:: text

   eco: 6_5_fill: 22 misses, func setup 0.107 ns (0.000 ns total), hold 0.042 ns, ...
   eco: 6_eco_1: 2 misses, func setup 0.130 ns (0.000 ns total), hold 0.097 ns, ...
   eco: 6_eco_2: 2 misses, func setup 0.129 ns (0.000 ns total), hold 0.097 ns, ...
   eco: round 2 did not improve on 6_eco_1, which is kept

The miss is a fanout of 9 at ``fanout8075/X``, whose net drives four
buffers and five antenna diodes. Round 2 split that net, and its own antenna
repair then put diodes on ``fanout8092``, which went to 9 in turn. The
ECO's measurement counts diode pins as loads. Sign-off's electrical check
passed with these nets as they are, so round 2 cost 11 minutes for nothing.
Neither round crashed, so the second try without pin swaps was not needed.

Revision B's databases were compared by sha256 with those of the second
clean build below, and match.

.. list-table::
   :header-rows: 1

   * - Revision B file
     - Run 18
     - Second clean build
   * - ``6_3_global_route.odb``
     - 8b97f9d4...
     - 8b97f9d4...
   * - ``6_5_fill.def``
     - d8b69b02...
     - d8b69b02...
   * - ``6_eco_1.def``, kept as ``6_final.def``
     - 8cd4601b...
     - 8cd4601b...
   * - ``6_eco_2.def``, not kept
     - 5648ffa6...
     - 5648ffa6...

Sign-off in ``make signoff`` passed 29 checks and failed ``record``:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 9484, recorded as 9472 (within 0.02)
   SIGNOFF FAIL palette_ep_revb (not signed off): 29 passed; failed: record; ...

The recorded figures were run 17's. Run 18 has 6 more timed endpoints and 12
more excepted ones, which matches the six new ``scan_out`` buffers, though
the endpoints themselves were not listed. ``make signoff`` therefore ended
with status 2. The figures were then written by a run of their own,
``signoff run signoff/palette_ep_revb.toml --record``, and
``signoff run signoff/palette_ep_revb.toml --release`` followed on the same
layout.

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS palette_ep_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS palette_ep_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

The first block is the record run, the second the release run. The lock
check is not applicable in a clone outside the project's workspace; it
passes in the working tree (``signoff lock``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Setup slack, slow corner (ns)
     - +0.040
     - +0.130
   * - Hold slack, fast corner (ns)
     - 0.062
     - 0.097
   * - Port skew (ns)
     - 0.182
     - 0.171
   * - Clock skew (ns), clock-pin slew at typical (ps)
     - 1.02, not noted
     - 0.925, 93
   * - ``fabric_clk`` arrival, slow, typical, fast (ns)
     - 4.25, 2.69, 1.83
     - 4.26, 2.70, 1.84
   * - Electrical misses
     - 303.4 fF on one pin, 6 ports without a buffer
     - none
   * - Static IR drop
     - 0.13% (1.58 mV)
     - 0.13% (1.60 mV)
   * - Power on the workload
     - 20.1 mW
     - 20.2 mW
   * - Standard-cell area (um2)
     - 772,650
     - 772,686

Own checks
----------

Every own check in ``make signoff`` passed on both revisions: scan shift
(8 chains), GDS layers and TM2.bR, the clock report at every corner and
mode, the layout targets, the area account, the hand-off views and their
load check, the four-state simulation, and the pin comparison of B against
A. The channel count (scripts/channel_crossings.tcl) was added to ``make
signoff`` after 77df975, so it was run by hand on run 18's final databases.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Layout targets, utilization
     - 49.8%
     - 56.31% (55.95% with one row more)
   * - SRAM advance, slow corner (ns)
     - 1.017 mean, 0.789 to 1.165
     - 1.043 mean, 0.658 to 1.418
   * - Port registers, worst from the mean, slow (ns)
     - -0.319 (host)
     - -0.188 (echo)
   * - Channel, nets across corner and map rows
     - 428 (37%), 490 (31%)
     - 460 (40%), 509 (33%)

SRAM clock chains
-----------------

The ECO buffers an SRAM clock pin whose slew is over its Liberty limit (map
bank 1, 0.99 ns at global route in revision A). The cause is in the tree
stage, which puts the first buffer of each SRAM clock chain at its driver,
so a one- or two-stage chain carries most of its wire on one buffer. A trial
from run 18's placement moved the buffers to even spacing along the chain
and was judged at global route. It brought every SRAM clock pin under
0.12 ns, but the driver then carried the first stretch of wire. Where that
driver is a clock gate (``corner_clk``), the corner banks' clocks came
0.5 to 0.6 ns later, and the lead of corner bank 3 fell to 0.31 ns against
the plan's 1.0 ns. The trial was stopped, and the chains and the ECO step
stay as they were.

.. list-table::
   :header-rows: 1

   * - At global route, revision A
     - Run 18
     - Trial
   * - Worst SRAM clock-pin slew (ns)
     - 0.993 (map bank 1)
     - 0.114
   * - Corner bank clock arrival (ns)
     - 3.38 to 3.54
     - 4.00 to 4.07
   * - Setup and hold slack (ns)
     - -0.29, -0.02
     - -0.03, +0.05

Second clean build
------------------

A second clean clone, at d2ae084 with revision B's figures recorded, ran
``make signoff THREADS=6`` again from 19:22 UTC. The commits after 77df975
change no stage's inputs but doc/specification.rst, which synthesis reads
for its unit report, and a synthesis at 81c77c4 had already written the
same netlist and reports. Both revisions came out as in run 18: revision
A's ``6_final.def`` and revision B's ``6_3_global_route`` and ``6_final.def``
are identical to run 18's, and revision B's ECO log again ends on
``6_eco_1`` with 2 misses. Revision A gave SIGNOFF PASS (29 passed) and its
own checks passed, the channel count among them.

Revision B's sign-off in this ``make signoff`` gave SIGNOFF PASS (30
passed, ``record`` matching all 18 figures), so one uninterrupted clean run
shows SIGNOFF PASS for both configurations. Every own check passed on both
revisions, with the four-state simulation and the pin comparison, and the
run ended with status 0.
