Frozen RTL to a clean route
===========================

Run 14 took the frozen RTL (commit 7707a95, with the ingest and butterfly
changes) from synthesis to the ECO's ``6_final`` database and its GDS, with
the fixes of runs 12 and 13 in the flow. Synthesis gave 44,134 cells and
4,583 flops. The outline was fixed from this netlist (core 1,942.56 x
1,296.54 um, 49.9% utilization), and one row was left between the map and
corner banks.

Timing by stage
---------------

.. list-table:: Functional timing, setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - Detailed placement, ideal clocks
     - 0.00
     - 0.00
     - not judged
   * - Clock tree and repair
     - 0.00
     - 0.00
     - 0.12
   * - Global route, before repair
     - -0.60
     - -1.08
     - -0.30
   * - Global route, after two repair rounds
     - 0.00
     - 0.00
     - 0.00
   * - Detailed route and fill, extracted
     - -1.89
     - -20.2
     - 0.02
   * - Second ECO, extracted at sign-off
     - -0.257
     - -0.67
     - 0.089

The recovery paths from ``u_fabric_reset_sync.stage2`` now have 0.48 ns of
slack, since every stage times them. The head-to-walk path of the ingest
check, the worst path of run 10, no longer appears among the failing paths.

Routing
-------

With the channel buffers of run 12 (166 nets), Metal2 at 0.65 and a second
repair round on a fresh global route, global route left 45 units of overflow,
none in tiles without capacity, and no guide crossed an SRAM. The detailed
router converged to no violations:

.. code-block:: text

   Number of violations = 17299.   (pass 0)
   Number of violations = 3421.
   Number of violations = 3137.
   Number of violations = 72.
   Number of violations = 8.
   Number of violations = 8.
   Number of violations = 0.
   detail_route: antenna repair round 1 ... Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The whole route with its antenna rounds took 35 minutes at 6 threads.

First sign-off of the filled database
-------------------------------------

A whole sign-off run on an earlier ``6_5_fill`` of this run (one repair
round at global route) showed routing, DRC, LVS, antenna, hold, recovery, the
ports' output setup and the RTL comparison clean, and these misses:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.3136 ns (at least 0), u_core.u_map.host_bank$_DFFE_PN0P_/Q to u_core.u_map.read_data[1]$_DFFE_PN0P_/D; 35 of 9932 endpoints miss
   fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (channel_buffer_77)
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst wire5423/X 25 (at most 8)
   fail port_skew/func/slow_1p08V_125C/fabric_clk: 0.54267 ns (at most 0.5), u_echo.u_output.dropped_q$_DFF_PN0_/CLK

The worst path ended in a ``sg13g2_a21oi_1`` that drove 323 fF of extracted
wire toward the channel, where global route had estimated 174 fF after the
repair. The repair had judged the first global route, and the fresh route
that followed moved the long nets. The loop came from the channel buffer in
front of ``scan_out[7]``, which left the port on a new net and the old net
with the port's name. ``repair_design`` reports fanout misses at the SRAM
mask pins but leaves them. The port register was late behind a
``sg13g2_buf_8`` channel buffer on its clock branch.

Fixes: a second repair round on a fresh global route, an explicit split of
nets over a fanout of 8 (32 buffers), ``sg13g2_buf_16`` for channel buffers
on clock branches, and in the ECO a buffer at every output port that logic
drives, a buffer at each SRAM output whose loads lie over 60 um away, and
the port's name given back to its net. The channel-buffer step in global
route was also meant to keep a port on its own net, but it tests
``getObjectType`` against a name where odb returns a number, so that branch
never runs. The ECO's renaming repairs the result, and the branch was left
as it is so that the committed flow rebuilds this database.

ECO
---

The ECO ran twice on the extracted ``6_5_fill``, with the same edits: 1
clock buffer, 5 port buffers, 278 SRAM output buffers, and the repairs'
buffers and resizes. Before its antenna round could route, the first try
stopped on congested guides (DRT-0352), which the stage now clears.

