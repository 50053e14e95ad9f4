Release build of 1.0.1
======================

Run 19 is the release build of 1.0.1. A clean clone of commit 5499e58 with an
empty build folder ran ``make signoff THREADS=6`` from 02:53 to 05:43 UTC on
2026-12-26 and ended with status 0. It rebuilt revision A from synthesis
to GDS and revision B from revision A's final database, drew the pictures of
both, built and checked the hand-off views of each, and ran the sign-off
command and the own checks on each.

Release 1.0.1 changes no stage of the flow. Synthesis no longer reads
doc/specification.rst, so that an edit to a document rebuilds nothing, and
its netlist and unit report are unchanged. The hand-off timing models are
written from the timer's own figures, the hand-off check compares them with
the flat block, and ``make pictures`` is new.

Layouts
-------

Both revisions came out as in run 18 (sha256, first 8 digits).

.. list-table::
   :header-rows: 1

   * - File
     - Run 18
     - Run 19
   * - ``1_synth.v``
     - a4548aa6
     - a4548aa6
   * - revision A ``6_3_global_route.odb``
     - efb90657
     - efb90657
   * - revision A ``6_5_fill.def``
     - 3179b3f1
     - 3179b3f1
   * - revision A ``6_final.def``
     - 8dd47e25
     - 8dd47e25
   * - revision B ``6_3_global_route.odb``
     - 8b97f9d4
     - 8b97f9d4
   * - revision B ``6_5_fill.def``
     - d8b69b02
     - d8b69b02
   * - revision B ``6_final.def``
     - 8cd4601b
     - 8cd4601b

The ECO logs are those of run 18: revision A from 11 misses to none in one
round (setup +0.419 ns, hold 0.091 ns), revision B from 22 misses to 2 in
round 1, with round 2 not kept. The six pictures that ``make pictures`` drew
in the clone are byte-identical to those committed in runs/.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS palette_ep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS palette_ep_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``record`` check matched all 16 recorded figures of revision A and all 18
of revision B. The lock check is not applicable in a clone outside the
project's workspace and passes in the working tree (``signoff lock``).

Own checks
----------

Every own check passed on both revisions: scan shift (8 chains), GDS layers
and TM2.bR, the clock report at every corner and mode, the layout targets,
the channel count, the area account, the hand-off views with the new
comparison and its fault run, the four-state simulation and the pin
comparison of B against A. Their figures are those of run 18
(runs/own_checks.rst).

The hand-off check compared every port path of each model with the flat
netlist on its SPEF, under the same constraints without driving cells:

.. code-block:: text

   check_handoff: summary func slow: 714 port paths of 179 ports compared, worst kindness +1 ps (output {echo_data[40]} fabric_clk max rise), worst pessimism 1 ps (output {echo_data[39]} fabric_clk min rise)
   check_handoff: summary func fast: 714 port paths of 179 ports compared, worst kindness +1 ps (output {ahb_hrdata[24]} fabric_clk max rise), worst pessimism 1 ps (output {ahb_hrdata[24]} fabric_clk min rise)
   check_handoff: summary shift slow: 779 port paths of 195 ports compared, worst kindness +1 ps (output {echo_data[39]} fabric_clk max rise), worst pessimism 1 ps (output {echo_data[39]} fabric_clk min rise)
   check_handoff: summary shift fast: 779 port paths of 195 ports compared, worst kindness +1 ps (output {ahb_hrdata[24]} fabric_clk max rise), worst pessimism 1 ps (output {ahb_hrdata[24]} fabric_clk min rise)

Revision B gave the same counts, with the worst kindness +1 ps
(``echo_data[21]`` at slow, ``ahb_hrdata[17]`` at fast), and its fault run
failed on the same two ports.

The fault run moved one output's shortest arc and one input's hold
constraint by 100 ps in a copy of revision A's functional fast model, and the
check failed on exactly those two ports:

.. code-block:: text

   check_handoff: FAIL func fast: input carrier_valid from sample_clk min rise, model kinder by 100 ps (hold constraint flat 0.017 ns, model -0.083 ns)
   check_handoff: FAIL func fast: output ahb_hreadyout from fabric_clk min rise, model kinder by 100 ps (min arrival flat 1.716 ns, model 1.816 ns)
   handoff-check-faults: check exit status 1, ports kinder in the model: ahb_hreadyout carrier_valid
   handoff-check-faults: pass

The models of release 1.0, compared the same way on this layout, were kinder
than the flat block on every port path: by up to 2.28 ns (slow) and 0.95 ns
(fast) on an output's shortest path, 0.31 ns on its longest, 0.32 ns on an
input's setup and 0.25 ns on its hold at the slow corner, and 3.28 ns on the
reset pins' setup, which counted clock latency that their maximum delay
leaves out.

The pictures' congestion figures differ from the overflow that the global
route stage prints. The stage prints the overflow of its first route (57 in
revision A, 53 in revision B), while ``6_3_global_route.odb`` holds its third
route, after the repairs, whose stored gcell use the pictures draw (55 and
63).

Not checked by this run: the hand-off models with a slow edge at a pin (the
models assume an ideal edge, doc/integration.rst), and any timer other than
OpenSTA reading the two output arcs.
