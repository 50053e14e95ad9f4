Release build of 2.0
====================

Run 48 is the release build of 2.0. A clean clone of commit 0c3e758 with an
empty build folder ran ``make signoff THREADS=8`` from 22:53 UTC on 2026-12-27 to 02:46
UTC (3 h 52 min, with trial runs of three and four threads beside it for
most of that time) and ended with status 2. It rebuilt revision A from
synthesis to GDS, revision B from revision A's final database, the pictures
and hand-off views of both, and the sign-off command, the own checks and the
clock reports on each. It then synthesized the patched RTL and built
steppings A1 and B1 on the two final layouts, and ran on each the sign-off
command, the comparison after routing, the changed-layer list, the GDS layer
check, scan shift, the clock report and the hand-off views with their check,
then the four-state run of the patched RTL and the layer check's fault run.
A first start of the same build on 340e55c, at 22:04 UTC, was stopped after
revision A, when the clock sink change of 0c3e758 was ready; it is not a
run of this table.

Layouts
-------

Revision A came out as run 43's layout byte for byte: it has no far clock
pins at global route, so the clock sink change does not touch it, and its
ECO ran no round. Revision B's routed layout is that of run 47's working
copy, byte for byte (sha256, first 8 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Earlier run
     - Run 48
   * - ``1_synth.v``
     - a4548aa6 (runs 33 to 43)
     - a4548aa6
   * - revision A ``6_3_global_route.odb``
     - 771e7426 (run 43)
     - 771e7426
   * - revision A ``6_final.def``
     - d81a56aa (run 43)
     - d81a56aa
   * - revision B ``1_synth.v``
     - fe25988d (run 43)
     - fe25988d
   * - revision B ``6_final.def``
     - b0ceaf48 (run 43), a1e9b56c (run 47)
     - a1e9b56c
   * - patched ``1_synth.v``
     - 4e204be3 (runs 35, 39)
     - 4e204be3
   * - A1 ``6_final.def``, B1 ``6_final.def``
     - first built here
     - 0f7f53b1, 0f9e534f

Revision B's global route stage printed the lines of run 47's fourth try:

.. code-block:: text

   flow: 18 clock sink buffers for 5 nets, 18 of them beside their leaf with 4 stages above copied, 5 old leaves left without sinks removed
   flow: 7 sizes taken down on copied clock stages
   global_route: fabric_clk 4113 registers, insertion 2.619 min, 2.750 mean, 2.899 max, skew 0.279 ns
   eco: 6_5_fill: 0 misses, func setup 0.075 ns (0.000 ns total), hold 0.099 ns, shift setup 27.046 ns, hold 0.098 ns

The steppings took the same spare groups as in release 1.3.1: A1 g35, g50,
g51 and g52, B1 g35, g49, g50 and g51, each with 11 gates, 2 flip-flops and
2 buffers of the timing step, and each opened the clock gates of the two
groups whose flip-flop it took:

.. code-block:: text

   stepping: clock_gate_spare_g35 GATE moved from net9132 to spare_g35_high for u_host.irq_enable[7]
   stepping: clock_gate_spare_g51 GATE moved from net9132 to spare_g51_high for u_host.irq_status[7]
   stepping: 2 spare clock gates opened at 8 s

Sign-off
--------

Revision A gave SIGNOFF PASS with ``record`` matching the figures in
runs/signoff.csv, which run 43 had written from the same layout. B, A1 and
B1 passed every check but ``record``, whose figures came from run 43 (B) and
run 39 (A1, B1): the count of excepted endpoints moved in all three, the
power of the steppings by 5%, since their bases now have the spare clock
gates, and B1's setup slack by 0.243 ns, since revision B's channel path
now binds it.

.. code-block:: text

   SIGNOFF PASS palette_ep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL palette_ep_revb (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL palette_ep_a1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL palette_ep_b1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The record was then written from run 48's layouts with ``--record``, each
configuration in a checkout of main after 0c3e758 (the same flow, scripts
and sign-off configuration) whose build folder links to run 48's
(runs/signoff.csv). Each of these runs gave SIGNOFF PASS with
29 checks passed and ``record`` not applicable while it is written:

.. code-block:: text

   SIGNOFF PASS palette_ep_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS palette_ep_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS palette_ep_b1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

A clean build of the commit that
holds this record was the next step. Run 50 made it, from a clean clone of
0dde9a3: it rebuilt these layouts byte for byte and gave SIGNOFF PASS on all
four configurations (runs/50_release_2_0_clean.rst).

.. list-table:: Sign-off figures, slow corner for setup, fast corner for hold, typical for power
   :header-rows: 1

   * - Figure
     - A
     - A1
     - B
     - B1
   * - Setup and hold slack (ns)
     - +0.447, +0.096
     - +0.391, +0.096
     - +0.075, +0.099
     - +0.097, +0.104
   * - Power, clock network (mW)
     - 15.005, 4.161
     - 15.027, 4.165
     - 14.849, 3.995
     - 14.880, 4.009
   * - Nets rerouted (goal at most 100)
     - not a stepping
     - 76
     - not a stepping
     - 76
   * - IR drop
     - 0.10% (1.199 mV)
     - 0.10% (1.20 mV)
     - 0.08% (0.980 mV)
     - 0.08% (0.99 mV)
   * - Port register skew (ns)
     - 0.193
     - 0.190
     - 0.149
     - 0.158

A1's worst setup path is revision A's own, from ``ahb_hwdata[7]`` to
``u_host.error``, 0.055 ns below revision A's (release 1.3.1: 0.020 ns), so
its row stays in signoff/pending (``stepping_a1_setup``). B1's worst setup path is revision B's own channel path, from
``u_core.u_map.host_bank`` to ``u_core.u_map.read_data[13]``, 0.022 ns
above revision B's.

Own checks
----------

Revisions. On both revisions every own check passed but the estimate
against the extraction: scan shift, GDS layers, the clock report in all six
corner and mode sessions with its fault run, the tree levels, the power
breakdown and its fault run, layout targets, channel count, the spare check
and its self-test, area account, the hand-off views with their check and
its fault run, the four-state run and the pin comparison. Revision B's clock
report passes now: its register skew is 0.324 ns (run 43: 0.502 ns), so the
pending row ``clock_report_revb`` goes.

.. code-block:: text

   clock_report: slow func fabric_clk: insertion 2.422 min, 2.592 mean, 2.820 max, skew 0.399 ns
   clock_report: slow func fabric_clk: insertion 2.416 min, 2.553 mean, 2.739 max, skew 0.324 ns
   parasitic_correlation: FAIL 1 paths estimated more than 50.0 ps kinder than extracted
   parasitic_correlation: FAIL 14 paths estimated more than 50.0 ps kinder than extracted

Steppings. Every own check passed on A1 and B1: the comparison after
routing (``stepping_cones: all 4585 registers agree with the patched
netlist``), the changed-layer list (9 of 35 layers, all in Metal1 to Metal5
and Via1 to Via4), scan shift, GDS layers, the clock report (A1 0.399 ns and
B1 0.299 ns of register skew), and the hand-off views with their check; the
four-state run of the patched RTL passed, and the layer check's fault run
failed on its damaged copy as it should, on 1/0 and 126/0 (TopMetal1). The
run's status 2 comes from ``revision-checks`` of both revisions (the
estimate against the extraction, and revision B's record) and from
``stepping-checks`` of both steppings (their record), and from nothing
else.

``make stepping-pictures`` was then run in the release build's clone, on
its databases, for runs/palette_ep_a1_stepping.png and
runs/palette_ep_b1_stepping.png; the other pictures in runs/ were drawn by
the run itself.

Power
-----

.. list-table:: Power on the workload by kind, mW, release 1.2 (run 39) against run 48
   :header-rows: 1

   * - Kind
     - A, 1.2
     - A, 2.0
     - B, 1.2
     - B, 2.0
   * - Clock tree buffers
     - 3.861
     - 3.818
     - 3.586
     - 3.545
   * - Spare clock leaves
     - 0.374
     - 0.053
     - 0.430
     - 0.117
   * - Spare clock gates (outside the clock group)
     - 0
     - 0.092
     - 0
     - 0.092
   * - Clock gates, SRAM clock and clock sink buffers
     - 0.287
     - 0.290
     - 0.282
     - 0.333
   * - Spare flip-flops
     - 0.542
     - 0.004
     - 0.542
     - 0.004
   * - Register clock pins
     - 3.961
     - 3.952
     - 3.964
     - 3.959
   * - Registers otherwise
     - 1.323
     - 1.324
     - 1.325
     - 1.329
   * - SRAMs
     - 3.095
     - 3.095
     - 3.095
     - 3.095
   * - Logic
     - 1.608
     - 1.611
     - 1.617
     - 1.624
   * - Repair buffers
     - 0.709
     - 0.704
     - 0.707
     - 0.696
   * - Other buffers and cells
     - 0.068
     - 0.062
     - 0.058
     - 0.056
   * - Total (``power_mw``)
     - 15.825
     - 15.005
     - 15.606
     - 14.849

Both revisions miss release 2.0's targets of 14.3 mW in all and 3.8 mW in
the clock network (signoff/pending, rows power and power_revb).
