The ECO round's upper tree routing and repair order, run 65
===========================================================

Run 65 is a clean clone of ca365da whose build folder was seeded with run
61's synthesis and revision A stages up to ``6_5_fill`` (run 61 is a clean
clone of 1de243a with an empty build folder; the flow reused those stages
by their input hashes). ``make signoff THREADS=8`` ran from revision A's
ECO on (22:33 UTC on 2026-12-30) and was stopped at 03:46 UTC, during
revision B's later stages, before B, A1 and B1 were signed off.

.. code-block:: text

   eco: 6_5_fill: 2 misses, func setup 0.348 ns, hold 0.102 ns, skew 0.492 and 0.492 ns   (A)
   eco: 6_eco_1:  2 misses, func setup 0.226 ns, hold 0.076 ns, skew 0.409 and 0.409 ns   (A)
   eco: 6_eco_2:  2 misses, func setup 0.286 ns, hold 0.076 ns, skew 0.386 and 0.386 ns   (A, kept)
   eco: 6_eco_3:  2 misses, func setup 0.371 ns, hold 0.070 ns, skew 0.390 and 0.390 ns   (A)
   eco: 6_5_fill: 34 misses, func setup 0.245 ns, hold 0.069 ns, skew 0.407 and 0.407 ns  (B)
   eco: 6_eco_1:  8 misses, func setup -0.441 ns (-0.777 ns total), hold 0.054 ns, skew 0.389 ns  (B)
   eco: 6_eco_2:  7 misses, func setup -0.417 ns (-0.532 ns total), hold 0.035 ns, skew 0.432 ns  (B, kept)
   eco: 6_eco_3:  55 misses, func setup -0.184 ns, hold -0.224 ns, skew 1.039 ns                 (B)

Revision A: sign-off gave SIGNOFF OPEN with 28 checks passed and only
``record`` open (setup +0.286 ns, hold +0.076 ns, 15.176 mW, cell area
752,590 um2). The clock report reads a ``fabric_clk`` register skew of
0.392 ns, within the target of 0.400 ns, and the GDS antenna check passed
with no gate over 200.

Revision B: every ECO round left negative setup slack, and the ECO kept
its second round, with -0.417 ns of setup slack and a register skew of
0.432 ns on its own extraction. Revision B's sign-off, its clock report and
the steppings had not run when the run was stopped. The cause of B's setup
loss in the rounds was not read; the rounds differ from run 60's in the
from-scratch routing of the 18 upper tree nets under their rule and in the
global route ahead of the timing repairs.
