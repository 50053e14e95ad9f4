Closure of revision A
=====================

Run 15 rebuilt revision A from the frozen RTL (7707a95) with the flow of
commit 9a08e2e, which answers the three misses of run 14 at their causes.
Synthesis gave the same netlist as run 14. The outline, the macro rows and
the pins are unchanged.

Repeatable builds
-----------------

Two builds of one commit used to part at the scan stage. The stage removed
the tie cells of the clock-gate enables in the order of a list of odb
handles, and a handle is a string with the object's memory address in it,
so the order changed with every run. The database then held its free slots
in another order, every later stage numbered its new objects differently,
and from detailed placement on the layouts differed (run 14's clean-checkout
build: setup -0.330 ns against -0.474 ns). The stage now sorts the nets by
name. Two runs of the stages from the floorplan to the clock tree, in two
folders of different name length, wrote byte-identical databases at every
stage. The stage stamps also name build files relative to the build folder
now, so that a build moved to another folder keeps its stamps.

Estimate against extraction
---------------------------

Run 14 read 0.00 ns at global route and -1.89 ns after detailed routing.
``scripts/parasitic_correlation.tcl`` compares the estimate of a global
route with the extraction on the 300 longest nets and on the nets of the 50
worst paths. On run 14's ``6_5_fill`` the gap came from one layer. The
platform gives Metal5 the capacitance of a lone wire (0.086 fF/um), and the
long buses, 246 of the 300 longest nets, run on Metal5 at minimum pitch and
extract at 0.241 fF/um at the slow corner. Layer assignment (per-layer
length within 10% between guides and routes), detours (routed length 0.93 of
guided) and the Metal2 adjustment were measured and ruled out. The flow now
sets the signal layers' RC per corner (flow/settings.tcl, Wire RC of the
estimates).

.. list-table:: Run 14's ``6_5_fill`` with its slow-corner extraction
   :header-rows: 1

   * - Figure
     - Platform RC
     - Flow RC of run 15
   * - Long nets, extracted over estimated capacitance (median, 90%, worst)
     - 1.80, 2.35, 3.02
     - 0.94, 1.07, 1.26
   * - Estimated worst setup slack (extracted -1.895 ns)
     - +0.132 ns
     - -2.153 ns
   * - Paths estimated over 50 ps kinder than extracted
     - 58 of 100
     - 0 of 100

On run 15's own ``6_5_fill`` the estimate read -0.469 ns and the extraction
+0.445 ns, but 28 of the 100 paths were estimated up to 0.168 ns kinder than
extracted, so the script fails there. They are map bank 0's read-data nets
into ``u_map.read_register`` and the reset synchronizer's paths to clock-gate
enables, all with 0.44 ns of extracted slack or more. Their extracted
resistance is above the estimate (path nets 1.27 median), which the estimate
does not model through vias. This stands as an open item.

Fixes in the flow
-----------------

- Channel buffers go in before the clock tree, clock branches included, so
  that the tree builder balances the branch behind each channel buffer and
  the repairs size the drivers of the long nets. Global route only buffers
  what later repairs add (none in run 15). The port branch of the step, which
  compared ``getObjectType`` with a name and never ran, now keeps an output
  port on its own net.
- Shift mode gets ``repair_design`` at the tree and global-route stages,
  where the nets from the chain ends to ``scan_out`` are not constant. Each
  chain runs towards its ``scan_out`` pin.
- The fabric chains keep each clock gate's flops together. In run 14, 796 of
  the 1,100 hold buffers sat on scan links between two gates' branches.
- The SRAM clock lead is 1.0 ns. The two-port banks' write pins want 0.93 ns
  of hold at the slow corner, and the 0.8 ns lead of run 14 left hold buffers
  on their inputs.
- Clock leaves are ``sg13g2_buf_8``. The unbuffer move is out of every
  repair. SRAM outputs whose loads lie over 60 um off get a buffer at the pin
  at the tree stage instead of in the ECO.
- The ECO repeats extraction, measurement, repair and a route of the changed
  nets until the extracted misses stop falling, at most three rounds, with
  margins of 0.05 ns and 10% from flow/settings_route.tcl. It has no step for
  ports. One round on run 14's final database took setup from -0.257 to
  -0.156 ns and cleared its capacitance and fanout misses.

Timing by stage
---------------

.. list-table:: Functional setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - Detailed placement, ideal clocks
     - -0.07
     - -0.07
     - not judged
   * - Clock tree and repair
     - -0.68
     - -0.76
     - 0.12
   * - Global route, before repair
     - -1.17
     - -29.93
     - -0.22
   * - Global route, after two repair rounds
     - 0.00
     - 0.00
     - 0.02
   * - Detailed route and fill, extracted
     - +0.445
     - 0.00
     - 0.094
   * - ECO round 1 (6 nets changed), extracted
     - +0.445
     - 0.00
     - 0.094

The estimate is now the harsher side. The worst path at the tree stage, from
``u_ingest_check.phased`` through two channel buffers to the enable of clock
gate ``_65736_``, read -0.65 ns there and passes after routing. Global route
left 61 units of overflow (Metal3 14, Metal5 47), none in tiles without
capacity, and no guide crossed an SRAM. Five clock nets of the tree cross the
macro rows after the tree was built (the tree builder spans both bands from
branch nets); global route took them through the channel. The detailed
router reached 0 violations, and two antenna rounds left 0 antenna nets. The
ECO's first round found only two fanout counts over 8, both with antenna
diodes among the loads, and changed 6 nets.

Area
----

``make area`` (scripts/area_account.tcl) gives the standard-cell area by
kind at every stage. From run 14 to run 15 the final area fell from 783,982
to 774,317 um2.

.. list-table:: Final standard-cell area by kind (um2)
   :header-rows: 1

   * - Kind
     - Run 14
     - Run 15
   * - Logic, flops, tie cells and clock gates
     - 636,171
     - 636,170
   * - Clock tree buffers
     - 69,628
     - 65,990
   * - Repair buffers
     - 47,677
     - 54,327
   * - Hold buffers
     - 17,944 (1,100)
     - 5,879 (360)
   * - Channel, port, SRAM output and fanout buffers
     - 10,179
     - 10,065
   * - Total
     - 783,982
     - 774,317

Hold buffers fell by two thirds with the chains grouped by clock gate and the
longer SRAM lead. Repair buffers rose by 6,650 um2, because the estimate is
now harsher than extraction on most paths. The tree has 1,594 buffers; its
leaves are ``sg13g2_buf_8`` but the upper levels and the 166 balancing
buffers stay ``sg13g2_buf_16``, so it saved only 3,638 um2.

Sign-off
--------

The whole sign-off run on run 15's ``6_final`` (commit 9a08e2e) left one
real miss. Setup (+0.445 ns at the slow corner), capacitance and port skew
passed, so their three rows in signoff/pending failed as rows under which
nothing fails, and were removed.

.. code-block:: text

   FAIL  electrical   18 of 20 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
                scan_out[1], scan_out[2], scan_out[3], scan_out[4]
   FAIL  slack        39 of 40 items passed
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
   FAIL  clocks       16 of 17 items passed
           fail pending/port_skew/*: nothing fails under the pending row

``buffer_ports`` in the scan-chain stage skips nets that case analysis holds
constant, and the functional SDC holds ``scan_mode`` at 0, so the
``scan_out`` gates kept their ports. Run 16 releases the scan enables from
case analysis around the command, as the detailed-placement stage already did
for ``repair_design``. Chains 0 and 5 to 7 had passed only because the shift
repair had put a wire buffer in front of their ports.
