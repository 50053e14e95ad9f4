The ECO round's upper tree nets and its second-round crash, runs 61 to 64
=========================================================================

Runs 61 to 64 tried to mend revision B's three open upper tree nets of runs
59 and 60 by routing the 18 nets with the double rule (trunk, hub, taps,
arms and sub-arms of ``fabric_clk``) from scratch in every ECO round. Each
was stopped once revision A's ECO had shown its result. Run 65
(runs/65_eco_rule_nets_build.rst) builds the outcome.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, build folder
     - What it showed
   * - 61
     - 1de243a, clean clone, empty build folder, ``make signoff
       THREADS=8`` (21:40 to 22:22 UTC on 2026-12-30)
     - The 18 nets' wires destroyed before the round's global route, with
       the rule taken off for the round as before. Round 1 gave setup
       +0.255 ns, hold +0.093 ns and a register skew of 0.386 ns in both
       modes (ECO measure); ``6_5_fill`` had +0.348 ns and 0.492 ns. Both
       counted a skew miss in each mode, so the ECO kept ``6_5_fill`` for
       its higher setup slack. The round's DEF gives every segment of the
       18 nets with ``TAPER``, at the default width, where ``6_5_fill``
       had their Metal4 and Metal5 segments under the rule.
   * - 62
     - adbd1cb, clean clone; build folder seeded with run 61's synthesis
       and revision A stages up to ``6_5_fill``, which the flow reused by
       their input hashes
     - The 18 nets routed from scratch under the rule, and a round kept
       when it brings the register skew nearer the ECO's limit at the same
       miss count. Round 1: setup +0.258 ns, hold +0.076 ns, skew 0.414 ns,
       0 antenna nets, kept. Round 2 crashed (SIGSEGV) twice, so round 1
       was final, over the 0.400 ns target.
   * - 63
     - 0b7a82a, as run 62
     - The rule taken off during the round's repairs (a guess at the crash,
       later reverted). Round 1 as in run 62; stopped before round 2, since
       the trial below crashed the same way.
   * - 64
     - 6750987, as run 62
     - A global route before the timing repair; stopped at once, when the
       trial below stopped on RSZ-0074.

Round 2's crash
---------------

Revision A's second round of run 62 was run again by hand in a copy of
its build folder, under gdb, at four threads. The round's functional
``repair_timing -setup`` found 4 endpoints at -0.352 ns (its placement
estimate of the nets that the skew trim changed) and crashed at its first
resize:

.. code-block:: text

   #0  grt::GlobalRouter::addDirtyNet(odb::dbNet*) ()
   #1  grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) ()
   #2  odb::dbInst::swapMaster(odb::dbMaster*) ()
   #3  rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) ()
   #4  rsz::SizeUpMove::doMove(sta::Path const*, float) ()

A breakpoint on ``addDirtyNet`` was first hit there, on ``net3597``, a data
net: the skew trim's 49 resizes earlier in the session had not reached the
callback, so ``repair_timing`` starts the global router's incremental mode,
and on a database that the session has not routed globally the callback
fails. With the rule taken off for the repairs (commit 0b7a82a) it crashed
at the same place. Run 62's first round had no setup violation to repair,
and revision B's second rounds of runs 59 and 60 crashed in the same
session step.

With a global route before ``repair_timing -setup`` (the round's layer
adjustments and congestion iterations), the same round repaired setup to
+0.133 ns with one resize, and then the shift mode's ``repair_design``
stopped on ``RSZ-0074`` (no complete global route for a net), the error
that had already placed it ahead of the hold repairs. With both
``repair_design`` runs ahead of the global route (commit ca365da), the
round ran to its end (global route, setup and hold repairs in 26 s, 79
changed nets, detailed route, saved).