The first ECO repaired setup with 0.05 ns of margin and capacitance with
20%. It changed 1,023 nets and routed them to no violations in 5 passes, with
one antenna round, in 12 minutes. The whole sign-off run of that database
passed 27 checks and left setup at -0.474 ns on 5 endpoints, with 334 fF and
304 fF on two pins against 300 fF. Its port skew was 0.496 ns, inside the
0.5 ns limit. The repair had estimated -0.02 ns on the same paths, because
the ECO judges the nets it changes from the placement.

The second ECO, the stage as committed, keeps 0.5 ns of setup margin and
40% of capacitance margin. It changed 1,194 nets and routed them to no
violations, with two antenna rounds (18 and 1 diodes), in 20 minutes.

.. list-table:: Sign-off at the slow corner
   :header-rows: 1

   * - Check
     - Before the ECO
     - First ECO
     - Second ECO
   * - Setup
     - -1.89 ns, 20.2 ns in all
     - -0.474 ns, 5 endpoints, 0.96 ns in all
     - -0.257 ns, 5 endpoints, 0.67 ns in all
   * - Hold
     - 0.02 ns
     - 0.085 ns
     - 0.089 ns
   * - Capacitance
     - SRAM outputs up to 81 fF (limit 64)
     - 334 fF on ``u_core.u_map.bank_address[11]``, 304 fF on
       ``scan_out_gate_6`` in shift mode (limit 300)
     - 348 fF on ``scan_out_gate_6`` in shift mode
   * - Port skew, ``fabric_clk``
     - 0.54 ns on the earlier database
     - 0.496 ns
     - 0.537 ns at ``u_echo.u_output.dropped_q`` (limit 0.5)
   * - Router markers, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0

What is still open
------------------

The setup miss is the map's host read path: ``host_bank`` selects the read
word through a tree of ``sg13g2_buf_1`` fanout buffers, and the read data of
the east bank crosses to band B through the channel. A further ECO round on
the routed parasitics, or a register stage in the map's read multiplexer,
would be needed. The capacitance miss grew in the ECO's own route. The port
register ``dropped_q`` hangs on a leaf below a clock branch that crosses the
macro rows through a channel buffer, which the tree builder does not see, so
it sits about 0.55 ns behind the mean port register; it passed after the
first ECO by 4 ps and fails after the second. The three misses stand in
signoff/pending. The whole sign-off run of the second ECO's database is
recorded in runs/signoff.csv.

Clean checkout
--------------

``make signoff`` ran once in a fresh clone with an empty build folder, at
the default 6 threads. It started at 62bcea2, stopped at the ECO's antenna
round (DRT-0352), and went on from the ECO stage after pulling 0066fa6,
then was stopped again and continued at 788dbcb, the first ECO. Every stage
before the ECO ran once from nothing. Its layout is not the same as the one
built in the working tree, because global placement did not repeat exactly
(the first detailed-route pass left 17,346 violations there against 17,299),
so its figures differ a little:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean checkout, first ECO
     - Working tree, first ECO
   * - Setup slack
     - -0.330 ns, 6 endpoints
     - -0.474 ns, 5 endpoints
   * - Hold slack
     - 0.086 ns
     - 0.085 ns
   * - Port skew
     - 0.560 ns (fails, limit 0.5)
     - 0.496 ns
   * - Capacitance pins over
     - none
     - 2
   * - Cell area
     - 783,240 um2
     - 783,487 um2
   * - Power, IR drop
     - 20.8 mW, 0.14%
     - 20.8 mW, 0.14%
   * - Router markers, DRC markers
     - 0, 0
     - 0, 0

Its sign-off run also failed every pending row that the list of that
commit still held for the layout of run 10 (rtl, structure, routing,
antenna, DRC, LVS), and the record check against run 10's figures. Every
own check passed. The clean checkout thus reproduces the working tree's
result within the spread of a new placement, and shows the port skew miss
that the working tree passed by 4 ps.
