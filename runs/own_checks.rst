Own layout checks
=================

The sign-off command does not trace scan chains, measure the clock tree
against the plan, look for TopMetal2, judge the floorplan targets of the
specification or find the spare cells. The project's own scripts cover
these. Each one reads the
final layout under ``build/flow/palette_ep/`` unless you give it another
path, prints its progress, and exits non-zero on a miss or on any input,
section or tool that it cannot read. Its own files go under
``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Input (default)
     - Fails on
   * - Scan shift
     - ``python3 tests/scan/run.py [DB_OR_NETLIST]``
     - ``6_final.odb``, or ``SCAN_DESIGN``
     - a chain that branches, ends elsewhere or leaves a scan flop out, and
       any bit that comes out of a ``scan_out`` lost or changed
   * - Clock tree
     - ``openroad -exit -no_init scripts/clock_report.tcl``
     - ``6_final.odb`` (``CHECK_DB``), ``CHECK_SPEF`` optional
     - a tree net over the Liberty fanout of 8 (no tree), a register that no
       clock reaches, a slew over a ``set_max_transition -clock_path`` of
       the SDC at any corner and mode; at the slow corner, ``fabric_clk``'s
       mean insertion over 2.8 ns or register skew over 0.40 ns, an SRAM
       clock pin's lead over the registers along its pin edge outside
       1.0 ns +- 0.2 ns or its slew over 0.15 ns, ``sample_clk``'s mean
       insertion or skew over release 1.0's (``CHECK_REVISION``), tree
       buffers over 44,000 um2
   * - GDS layers
     - ``$PYTHON_EXE scripts/check_gds_layers.py [GDS]``
     - ``6_final.gds``, or ``CHECK_GDS``
     - any shape on TopMetal2 or TopVia2, TM2.bR, a GDS without TopMetal1
   * - Layout targets
     - ``openroad -exit -no_init scripts/check_targets.tcl``
     - ``6_final.odb`` (``CHECK_DB``) and ``1_synth.v`` (``CHECK_SYNTH``),
       ``CHECK_REVISION`` A or B
     - outline, utilization (revision B: at least 56%, and under it with one
       row more), pin edges, keep-out, revision B strip, SRAM pin sides,
       TopMetal2
   * - Spare cells
     - ``openroad -exit -no_init scripts/check_spares.tcl``
     - ``6_final.odb`` (``CHECK_DB``), ``CHECK_REVISION`` A or B
     - a register, unused spare flops aside, more than 150 um from every
       spare group of its clock; not 54 whole groups at the places of the
       settings; an unused spare input off its tie net, ``scan_en``, its
       chain or its leaf; a tie net over 8 loads; a group's flops not on one
       leaf driven from within 60 um; a spare that is not ``FIRM``, or an
       unused gate, tie cell or tie net without ``dont_touch``; a spare
       share of the standard-cell area outside 1% to 2%
   * - Area account
     - ``make area``
     - every stage database (``AREA_DB``)
     - a cell that no kind or more than one kind claims; from ``4_spares``
       on, a stage whose spare count or area differs from the others
   * - Pin comparison
     - ``make pin-compare``
     - revision A's and revision B's ``6_final.odb`` (``PINS_A``,
       ``PINS_B``)
     - any west, south or east pin, or the keep-out, that differs; north pins
       out of order, pitch or layer, or not moved by exactly the strip
   * - Hand-off views
     - ``make handoff-check``
     - a build folder (``HANDOFF_SOURCE``)
     - a missing or unreadable view, pins that differ from the netlist, an
       SDC object that matches nothing, a net without parasitics
   * - Estimate against extraction
     - ``make correlation``
     - ``6_5_fill.odb`` and its slow SPEF
     - a path estimated over 50 ps kinder than extracted, a median long-net
       capacitance ratio over 1.0
   * - Power breakdown
     - ``make power-breakdown``
     - a flow folder (``CHECK_DIR``), its sign-off folder (``SIGNOFF_DIR``)
       and revision A's ``1_synth.v`` (``POWER_SYNTH``)
     - a missing input, an unparsed line, an instance that no kind or more
       than one kind claims, a timer that gives other power than
       ``instances.tsv``, and parts that do not add up to ``power_mw`` or
       the clock group to ``clock_power_mw``
   * - Channel load
     - ``make channel-crossings``
     - ``6_final.odb`` (``CHECK_DB``)
     - track use over 75% in the central channel of either macro row, a
       layout with no routed wire, banks that cannot be found
   * - GDS antennas
     - ``make antenna-gds`` (scripts/antenna_gds.py)
     - ``6_final.gds`` of a flow folder (``CHECK_DIR``), output under
       ``build/checks/antenna/CHECK_NAME/``
     - a gate, inside an SRAM or not, whose cumulative metal area over its
       gate area is over 220 when a driver's or diode's diffusion counts
       only from the metal level that joins it (the limit is 200; a gate
       between 200 and 220 is printed and stands); a via ratio over its
       limit; any item of the kit deck's other antenna rules; a deck that
       cannot be written, does not finish in two hours or writes no
       readable report

