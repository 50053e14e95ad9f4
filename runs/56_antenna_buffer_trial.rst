Antenna buffering on revision B, a working-copy trial
=====================================================

Run 56 checked commit 402a674, which buffers each sink pin that an ECO
round's input still shows breaking the antenna rule, on run 55's revision B.
It is not a clean build: a working copy of 402a674 was given a copy of run
55's build folder (synthesis to 6_final of revision A, synthesis to
6_5_fill of revision B), and ``make revision_b THREADS=6`` redid only the
stages whose inputs had changed, the ECO stage of each revision.

Revision A
----------

Revision A's ECO came out as run 55's: 6_final.def and 6_final.odb are
byte for byte run 55's (sha256 b12ee45b and 7f54931e), because its input
holds no antenna violator and so no buffer. Revision B's stages before its
ECO therefore stayed up to date.

Revision B
----------

.. code-block:: text

   eco: 6_5_fill: 2 misses, func setup 0.187 ns (0.000 ns total), hold 0.102 ns, shift setup 26.179 ns, hold 0.102 ns, skew 0.339 and 0.339 ns, 2 antenna nets
   eco: u_front.u_ingest_check.active_gain\[6\]$_DFFE_PN0P_/D buffered for the antenna rule
   eco: u_core.u_corner_turn.u_corner_bank3.u_macro/A_DIN[4] buffered for the antenna rule
   eco: 6_final is 6_eco_1, 6_eco_1: 0 misses, func setup 0.201 ns (0.000 ns total), hold 0.101 ns, shift setup 26.169 ns, hold 0.101 ns, skew 0.299 and 0.299 ns, 0 antenna nets

After the round's routing OpenROAD's check found 2 violators, and its first
diode round left none. ``make revision-checks`` for revision B then ran
sign-off with the pending rows of 1e3f7ca, which still held the row for
revision B's antenna check:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 307 s
           fail pending/*: nothing fails under the pending row palette_ep_revb:antenna: remove the row
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 8768, recorded as 9574 (within 0.02)
           fail timed_endpoints: 28622, recorded as 29440 (within 589)
   SIGNOFF FAIL palette_ep_revb (not signed off): 28 passed; failed: antenna, record; not applicable: lock, rebuilt, levels, faults

So no net breaks the antenna rule, and the row was removed. Every other
check passed but the record (release 2.0's figures): setup +0.201 ns, hold
+0.101 ns, 14.769 mW (clock network 3.981 mW), 742,968 um2 of cells,
3.045 m of wire.

B1 was built from this revision B with ``make`` of its final GDS and
parasitics at four threads, and the stepping script passed its antenna and
router-marker checks. ``signoff run signoff/palette_ep_b1.toml -j 6`` then
passed antenna, DRC, LVS and every other check but two:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.044375 ns (at least 0), u_host.map_read_cell[0]$_DFFE_PN0P_/Q to u_host.ahb_hrdata[7]$_DFFE_PN0P_/D; 1 of 9965 endpoints miss, by 0.04437 ns in all
   fail excepted_endpoints: 8772, recorded as 9578 (within 0.02)
   fail timed_endpoints: 28636, recorded as 29454 (within 589)
   SIGNOFF FAIL palette_ep_b1 (not signed off): 28 passed; failed: slack, record; not applicable: lock, rebuilt, levels, faults

The setup miss is new: B1's patch loads a host read path of the new
revision B, whose own slack is +0.201 ns. Its cause has not been read from
the path report yet, and it is listed in signoff/pending (row
palette_ep_b1:slack).

The targets check's self-test ran on this revision B and on revision A
(``SELF_TEST=1 scripts/check_targets.tcl``). On revision B it first missed
the pin above the strip, since revision B's core ends at the strip and the
moved pin lies below it; the self-test now expects that fault of revision
A's copy only. Then both passed, every damaged copy failing, revision B's
on the 56% floor:

.. code-block:: text

   check_targets: FAIL utilization 53.95%: 609584 um2 of cells over 1129929 um2 of core less SRAMs and keep-out, at least 56%, and 53.60% with one row fewer in the strip, ...
   check_targets: self-test: PASS, every damaged input failed