The GDS antenna check's fault run is ``make antenna-gds-faults``, which CI
runs: on four small layouts written by tests/cases/antenna_gates.py it must
fail a gate whose Metal1 plate no diffusion protects (ratio 240) and one
whose diode only Metal2 joins, and pass a gate at ratio 210 and one whose
diode a contact joins to the plate.

The scan, clock, GDS, targets and spare scripts take ``--self-test`` (the Python
ones) or ``SELF_TEST=1`` (the Tcl ones). It damages a copy of its input under ``build/checks/`` (the spare
check damages copies in memory) and passes only if each damaged input fails
for the expected reason. The spare check's self-test must also pass on a
copy in which a spare flop is taken into use.

Since release 1.1.1 ``make signoff`` also writes two reports on each
revision's final layout under ``build/checks/clock/NAME/``, which judge
nothing and fail only when they cannot run: the trees by level at the slow
corner on sign-off's extraction (scripts/clock_tree_levels.tcl,
``levels.log``) and the routed length by layer of each net on the upper
tree's double rule (scripts/rule_layers.py on ``6_final.def``,
``rule_layers.log``). The clock power by part from sign-off's power run
(scripts/clock_power_split.tcl) is printed by the power breakdown, whose
files go under ``build/checks/power/NAME/`` (``power.log``,
``power_breakdown.txt`` and ``power_breakdown.csv``). ``make signoff`` runs
the breakdown on both revisions, with its fault run, and on both steppings,
where the two spare flip-flops in use still count as spare flip-flops.

While an own check fails, its miss stands in signoff/pending under a key
without a colon (the check's name and the revision), with its figure and
cause, and the row goes once the check passes. The sign-off command leaves
such rows to the project.

How the checks work
-------------------

The scan check writes the netlist of the database with ``write_verilog`` and
traces each chain from ``scan_in`` through buffers, inverters and the AND
gates held open by ``scan_mode`` to each flop's ``SCD`` pin, and on from its
``Q`` to ``scan_out``. The chain lengths, polarities and clocks come from that
trace. Verilator then runs the netlist with cell models that Yosys writes
from the typical Liberty, the project's model of ``sg13g2_slgcp_1`` (which
``read_liberty`` skips) and port-only SRAMs. Both clocks run at 40 ns from
their own ports, ``sample_clk`` a quarter period behind, with
``scan_mode`` and ``scan_en`` at 1. Each chain shifts random bits for twice
the longest chain plus 64 edges, and every bit out of ``scan_out`` is
compared with the bit shifted in one chain length earlier.

The clock report runs every corner (kit and SRAM Liberty at slow, typical and
fast) in each mode in an OpenROAD session of its own, so that no corner's
latency mixes with another's. Arrivals are late, on the rising edge, with the
SDC's derates. The SRAM advance is the mean register arrival less the arrival
at each SRAM clock pin. With ``CHECK_SPEF`` set, parasitics are read from that
file instead of being estimated, and the word ``CORNER`` in its path is
replaced by ``slow``, ``typ`` or ``fast``. The SDC is read as text for
``set_max_transition -clock_path``; since release 1.1 both SDCs set 0.5 ns on
both clocks, so every tree pin's slew is judged. The lead of an SRAM clock
pin is taken over the ``fabric_clk`` registers within the SRAM's width and
60 um of its pin edge (the flow's ``sram_edge_depth``). Its self-test
damages a passing layout five ways (a missing database, the placed database,
registers cut from their leaf, a leaf made a delay cell, and SDC copies with
a 0.05 ns limit) and expects each failure by its message; on run 25's
revision A all five failed as they must (runs/25_clock_trees.rst).

The power breakdown takes each instance's internal, switching and leakage
power from sign-off's ``power/instances.tsv``, whose sum is ``power_mw``, so
its parts add up to that figure exactly. The power of the clock port nets,
which no instance drives, is not in ``power_mw``, and ``power.log`` gives it
apart. scripts/clock_power_split.tcl reads the sign-off folder's views,
extraction and activity again, checks that its timer gives every instance
the power of ``instances.tsv``, and writes each instance's kind and the
internal power of the registers and SRAMs with only their clock pins
toggling (every other pin of theirs held at its duty). The kinds are the
area account's rules (scripts/cell_kinds.tcl), with the spares parted into
the spare flops (``spare_gNN_flop_N``) and the other spare cells, and with
the tree buffers whose loads are only spares, or only such buffers, called
spare clock leaves. scripts/power_breakdown.py gives each cell the unit of
the layout picture (scripts/cell_units.py, from the dump of
scripts/picture_dump.tcl) and each SRAM the unit of its name, splits every
register into its clock pins and the rest, and sums by kind and by unit.
Fill is not drawn in the picture, so it has no unit.

The targets check reads the starting utilization, the keep-out and the depth
of the revision B strip from the Floorplan section of the specification. It
counts each cell at the size it had in the synthesized netlist (flops as their
scan twins). It leaves out fill, the cells that the repairs name as theirs,
and every buffer or inverter that the synthesized netlist does not name. The
floorplan removes the synthesis buffers, so those were added later by port
buffering, the tree or a repair. A netlist in which more than 1% of the
matched cells carry another function is refused, because sizing never changes
a function. Since release 1.1 it also leaves out the clock gate copies that
the tree stage adds, which carry the ``copy_of`` property; until run 26 it
counted them, and failed revision B's strip rule on that count
(runs/25_clock_trees.rst, Layout targets).

Results
-------

The results below are release 1.0's; release 1.1's are in
runs/25_clock_trees.rst and runs/26_release_1_1.rst. The checks ran on
``6_final.odb`` and ``6_final.gds`` of run 16 (revision A,
commit 5ab8a63), the clock report on the sign-off command's extraction of
that layout. Run 18's ``make signoff`` (runs/18_release.rst) rebuilt the same
layout and gave the same results. Revision B's results from run 18 follow
the tables of revision A.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass, 8 chains, 8 passed and 0 failed
   * - Clock tree
     - pass, see below
   * - Layout targets
     - pass, utilization 49.8% (636,170 um2 over 1,276,786 um2), core
       1,942.56 x 1,296.54 um, every pin on its edge, none in the keep-out
   * - GDS layers
     - pass
   * - Area account
     - pass, 775,369 um2 at ``6_final``
   * - Four-state simulation
     - pass

Clock tree in the functional mode, on extracted parasitics (the shift mode
gives the same figures). Times are in ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - Insertion min, mean, max
     - Skew
     - SRAM advance
     - Worst slew
   * - slow
     - ``fabric_clk``
     - 4,113
     - 3.770, 4.118, 4.464
     - 0.694
     - 1.017
     - 1.037
   * - slow
     - ``sample_clk``
     - 470
     - 0.921, 1.038, 1.131
     - 0.210
     -
     - 0.212
   * - typical
     - ``fabric_clk``
     - 4,113
     - 2.328, 2.639, 2.873
     - 0.545
     - 0.644
     - 0.664
   * - fast
     - ``fabric_clk``
     - 4,113
     - 1.570, 1.815, 1.993
     - 0.422
     - 0.445
     - 0.516

The advance at the slow corner ranges from 0.789 to 1.165 ns over the 12 SRAM
clock pins, on the plan of 1.0 ns. The worst slew of the tree is on its root
net; sign-off's clock check judges the register clock pins at typical and
passes. The port registers lie within 0.5 ns of the mean port register of
their clock at every corner and in both modes.

.. list-table:: Port registers, worst distance from the mean, functional mode (ns)
   :header-rows: 1

   * - Interface
     - Registers
     - Slow
     - Typical
     - Fast
   * - carrier (``sample_clk``)
     - 50
     - +0.018
     - +0.012
     - +0.008
   * - host (``fabric_clk``)
     - 131
     - -0.319
     - -0.268
     - -0.212
   * - echo (``fabric_clk``)
     - 54
     - -0.293
     - -0.266
     - -0.219

Revision B, run 18
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass, 8 chains in revision A's order
   * - Clock tree
     - pass, ``fabric_clk`` at the slow corner 3.937, 4.515, 4.906 ns
       (skew 0.968 ns), SRAM advance 1.043 ns mean (0.658 to 1.418 ns)
   * - Port registers, worst from the mean at the slow corner
     - carrier +0.014 ns, host -0.138 ns, echo -0.188 ns
   * - Layout targets
     - pass, utilization 56.31% (636,272 um2 over 1,129,929 um2) and 55.95%
       with one row more, core 1,942.56 x 1,220.94 um, strip 20 rows
   * - GDS layers
     - pass
   * - Area account
     - pass, 772,686 um2 at ``6_final``
   * - Pin comparison against revision A
     - pass
   * - Channel load
     - pass, 460 nets (40%) across the corner row and 509 (33%) across the
       map row

Failures on bad inputs
----------------------

The scan and clock self-tests damaged copies of the earlier ``6_1_cts.odb``,
the targets self-test a copy of ``6_2_shift_hold.odb``, and the GDS
self-test copies of the merged GDS.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - Scan shift
     - a database that does not exist
     - ``missing .../self_test/missing.odb``
   * - Scan shift
     - netlist with one chain 3 flop's ``RESET_B`` tied low and one chain 6
       flop's ``SCE`` tied low, which the trace does not look at
     - ``FAIL chain 3, 298 of 564 bits wrong``, ``FAIL chain 6, 263 of 564
       bits wrong``, ``6 passed, 2 failed``
   * - Scan shift
     - netlist with the ``SCD`` of the eleventh chain 5 flop tied low
     - ``chain 5 reaches nothing after
       u_front.u_interpolator.u_taper.angle_sum[23]$_DFFE_PN0P_``
   * - Clock tree
     - a database that does not exist
     - ``FAIL .../missing.odb does not exist``
   * - Clock tree
     - the placed database, before the tree
     - ``FAIL net u_core.engine_clk drives 532 pins, over the Liberty fanout
       limit of 8``
   * - Clock tree
     - ``clkbuf_leaf_2_fabric_clk/A`` disconnected
     - ``FAIL the clocks reach 3835 of 3971 register clock pins`` in each of
       the six sessions
   * - Clock tree
     - SDC copies with ``set_max_transition 0.05 -clock_path`` on
       ``fabric_clk``
     - ``FAIL 1514 of 6070 tree pins over the 0.050 ns clock-path limit``
   * - GDS layers
     - a GDS that does not exist
     - ``... missing.gds does not exist``
   * - GDS layers
     - one 10 x 10 um rectangle on TopMetal2
     - ``TopMetal2 holds 1 shapes and belongs to the chip``
   * - GDS layers
     - an 8 um and a 3 um line 3 um apart over 120 um
     - ``TM2.bR broken at 1 edge pairs, closest 3.000 um``
   * - GDS layers
     - 8 um lines 5 um apart, 8 um lines 2 um apart over 40 um, 4 um lines
       3 um apart
     - fails on the six shapes only, no TM2.bR
   * - Layout targets
     - a database that does not exist
     - ``FAIL .../missing.odb does not exist``
   * - Layout targets
     - ``echo_valid`` moved west above the strip, ``carrier_valid`` into the
       keep-out, ``u_corner_bank2`` turned to MX, a VDD strap and a signal
       wire on TopMetal2, 70,032 um2 of extra gates
     - ``FAIL, 7 checks failed``, naming each fault
   * - Layout targets
     - ``6_1_cts.odb`` against the netlist of a later synthesis
     - ``42607 of 45070 cells found in the synthesized netlist, 33148 of
       them with another function``, then refused

The newer checks were seen to fail on these inputs, outside the self-tests
above.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - Clock tree, port registers
     - run 14's final layout with its extraction
     - ``echo port registers 54, worst +0.517 ns ... at
       u_echo.u_output.dropped_q ... FAIL 0.500 ns``
   * - Area account
     - a placed copy with a cell named ``spare_cell_0`` and a tie cell named
       like a hold buffer (tests/cases/area_unknown_cell.tcl, in CI)
     - ``FAIL 1 instances match no kind``, ``FAIL 1 instances match more
       than one kind``
   * - Pin comparison
     - a revision B made from the floorplan with ``carrier_valid`` moved
       0.42 um (tests/cases/revision_b_pins.tcl, in CI)
     - ``west: FAIL ... carrier_valid``
   * - Hand-off views
     - a LEF without ``echo_data[3]``, an SDC naming ``echo_readyy``, a
       deleted Liberty view, a SPEF without the ``echo_ready`` net, the
       project's shift SDC, which sources another file
     - a FAIL naming each, exit 1
   * - Estimate against extraction
     - run 14's ``6_5_fill`` with the platform's RC
     - ``FAIL 58 paths estimated more than 50.0 ps kinder than extracted``
   * - Channel load
     - revision B's ``5_3_detail_place.odb`` of run 17, before routing
     - ``FAIL ... holds no routed wire``
   * - GDS antennas
     - tests/cases/antenna_gates.py's ``bare.gds`` and ``late.gds`` (in CI)
     - ``FAIL gate in antenna_case at (0.90, 0.00) to (1.10, 1.00): metal
       ratio 240.0 up to Metal1, against 200`` for each, exit 1

Faults found while writing the checks
-------------------------------------

KLayout's ``separation_check`` shields by default. The wide parts of the
TopMetal2 lines lie on the lines themselves, and their coincident edges
shielded every neighbour, so two 8 um lines 3 um apart gave no marker. The
GDS check now measures TM2.bR without shielding, and its self-test keeps
that case.

The first self-test of the targets check passed ``SELF_TEST`` on to the run
that it checks, which then started a self-test of its own, and so on until
the command was stopped after 26 minutes. The inner run now starts with
``SELF_TEST`` removed from its environment.

Not checked
-----------

The GDS antenna check names a gate by its cell and place, not by its net or
instance pin. It reads the kit's deck, whose own rule values it takes, and
has been run on the small layouts above and on the final layouts of the runs
that runs/README.rst names for it.

The routed wires of ``6_final.odb`` were decoded and none was on TopMetal2,
but the decoding has caught a TopMetal2 wire only in the self-test, which
draws one. The channel count was seen to fail on an unrouted layout only,
and not on a channel over 75%, since no routed layout comes near it.
