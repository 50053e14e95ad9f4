Palette-EP integration notes
============================

Palette-EP (``palette_ep``) is one flat hard block in IHP SG13G2, clocked at
120 MHz, with ten SRAMs. It abuts the demodulator on its west edge and the
LDPC decoder on its north edge. It is delivered in two revisions. Revision A
ships on the current stepping. Revision B cedes a full-width strip off the
north edge to the LDPC decoder of the next stepping, and is otherwise the same
design (see the specification, section "Revision B"). This note gives what
you need to place, connect, power and time either revision in the chip.

Outline and layers
------------------

You place the block unrotated, with its origin at the southwest corner of the
die. All coordinates below are in um from that origin, and the origin is the
same in both revisions.

.. list-table::
   :header-rows: 1

   * - 
     - Revision A
     - Revision B
   * - Die
     - 1,952.16 x 1,304.10 um
     - 1,952.16 x 1,228.50 um
   * - Core
     - (4.80, 3.78) to (1,947.36, 1,300.32)
     - (4.80, 3.78) to (1,947.36, 1,224.72)
   * - Keep-out for the process monitor
     - (0, 0) to (150, 150)
     - (0, 0) to (150, 150)
   * - Utilization at the start of placement
     - 49.9%
     - 56.3% (56.31% measured, run 18)

.. list-table::
   :header-rows: 1

   * - Layers
     - Use inside the block
   * - Metal1
     - cell rails and pins
   * - Metal2 to Metal5
     - signals, Metal2 and Metal4 north-south, Metal3 and Metal5 east-west
   * - Metal5, TopMetal1
     - the block's power grid, TopMetal1 straps north-south
   * - TopMetal2
     - left to the chip

Metal1 to Metal4 are blocked over every SRAM.

Keep-out
--------

The 150 x 150 um square at the southwest corner of the die is left to the
chip's process monitor in both revisions. It holds no cell, wire, pin or
strap, and no TopMetal1 strap enters it, so the two westmost strap pairs start
at y = 151.64 um. The routing obstruction of the keep-out also covers
TopMetal2, so an abstract written from the layout keeps the chip's TopMetal2
pair at y = 75 and 85 um out of the corner. Where that pair must cross the
keep-out, drop TopMetal2 from the obstruction in the abstract.

Pins
----

Every signal pin is a 0.20 x 1.00 um rectangle at the die edge, on Metal3 on
the west and east edges and on Metal2 on the north and south edges. Each edge
keeps its pins in one group at a fixed pitch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Revision A
     - Revision B
   * - West
     - carrier input, ``sample_clk``, ``sample_rst_n``
     - y = 888.30 to 1,016.82 um, 2.52 um pitch
     - the same
   * - North
     - echo stream
     - x = 849.12 to 1,102.56 um, 3.84 um pitch, y = 1,303.60 um
     - the same x, y = 1,228.00 um
   * - East
     - ``fabric_clk``, scan
     - y = 320.46 to 388.50 um, 3.78 um pitch
     - the same
   * - South
     - AHB-Lite, ``irq``, ``fabric_rst_n``
     - x = 1,566.72 to 1,916.16 um, 3.84 um pitch
     - the same

Positions are pin centers. The tables under "Pin tables" at the end of this
note were written by scripts/pin_table.tcl from revision A's routed layout.
You can run it on any routed database:

.. code-block:: sh

   PIN_DB=build/flow/palette_ep/6_final.odb PIN_TABLES=pins.rst \
     PIN_REVISION="revision A" openroad -exit -no_init scripts/pin_table.tcl

The west, east and south tables hold for revision B unchanged. Revision B's
north pins are revision A's in the same order and at the same x, with y =
1,228.00 um. Revision B's own tables are written from its routed layout, which
does not exist yet.

Supply
------

The block's supply pins are its TopMetal1 straps, 26 pairs of VSS and VDD
running north-south across the core. Each strap is 2.20 um wide, the two
straps of a pair are 4.40 um apart center to center, and the pairs repeat
every 75.60 um from x = 42.60 um (VSS) and 47.00 um (VDD). In revision B the
straps keep their x positions and end 75.60 um lower. The supply table of
revision A follows the pin tables.

The static IR figure assumes that the chip's TopMetal2 straps run east-west
in VDD and VSS pairs, VDD at y = 75 + 150k um and VSS 10 um above it, and that
each crossing with a TopMetal1 strap of the same net feeds the block from an
ideal supply. The pitch of the pairs must not exceed 150 um.

.. list-table::
   :header-rows: 1

   * - 
     - Revision A
     - Revision B
   * - TopMetal2 pair rows (k)
     - 0 to 8, VDD y = 75 to 1,275 um
     - 0 to 7, VDD y = 75 to 1,125 um
   * - Feed points, VDD and VSS
     - 232 and 232
     - 206 and 206
   * - Worst static drop
     - 0.15% (1.86 mV), run 16
     - 0.13% (1.60 mV), run 18

The feed points are written by scripts/power_sources.tcl from each
revision's final layout into signoff/palette_ep.power.toml and
signoff/palette_ep_revb.power.toml. Run 14's list had lost the VDD point at
(878.60, 225.00) um.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR asks for 5.00 um between two TopMetal2 lines where
either line is wider than 5.00 um and they run side by side for more than
50 um. Otherwise the minimum space is 2.00 um (TM2.b) and the minimum width
2.00 um (TM2.a). The rule applies to the chip's straps and rings over and
around the block as much as to signal lines. With the centers of a VDD and VSS
pair 10 um apart, each line can be up to 5.00 um wide. Wider lines need
their centers at least 5.00 um plus half of each width apart, which moves the
VSS feed points, so the IR drop must then be run again.

Clocks
------

Both clocks enter at their own pins and have their own trees inside the
block. ``fabric_clk`` (120 MHz) enters on the east edge and ``sample_clk``
(55.296 MHz) on the west edge. The two are asynchronous. In scan shift both
run at 25 MHz from the same pins.

.. list-table:: Mean clock arrival at the registers, from the clock pin, in ns
   :header-rows: 1

   * - Clock
     - Corner
     - Revision A, release 1.1.1
     - Revision B, release 1.1.1
     - Release 1.1, A and B
   * - ``fabric_clk``
     - slow, 1.08 V, 125 C
     - 2.489
     - 2.635
     - 2.575, 2.673
   * - ``fabric_clk``
     - typical, 1.20 V, 25 C
     - 1.572
     - 1.666
     - 1.617, 1.676
   * - ``fabric_clk``
     - fast, 1.32 V, -40 C
     - 1.061
     - 1.130
     - 1.081, 1.119
   * - ``sample_clk``
     - slow
     - 0.862
     - 0.881
     - 0.981, 1.030
   * - ``sample_clk``
     - typical
     - 0.540
     - 0.551
     - 0.614, 0.643
   * - ``sample_clk``
     - fast
     - 0.355
     - 0.362
     - 0.401, 0.416

The figures are the clock report's mean register insertion on sign-off's
extraction of the final layouts of run 27, which the release build of 1.1.1
(run 28) rebuilt, and are the same in both modes. Release 1.1's come from
run 25 the same way. Release 1.0.1's ``sample_clk`` mean at the slow corner
was 1.038 ns (A) and 1.022 ns (B), and its ``fabric_clk`` mean 3.89 and 4.26
ns from the recorded sign-off runs. With the planned tree, ``fabric_clk``'s
root buffer sits 16 um from the pin, which carries 0.029 pF, where release
1.0.1's carried about 0.43 pF.

Port budgets
------------

Every budget counts from the clock edge as it reaches the block's registers,
which is the edge at the block's clock pin delayed by the mean arrival above.
An input budget is the time that the chip may take from that edge to the
pin. An output budget is the time that the chip needs from the pin to the
next such edge. Inputs are timed with ``sg13g2_buf_4`` as their driver, and
every pin carries 10 fF. The budgets are the same in both revisions.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Input budget (ns)
     - Output budget (ns)
   * - ``carrier_*``
     - ``sample_clk``
     - functional and shift
     - 7.2
     -
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``fabric_clk``
     - functional and shift
     - 4.2
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq``
     - ``fabric_clk``
     - functional and shift
     -
     - 4.2
   * - ``echo_ready``
     - ``fabric_clk``
     - functional and shift
     - 3.75
     -
   * - ``echo_valid``, ``echo_last``, ``echo_data``
     - ``fabric_clk``
     - functional and shift
     -
     - 3.75
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``sample_clk``
     - shift
     - 10.0
     - 10.0
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``fabric_clk``
     - shift
     - 10.0
     - 10.0

The minimum input and output delays are 0, so a port's hold is checked
against the same edge. The reset pins have no budget. Each changes without
a clock, and in the functional mode it reaches only the first stages of
synchronizers, so the outputs above change at ``fabric_clk`` edges also when
the fabric reset is asserted. A reset pin is bounded by a maximum delay of one
``fabric_clk`` period (8.333 ns) in the functional mode and one shift period
(40 ns) in scan shift, with no hold check. ``scan_en`` and ``scan_mode`` are static and
untimed.

Hand-off views
--------------

``make handoff`` writes the views of a routed revision, and
``make handoff-check`` loads them back and compares the timing models with
the flat block. Both read a build folder and write
to an output folder, for example ``make -j2 handoff-check
HANDOFF_SOURCE=build/flow/palette_ep HANDOFF_DIR=build/handoff/palette_ep``.
The views are not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``palette_ep.gds``
     - the final layout with cells and SRAMs
   * - ``palette_ep.lef``
     - the abstract
   * - ``palette_ep.v``
     - the netlist, without fill cells; antenna diodes are kept
   * - ``palette_ep_slow.spef``, ``palette_ep_fast.spef``
     - extracted parasitics, capacitance scaled by 1.12 and 0.88
   * - ``palette_ep_func.sdc``, ``palette_ep_shift.sdc``
     - the constraints of each mode, with every number resolved
   * - ``palette_ep_MODE_CORNER.lib``
     - timing models for ``func`` and ``shift`` at the slow and fast corners

The abstract is an L shape. The 150 x 150 um keep-out at the south-west
corner lies outside it, so that the process monitor can be placed there.
Metal1 to Metal5 are obstructed over the rest of the block, except for one
minimum spacing around each signal pin. TopMetal1 holds only the ``VDD`` and
``VSS`` straps, which are the supply pins, and is obstructed between them.
TopMetal2 is left free for the chip's straps, and each crossing with a
TopMetal1 strap is a feed point (Supply above). Each pin carries the
gate or diffusion area on its net inside the block.

Use the netlist, SPEF and SDC for sign-off at the chip level. CI does not
build the views, because it has no routed database. The steppings' views
(``make handoff-steppings``) also hold changed_layers.txt, the GDS layers
that the stepping's masks change.

Timing models
-------------

``make handoff`` writes a Liberty model of the block for each mode
(``func``, ``shift``) at the slow and the fast corner. Each model describes
the routed block at its corner from the extracted parasitics, with the
sign-off derates (0.95 early, 1.05 late) already in every figure, so it
bounds the block from both sides:

.. list-table::
   :header-rows: 1

   * - Pin
     - Arcs
   * - Outputs
     - two clock-to-output arcs from the launching clock pin, one with the
       longest path (``sdf_cond : "longest"``) and one with the shortest
       (``sdf_cond : "shortest"``), each in tables over the output load from
       1 to 300 fF
   * - Inputs
     - a setup constraint from the latest data and earliest capture clock,
       and a hold constraint from the latest capture clock and earliest data,
       for each capture clock
   * - Reset pins
     - a setup constraint under the one-period maximum delay, without clock
       latency, and no hold constraint
   * - Clock pins
     - the minimum and maximum clock tree latency to the registers
   * - ``shift`` only
     - the scan ports, and arcs from the reset pins through to
       ``ahb_hreadyout`` and ``ahb_hresp``

Your timer must keep both output arcs, taking the later for maximum paths and
the earlier for minimum paths, as OpenSTA does. Set the cell derate of the
block's instance to 1.0, because the arcs already carry the derate. Pins with
no timed path have no arc: ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``, the
constant ``echo_data`` bits, and in ``func`` also the scan ports,
``scan_en`` and ``scan_mode``.

Every figure counts from the block's own pin with an ideal edge there, and
no arc holds a driver's delay. Your timer adds the driver up to the pin from
the pin capacitance, but the model has no table over the input edge, so a
slow edge at a pin is not seen inside the block. With the ``sg13g2_buf_4``
of the block's SDC on every input, which gave release 1.0.1's ``fabric_clk``
a 0.68 ns edge on its 0.43 pF, the flat block's hold slack at ``ahb_hsel`` in
run 18's revision A layout was 76 ps lower than the model gives. The planned
tree's pin carries 0.029 pF; this difference was not measured again on it. Drive ``fabric_clk`` with a sharp edge, or time the
chip's hold with the netlist and SPEF.

``make handoff-check`` times every port path in the flat netlist with its
SPEF and in a stub top level with the model, at both corners in both modes,
under the same constraints without driving cells. It fails where the model
is kinder than the flat block by more than 10 ps in either direction: a
later shortest or an earlier longest output arrival, or a smaller setup or
hold constraint. ``make handoff-check-faults`` shows it failing on a copy of
a model with one output's shortest arc and one input's hold constraint moved
by 100 ps. Only the 10 fF load point and the worst path under each port,
clock, edge and side are compared, and the clock latency arcs are written
but not compared.

Resets
------

Both resets are active low. Each pin changes without a clock and is taken
through a synchronizer in its own domain, so the reset is asserted at the
second clock edge of that domain after the pin falls and released at the
second edge after it rises. Until then the block runs on, and after
power-up its outputs are undefined until then. The full behavior is in the
interface specification (doc/interface.rst, section "Resets").

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum low time
     - Clears
   * - ``fabric_rst_n``
     - south
     - 8 ``sample_clk`` cycles (145 ns)
     - every fabric register but the AHB data-phase flag, and both sides of
       the ingest FIFO
   * - ``sample_rst_n``
     - west
     - 8 ``sample_clk`` cycles (145 ns)
     - the sample side and, through a synchronizer, the fabric side of the
       ingest FIFO

Both clocks must run while a reset is low, because each domain sees its own
reset and the other's through its own synchronizers. Hold ``ahb_hready`` high for at
least one ``fabric_clk`` edge during the first fabric reset. The first
``fabric_clk`` cycle after the fabric reset's release accepts an AHB
transfer, and the first ``sample_clk`` cycle after the release of both
resets accepts a pilot.

Scan
----

Every flop is a mux-D scan flop on one of eight chains, with ``scan_in[k]``
and ``scan_out[k]`` on the east edge. Chain 0 holds the ``sample_clk`` flops,
and chains 1 to 7 the ``fabric_clk`` flops, so no chain crosses a clock. For
shift, hold ``scan_mode`` and ``scan_en`` at 1 and run both clocks from their
pins at up to 25 MHz. Hold both at 0 in operation, where the scan outputs are
constant 0 and the scan inputs are ignored.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``sample_clk``
     - 470
   * - 1 to 6
     - ``scan_in[1..6]``, ``scan_out[1..6]``
     - ``fabric_clk``
     - 588 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``fabric_clk``
     - 585

The lengths were counted on run 16's ``6_final.odb`` by tracing each chain
from its ``scan_in`` through buffers, delay cells and the port gates to each
flop's ``SCD`` pin and on from its ``Q``, 4,583 flops in all. Revision B keeps
revision A's chains, so the table holds for both.

Differences between the revisions
---------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B against revision A
   * - Die height
     - 75.60 um less (20 rows), width unchanged
   * - North pins
     - moved down by 75.60 um, same order, x, layer and shape
   * - West, south and east pins, keep-out
     - unchanged
   * - Netlist, scan chains, constraints
     - unchanged apart from buffering
   * - SRAMs
     - history banks 75.60 um lower, map and corner banks 37.80 um lower,
       transform banks unchanged
   * - Supply straps
     - same x, 75.60 um shorter
   * - TopMetal2 feed rows
     - the row at y = 1,275 and 1,285 um is gone
   * - Clock arrival, IR drop, timing
     - see the tables above and Sign-off
   * - Function, latency, registers
     - unchanged

Steppings A1 and B1
-------------------

Release 1.3 makes one functional change to both revisions in metal only,
with the spare cells placed in release 1.2. The changed parts are stepping A1
of revision A and stepping B1 of revision B. Outline, pins and supply stay
those of the revision. At the registers they add a report interrupt, bit 7 of
``IRQ_STATUS`` and ``IRQ_ENABLE``, and a new ``ID`` value (interface
specification, section "Steppings A1 and B1").

Software tells the parts apart by reading ``ID``:

.. list-table::
   :header-rows: 1

   * - ``ID``
     - Parts
     - Report interrupt
   * - 0x5045_0100
     - revisions A and B
     - no, bit 7 of both registers reads 0
   * - 0x5045_0101
     - steppings A1 and B1
     - yes

A and B read the same value, as do A1 and B1, because each pair has the same
function. Driver code that must run on every part reads ``ID`` once after the
fabric reset and chooses the report interrupt or polling from it.

On A1 and B1 you can wait for reports on ``irq`` instead of polling
``REPORT_COUNT``:

#. Write 0x80 to ``IRQ_STATUS`` to clear a stale bit 7, then set bit 7 of
   ``IRQ_ENABLE``.
#. When ``irq`` is high, read ``IRQ_STATUS``. If bit 7 is set, write 0x80 to
   ``IRQ_STATUS`` first.
#. Then fetch every report that the capture DMA has written since the last
   interrupt.

The bit stays set until it is cleared, so one interrupt can stand for several
reports. Clear it before you look for reports. A report that arrives after
your look then sets the bit again and raises ``irq`` once more, and none is
missed. The bit is set two ``fabric_clk`` edges after the DMA takes the last
word of a report, at the edge at which ``REPORT_COUNT`` counts. The difference of
two reads of ``REPORT_COUNT``, modulo 2^16, gives the number of reports
between them until the counter holds at 0xFFFF. A dropped report sets bit 2
and not bit 7.

Sign-off
--------

Both revisions are held to the same limits by the sign-off command.

.. list-table::
   :header-rows: 1

   * - Revision
     - Run and commit
     - Verdict
     - Open items
   * - A
     - run 16, layout at 5ab8a63, sign-off recorded at a89c052; rebuilt
       identically by run 18 at 77df975
     - SIGNOFF PASS, and with ``--release``
     - none
   * - B
     - run 18 at 77df975, sign-off recorded in a run of its own
     - SIGNOFF PASS, and with ``--release``
     - none

In those runs revision A passed DRC and LVS without waivers, routing with no
markers, antennas, setup (+0.418 ns at the slow corner), hold (0.091 ns at
the fast corner), port skew (0.232 ns), static IR drop (0.15%) and every
other check that applies to it. Revision B passed the same checks with setup
+0.130 ns, hold 0.097 ns, port skew 0.171 ns and a drop of 0.13%, and also
the frozen logic and pin order against revision A.

Pin tables
----------

.. csv-table:: West edge of revision A, 52 pins, 2.52 um pitch, south to north (scripts/pin_table.tcl on run 16's 6_final.odb)
   :header: Pin, Layer, X (um), Y (um), Size (um)
   :widths: 30, 15, 15, 15, 25

   ``carrier_q[0]``, Metal3, 0.50, 888.30, 1.00 x 0.20
   ``carrier_q[1]``, Metal3, 0.50, 890.82, 1.00 x 0.20
   ``carrier_q[2]``, Metal3, 0.50, 893.34, 1.00 x 0.20
   ``carrier_q[3]``, Metal3, 0.50, 895.86, 1.00 x 0.20
   ``carrier_q[4]``, Metal3, 0.50, 898.38, 1.00 x 0.20
   ``carrier_q[5]``, Metal3, 0.50, 900.90, 1.00 x 0.20
   ``carrier_q[6]``, Metal3, 0.50, 903.42, 1.00 x 0.20
   ``carrier_q[7]``, Metal3, 0.50, 905.94, 1.00 x 0.20
   ``carrier_q[8]``, Metal3, 0.50, 908.46, 1.00 x 0.20
   ``carrier_q[9]``, Metal3, 0.50, 910.98, 1.00 x 0.20
   ``carrier_q[10]``, Metal3, 0.50, 913.50, 1.00 x 0.20
   ``carrier_q[11]``, Metal3, 0.50, 916.02, 1.00 x 0.20
   ``carrier_q[12]``, Metal3, 0.50, 918.54, 1.00 x 0.20
   ``carrier_q[13]``, Metal3, 0.50, 921.06, 1.00 x 0.20
   ``carrier_q[14]``, Metal3, 0.50, 923.58, 1.00 x 0.20
   ``carrier_q[15]``, Metal3, 0.50, 926.10, 1.00 x 0.20
   ``carrier_i[0]``, Metal3, 0.50, 928.62, 1.00 x 0.20
   ``carrier_i[1]``, Metal3, 0.50, 931.14, 1.00 x 0.20
   ``carrier_i[2]``, Metal3, 0.50, 933.66, 1.00 x 0.20
   ``carrier_i[3]``, Metal3, 0.50, 936.18, 1.00 x 0.20
   ``carrier_i[4]``, Metal3, 0.50, 938.70, 1.00 x 0.20
   ``carrier_i[5]``, Metal3, 0.50, 941.22, 1.00 x 0.20
   ``carrier_i[6]``, Metal3, 0.50, 943.74, 1.00 x 0.20
   ``carrier_i[7]``, Metal3, 0.50, 946.26, 1.00 x 0.20
   ``carrier_i[8]``, Metal3, 0.50, 948.78, 1.00 x 0.20
   ``carrier_i[9]``, Metal3, 0.50, 951.30, 1.00 x 0.20
   ``carrier_i[10]``, Metal3, 0.50, 953.82, 1.00 x 0.20
   ``carrier_i[11]``, Metal3, 0.50, 956.34, 1.00 x 0.20
   ``carrier_i[12]``, Metal3, 0.50, 958.86, 1.00 x 0.20
   ``carrier_i[13]``, Metal3, 0.50, 961.38, 1.00 x 0.20
   ``carrier_i[14]``, Metal3, 0.50, 963.90, 1.00 x 0.20
   ``carrier_i[15]``, Metal3, 0.50, 966.42, 1.00 x 0.20
   ``carrier_ref``, Metal3, 0.50, 968.94, 1.00 x 0.20
   ``carrier_index[0]``, Metal3, 0.50, 971.46, 1.00 x 0.20
   ``carrier_index[1]``, Metal3, 0.50, 973.98, 1.00 x 0.20
   ``carrier_index[2]``, Metal3, 0.50, 976.50, 1.00 x 0.20
   ``carrier_index[3]``, Metal3, 0.50, 979.02, 1.00 x 0.20
   ``carrier_index[4]``, Metal3, 0.50, 981.54, 1.00 x 0.20
   ``carrier_index[5]``, Metal3, 0.50, 984.06, 1.00 x 0.20
   ``carrier_index[6]``, Metal3, 0.50, 986.58, 1.00 x 0.20
   ``carrier_index[7]``, Metal3, 0.50, 989.10, 1.00 x 0.20
   ``carrier_index[8]``, Metal3, 0.50, 991.62, 1.00 x 0.20
   ``carrier_index[9]``, Metal3, 0.50, 994.14, 1.00 x 0.20
   ``carrier_index[10]``, Metal3, 0.50, 996.66, 1.00 x 0.20
   ``carrier_index[11]``, Metal3, 0.50, 999.18, 1.00 x 0.20
   ``carrier_index[12]``, Metal3, 0.50, 1001.70, 1.00 x 0.20
   ``carrier_index[13]``, Metal3, 0.50, 1004.22, 1.00 x 0.20
   ``carrier_index[14]``, Metal3, 0.50, 1006.74, 1.00 x 0.20
   ``carrier_symbol_start``, Metal3, 0.50, 1009.26, 1.00 x 0.20
   ``carrier_valid``, Metal3, 0.50, 1011.78, 1.00 x 0.20
   ``sample_rst_n``, Metal3, 0.50, 1014.30, 1.00 x 0.20
   ``sample_clk``, Metal3, 0.50, 1016.82, 1.00 x 0.20

.. csv-table:: North edge of revision A, 67 pins, 3.84 um pitch, west to east (scripts/pin_table.tcl on run 16's 6_final.odb)
   :header: Pin, Layer, X (um), Y (um), Size (um)
   :widths: 30, 15, 15, 15, 25

   ``echo_valid``, Metal2, 849.12, 1303.60, 0.20 x 1.00
   ``echo_ready``, Metal2, 852.96, 1303.60, 0.20 x 1.00
   ``echo_last``, Metal2, 856.80, 1303.60, 0.20 x 1.00
   ``echo_data[0]``, Metal2, 860.64, 1303.60, 0.20 x 1.00
   ``echo_data[1]``, Metal2, 864.48, 1303.60, 0.20 x 1.00
   ``echo_data[2]``, Metal2, 868.32, 1303.60, 0.20 x 1.00
   ``echo_data[3]``, Metal2, 872.16, 1303.60, 0.20 x 1.00
   ``echo_data[4]``, Metal2, 876.00, 1303.60, 0.20 x 1.00
   ``echo_data[5]``, Metal2, 879.84, 1303.60, 0.20 x 1.00
   ``echo_data[6]``, Metal2, 883.68, 1303.60, 0.20 x 1.00
   ``echo_data[7]``, Metal2, 887.52, 1303.60, 0.20 x 1.00
   ``echo_data[8]``, Metal2, 891.36, 1303.60, 0.20 x 1.00
   ``echo_data[9]``, Metal2, 895.20, 1303.60, 0.20 x 1.00
   ``echo_data[10]``, Metal2, 899.04, 1303.60, 0.20 x 1.00
   ``echo_data[11]``, Metal2, 902.88, 1303.60, 0.20 x 1.00
   ``echo_data[12]``, Metal2, 906.72, 1303.60, 0.20 x 1.00
   ``echo_data[13]``, Metal2, 910.56, 1303.60, 0.20 x 1.00
   ``echo_data[14]``, Metal2, 914.40, 1303.60, 0.20 x 1.00
   ``echo_data[15]``, Metal2, 918.24, 1303.60, 0.20 x 1.00
   ``echo_data[16]``, Metal2, 922.08, 1303.60, 0.20 x 1.00
   ``echo_data[17]``, Metal2, 925.92, 1303.60, 0.20 x 1.00
   ``echo_data[18]``, Metal2, 929.76, 1303.60, 0.20 x 1.00
   ``echo_data[19]``, Metal2, 933.60, 1303.60, 0.20 x 1.00
   ``echo_data[20]``, Metal2, 937.44, 1303.60, 0.20 x 1.00
   ``echo_data[21]``, Metal2, 941.28, 1303.60, 0.20 x 1.00
   ``echo_data[22]``, Metal2, 945.12, 1303.60, 0.20 x 1.00
   ``echo_data[23]``, Metal2, 948.96, 1303.60, 0.20 x 1.00
   ``echo_data[24]``, Metal2, 952.80, 1303.60, 0.20 x 1.00
   ``echo_data[25]``, Metal2, 956.64, 1303.60, 0.20 x 1.00
   ``echo_data[26]``, Metal2, 960.48, 1303.60, 0.20 x 1.00
   ``echo_data[27]``, Metal2, 964.32, 1303.60, 0.20 x 1.00
   ``echo_data[28]``, Metal2, 968.16, 1303.60, 0.20 x 1.00
   ``echo_data[29]``, Metal2, 972.00, 1303.60, 0.20 x 1.00
   ``echo_data[30]``, Metal2, 975.84, 1303.60, 0.20 x 1.00
   ``echo_data[31]``, Metal2, 979.68, 1303.60, 0.20 x 1.00
   ``echo_data[32]``, Metal2, 983.52, 1303.60, 0.20 x 1.00
   ``echo_data[33]``, Metal2, 987.36, 1303.60, 0.20 x 1.00
   ``echo_data[34]``, Metal2, 991.20, 1303.60, 0.20 x 1.00
   ``echo_data[35]``, Metal2, 995.04, 1303.60, 0.20 x 1.00
   ``echo_data[36]``, Metal2, 998.88, 1303.60, 0.20 x 1.00
   ``echo_data[37]``, Metal2, 1002.72, 1303.60, 0.20 x 1.00
   ``echo_data[38]``, Metal2, 1006.56, 1303.60, 0.20 x 1.00
   ``echo_data[39]``, Metal2, 1010.40, 1303.60, 0.20 x 1.00
   ``echo_data[40]``, Metal2, 1014.24, 1303.60, 0.20 x 1.00
   ``echo_data[41]``, Metal2, 1018.08, 1303.60, 0.20 x 1.00
   ``echo_data[42]``, Metal2, 1021.92, 1303.60, 0.20 x 1.00
   ``echo_data[43]``, Metal2, 1025.76, 1303.60, 0.20 x 1.00
   ``echo_data[44]``, Metal2, 1029.60, 1303.60, 0.20 x 1.00
   ``echo_data[45]``, Metal2, 1033.44, 1303.60, 0.20 x 1.00
   ``echo_data[46]``, Metal2, 1037.28, 1303.60, 0.20 x 1.00
   ``echo_data[47]``, Metal2, 1041.12, 1303.60, 0.20 x 1.00
   ``echo_data[48]``, Metal2, 1044.96, 1303.60, 0.20 x 1.00
   ``echo_data[49]``, Metal2, 1048.80, 1303.60, 0.20 x 1.00
   ``echo_data[50]``, Metal2, 1052.64, 1303.60, 0.20 x 1.00
   ``echo_data[51]``, Metal2, 1056.48, 1303.60, 0.20 x 1.00
   ``echo_data[52]``, Metal2, 1060.32, 1303.60, 0.20 x 1.00
   ``echo_data[53]``, Metal2, 1064.16, 1303.60, 0.20 x 1.00
   ``echo_data[54]``, Metal2, 1068.00, 1303.60, 0.20 x 1.00
   ``echo_data[55]``, Metal2, 1071.84, 1303.60, 0.20 x 1.00
   ``echo_data[56]``, Metal2, 1075.68, 1303.60, 0.20 x 1.00
   ``echo_data[57]``, Metal2, 1079.52, 1303.60, 0.20 x 1.00
   ``echo_data[58]``, Metal2, 1083.36, 1303.60, 0.20 x 1.00
   ``echo_data[59]``, Metal2, 1087.20, 1303.60, 0.20 x 1.00
   ``echo_data[60]``, Metal2, 1091.04, 1303.60, 0.20 x 1.00
   ``echo_data[61]``, Metal2, 1094.88, 1303.60, 0.20 x 1.00
   ``echo_data[62]``, Metal2, 1098.72, 1303.60, 0.20 x 1.00
   ``echo_data[63]``, Metal2, 1102.56, 1303.60, 0.20 x 1.00

.. csv-table:: East edge of revision A, 19 pins, 3.78 um pitch, south to north (scripts/pin_table.tcl on run 16's 6_final.odb)
   :header: Pin, Layer, X (um), Y (um), Size (um)
   :widths: 30, 15, 15, 15, 25

   ``fabric_clk``, Metal3, 1951.66, 320.46, 1.00 x 0.20
   ``scan_en``, Metal3, 1951.66, 324.24, 1.00 x 0.20
   ``scan_mode``, Metal3, 1951.66, 328.02, 1.00 x 0.20
   ``scan_in[0]``, Metal3, 1951.66, 331.80, 1.00 x 0.20
   ``scan_in[1]``, Metal3, 1951.66, 335.58, 1.00 x 0.20
   ``scan_in[2]``, Metal3, 1951.66, 339.36, 1.00 x 0.20
   ``scan_in[3]``, Metal3, 1951.66, 343.14, 1.00 x 0.20
   ``scan_in[4]``, Metal3, 1951.66, 346.92, 1.00 x 0.20
   ``scan_in[5]``, Metal3, 1951.66, 350.70, 1.00 x 0.20
   ``scan_in[6]``, Metal3, 1951.66, 354.48, 1.00 x 0.20
   ``scan_in[7]``, Metal3, 1951.66, 358.26, 1.00 x 0.20
   ``scan_out[0]``, Metal3, 1951.66, 362.04, 1.00 x 0.20
   ``scan_out[1]``, Metal3, 1951.66, 365.82, 1.00 x 0.20
   ``scan_out[2]``, Metal3, 1951.66, 369.60, 1.00 x 0.20
   ``scan_out[3]``, Metal3, 1951.66, 373.38, 1.00 x 0.20
   ``scan_out[4]``, Metal3, 1951.66, 377.16, 1.00 x 0.20
   ``scan_out[5]``, Metal3, 1951.66, 380.94, 1.00 x 0.20
   ``scan_out[6]``, Metal3, 1951.66, 384.72, 1.00 x 0.20
   ``scan_out[7]``, Metal3, 1951.66, 388.50, 1.00 x 0.20

.. csv-table:: South edge of revision A, 92 pins, 3.84 um pitch, west to east (scripts/pin_table.tcl on run 16's 6_final.odb)
   :header: Pin, Layer, X (um), Y (um), Size (um)
   :widths: 30, 15, 15, 15, 25

   ``fabric_rst_n``, Metal2, 1566.72, 0.50, 0.20 x 1.00
   ``ahb_hsel``, Metal2, 1570.56, 0.50, 0.20 x 1.00
   ``ahb_htrans[0]``, Metal2, 1574.40, 0.50, 0.20 x 1.00
   ``ahb_htrans[1]``, Metal2, 1578.24, 0.50, 0.20 x 1.00
   ``ahb_hwrite``, Metal2, 1582.08, 0.50, 0.20 x 1.00
   ``ahb_hsize[0]``, Metal2, 1585.92, 0.50, 0.20 x 1.00
   ``ahb_hsize[1]``, Metal2, 1589.76, 0.50, 0.20 x 1.00
   ``ahb_hsize[2]``, Metal2, 1593.60, 0.50, 0.20 x 1.00
   ``ahb_haddr[0]``, Metal2, 1597.44, 0.50, 0.20 x 1.00
   ``ahb_haddr[1]``, Metal2, 1601.28, 0.50, 0.20 x 1.00
   ``ahb_haddr[2]``, Metal2, 1605.12, 0.50, 0.20 x 1.00
   ``ahb_haddr[3]``, Metal2, 1608.96, 0.50, 0.20 x 1.00
   ``ahb_haddr[4]``, Metal2, 1612.80, 0.50, 0.20 x 1.00
   ``ahb_haddr[5]``, Metal2, 1616.64, 0.50, 0.20 x 1.00
   ``ahb_haddr[6]``, Metal2, 1620.48, 0.50, 0.20 x 1.00
   ``ahb_haddr[7]``, Metal2, 1624.32, 0.50, 0.20 x 1.00
   ``ahb_haddr[8]``, Metal2, 1628.16, 0.50, 0.20 x 1.00
   ``ahb_haddr[9]``, Metal2, 1632.00, 0.50, 0.20 x 1.00
   ``ahb_haddr[10]``, Metal2, 1635.84, 0.50, 0.20 x 1.00
   ``ahb_haddr[11]``, Metal2, 1639.68, 0.50, 0.20 x 1.00
   ``ahb_haddr[12]``, Metal2, 1643.52, 0.50, 0.20 x 1.00
   ``ahb_haddr[13]``, Metal2, 1647.36, 0.50, 0.20 x 1.00
   ``ahb_haddr[14]``, Metal2, 1651.20, 0.50, 0.20 x 1.00
   ``ahb_haddr[15]``, Metal2, 1655.04, 0.50, 0.20 x 1.00
   ``ahb_hwdata[0]``, Metal2, 1658.88, 0.50, 0.20 x 1.00
   ``ahb_hwdata[1]``, Metal2, 1662.72, 0.50, 0.20 x 1.00
   ``ahb_hwdata[2]``, Metal2, 1666.56, 0.50, 0.20 x 1.00
   ``ahb_hwdata[3]``, Metal2, 1670.40, 0.50, 0.20 x 1.00
   ``ahb_hwdata[4]``, Metal2, 1674.24, 0.50, 0.20 x 1.00
   ``ahb_hwdata[5]``, Metal2, 1678.08, 0.50, 0.20 x 1.00
   ``ahb_hwdata[6]``, Metal2, 1681.92, 0.50, 0.20 x 1.00
   ``ahb_hwdata[7]``, Metal2, 1685.76, 0.50, 0.20 x 1.00
   ``ahb_hwdata[8]``, Metal2, 1689.60, 0.50, 0.20 x 1.00
   ``ahb_hwdata[9]``, Metal2, 1693.44, 0.50, 0.20 x 1.00
   ``ahb_hwdata[10]``, Metal2, 1697.28, 0.50, 0.20 x 1.00
   ``ahb_hwdata[11]``, Metal2, 1701.12, 0.50, 0.20 x 1.00
   ``ahb_hwdata[12]``, Metal2, 1704.96, 0.50, 0.20 x 1.00
   ``ahb_hwdata[13]``, Metal2, 1708.80, 0.50, 0.20 x 1.00
   ``ahb_hwdata[14]``, Metal2, 1712.64, 0.50, 0.20 x 1.00
   ``ahb_hwdata[15]``, Metal2, 1716.48, 0.50, 0.20 x 1.00
   ``ahb_hwdata[16]``, Metal2, 1720.32, 0.50, 0.20 x 1.00
   ``ahb_hwdata[17]``, Metal2, 1724.16, 0.50, 0.20 x 1.00
   ``ahb_hwdata[18]``, Metal2, 1728.00, 0.50, 0.20 x 1.00
   ``ahb_hwdata[19]``, Metal2, 1731.84, 0.50, 0.20 x 1.00
   ``ahb_hwdata[20]``, Metal2, 1735.68, 0.50, 0.20 x 1.00
   ``ahb_hwdata[21]``, Metal2, 1739.52, 0.50, 0.20 x 1.00
   ``ahb_hwdata[22]``, Metal2, 1743.36, 0.50, 0.20 x 1.00
   ``ahb_hwdata[23]``, Metal2, 1747.20, 0.50, 0.20 x 1.00
   ``ahb_hwdata[24]``, Metal2, 1751.04, 0.50, 0.20 x 1.00
   ``ahb_hwdata[25]``, Metal2, 1754.88, 0.50, 0.20 x 1.00
   ``ahb_hwdata[26]``, Metal2, 1758.72, 0.50, 0.20 x 1.00
   ``ahb_hwdata[27]``, Metal2, 1762.56, 0.50, 0.20 x 1.00
   ``ahb_hwdata[28]``, Metal2, 1766.40, 0.50, 0.20 x 1.00
   ``ahb_hwdata[29]``, Metal2, 1770.24, 0.50, 0.20 x 1.00
   ``ahb_hwdata[30]``, Metal2, 1774.08, 0.50, 0.20 x 1.00
   ``ahb_hwdata[31]``, Metal2, 1777.92, 0.50, 0.20 x 1.00
   ``ahb_hready``, Metal2, 1781.76, 0.50, 0.20 x 1.00
   ``ahb_hreadyout``, Metal2, 1785.60, 0.50, 0.20 x 1.00
   ``ahb_hresp``, Metal2, 1789.44, 0.50, 0.20 x 1.00
   ``ahb_hrdata[0]``, Metal2, 1793.28, 0.50, 0.20 x 1.00
   ``ahb_hrdata[1]``, Metal2, 1797.12, 0.50, 0.20 x 1.00
   ``ahb_hrdata[2]``, Metal2, 1800.96, 0.50, 0.20 x 1.00
   ``ahb_hrdata[3]``, Metal2, 1804.80, 0.50, 0.20 x 1.00
   ``ahb_hrdata[4]``, Metal2, 1808.64, 0.50, 0.20 x 1.00
   ``ahb_hrdata[5]``, Metal2, 1812.48, 0.50, 0.20 x 1.00
   ``ahb_hrdata[6]``, Metal2, 1816.32, 0.50, 0.20 x 1.00
   ``ahb_hrdata[7]``, Metal2, 1820.16, 0.50, 0.20 x 1.00
   ``ahb_hrdata[8]``, Metal2, 1824.00, 0.50, 0.20 x 1.00
   ``ahb_hrdata[9]``, Metal2, 1827.84, 0.50, 0.20 x 1.00
   ``ahb_hrdata[10]``, Metal2, 1831.68, 0.50, 0.20 x 1.00
   ``ahb_hrdata[11]``, Metal2, 1835.52, 0.50, 0.20 x 1.00
   ``ahb_hrdata[12]``, Metal2, 1839.36, 0.50, 0.20 x 1.00
   ``ahb_hrdata[13]``, Metal2, 1843.20, 0.50, 0.20 x 1.00
   ``ahb_hrdata[14]``, Metal2, 1847.04, 0.50, 0.20 x 1.00
   ``ahb_hrdata[15]``, Metal2, 1850.88, 0.50, 0.20 x 1.00
   ``ahb_hrdata[16]``, Metal2, 1854.72, 0.50, 0.20 x 1.00
   ``ahb_hrdata[17]``, Metal2, 1858.56, 0.50, 0.20 x 1.00
   ``ahb_hrdata[18]``, Metal2, 1862.40, 0.50, 0.20 x 1.00
   ``ahb_hrdata[19]``, Metal2, 1866.24, 0.50, 0.20 x 1.00
   ``ahb_hrdata[20]``, Metal2, 1870.08, 0.50, 0.20 x 1.00
   ``ahb_hrdata[21]``, Metal2, 1873.92, 0.50, 0.20 x 1.00
   ``ahb_hrdata[22]``, Metal2, 1877.76, 0.50, 0.20 x 1.00
   ``ahb_hrdata[23]``, Metal2, 1881.60, 0.50, 0.20 x 1.00
   ``ahb_hrdata[24]``, Metal2, 1885.44, 0.50, 0.20 x 1.00
   ``ahb_hrdata[25]``, Metal2, 1889.28, 0.50, 0.20 x 1.00
   ``ahb_hrdata[26]``, Metal2, 1893.12, 0.50, 0.20 x 1.00
   ``ahb_hrdata[27]``, Metal2, 1896.96, 0.50, 0.20 x 1.00
   ``ahb_hrdata[28]``, Metal2, 1900.80, 0.50, 0.20 x 1.00
   ``ahb_hrdata[29]``, Metal2, 1904.64, 0.50, 0.20 x 1.00
   ``ahb_hrdata[30]``, Metal2, 1908.48, 0.50, 0.20 x 1.00
   ``ahb_hrdata[31]``, Metal2, 1912.32, 0.50, 0.20 x 1.00
   ``irq``, Metal2, 1916.16, 0.50, 0.20 x 1.00

.. csv-table:: Supply pins of revision A, 52 straps, west to east (scripts/pin_table.tcl on run 16's 6_final.odb)
   :header: Net, Layer, X (um), Width (um), Y from (um), Y to (um)
   :widths: 15, 15, 15, 15, 20, 20

   ``VSS``, TopMetal1, 42.60, 2.20, 151.64, 1300.54
   ``VDD``, TopMetal1, 47.00, 2.20, 151.64, 1300.54
   ``VSS``, TopMetal1, 118.20, 2.20, 151.64, 1300.54
   ``VDD``, TopMetal1, 122.60, 2.20, 151.64, 1300.54
   ``VSS``, TopMetal1, 193.80, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 198.20, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 269.40, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 273.80, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 345.00, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 349.40, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 420.60, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 425.00, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 496.20, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 500.60, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 571.80, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 576.20, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 647.40, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 651.80, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 723.00, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 727.40, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 798.60, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 803.00, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 874.20, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 878.60, 2.20, 3.56, 1300.95
   ``VSS``, TopMetal1, 949.80, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 954.20, 2.20, 3.56, 1300.95
   ``VSS``, TopMetal1, 1025.40, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 1029.80, 2.20, 3.56, 1300.95
   ``VSS``, TopMetal1, 1101.00, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 1105.40, 2.20, 3.56, 1300.95
   ``VSS``, TopMetal1, 1176.60, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 1181.00, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 1252.20, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 1256.60, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 1327.80, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 1332.20, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 1403.40, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 1407.80, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 1479.00, 2.20, 3.56, 1300.54
   ``VDD``, TopMetal1, 1483.40, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 1554.60, 2.20, 3.15, 1300.54
   ``VDD``, TopMetal1, 1559.00, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 1630.20, 2.20, 3.15, 1300.54
   ``VDD``, TopMetal1, 1634.60, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 1705.80, 2.20, 3.15, 1300.54
   ``VDD``, TopMetal1, 1710.20, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 1781.40, 2.20, 3.15, 1300.54
   ``VDD``, TopMetal1, 1785.80, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 1857.00, 2.20, 3.15, 1300.54
   ``VDD``, TopMetal1, 1861.40, 2.20, 3.56, 1300.54
   ``VSS``, TopMetal1, 1932.60, 2.20, 3.15, 1300.54
   ``VDD``, TopMetal1, 1937.00, 2.20, 3.56, 1300.54

Revision B keeps revision A's west, south and east pins and the keep-out
(``make pin-compare``, runs 17 and 18), so only its north edge and its straps are
listed again.

.. csv-table:: North edge of revision B, 67 pins, 3.84 um pitch, west to east (scripts/pin_table.tcl on run 17's 6_final.odb, the same on run 18's)
   :header: Pin, Layer, X (um), Y (um), Size (um)
   :widths: 30, 15, 15, 15, 25

   ``echo_valid``, Metal2, 849.12, 1228.00, 0.20 x 1.00
   ``echo_ready``, Metal2, 852.96, 1228.00, 0.20 x 1.00
   ``echo_last``, Metal2, 856.80, 1228.00, 0.20 x 1.00
   ``echo_data[0]``, Metal2, 860.64, 1228.00, 0.20 x 1.00
   ``echo_data[1]``, Metal2, 864.48, 1228.00, 0.20 x 1.00
   ``echo_data[2]``, Metal2, 868.32, 1228.00, 0.20 x 1.00
   ``echo_data[3]``, Metal2, 872.16, 1228.00, 0.20 x 1.00
   ``echo_data[4]``, Metal2, 876.00, 1228.00, 0.20 x 1.00
   ``echo_data[5]``, Metal2, 879.84, 1228.00, 0.20 x 1.00
   ``echo_data[6]``, Metal2, 883.68, 1228.00, 0.20 x 1.00
   ``echo_data[7]``, Metal2, 887.52, 1228.00, 0.20 x 1.00
   ``echo_data[8]``, Metal2, 891.36, 1228.00, 0.20 x 1.00
   ``echo_data[9]``, Metal2, 895.20, 1228.00, 0.20 x 1.00
   ``echo_data[10]``, Metal2, 899.04, 1228.00, 0.20 x 1.00
   ``echo_data[11]``, Metal2, 902.88, 1228.00, 0.20 x 1.00
   ``echo_data[12]``, Metal2, 906.72, 1228.00, 0.20 x 1.00
   ``echo_data[13]``, Metal2, 910.56, 1228.00, 0.20 x 1.00
   ``echo_data[14]``, Metal2, 914.40, 1228.00, 0.20 x 1.00
   ``echo_data[15]``, Metal2, 918.24, 1228.00, 0.20 x 1.00
   ``echo_data[16]``, Metal2, 922.08, 1228.00, 0.20 x 1.00
   ``echo_data[17]``, Metal2, 925.92, 1228.00, 0.20 x 1.00
   ``echo_data[18]``, Metal2, 929.76, 1228.00, 0.20 x 1.00
   ``echo_data[19]``, Metal2, 933.60, 1228.00, 0.20 x 1.00
   ``echo_data[20]``, Metal2, 937.44, 1228.00, 0.20 x 1.00
   ``echo_data[21]``, Metal2, 941.28, 1228.00, 0.20 x 1.00
   ``echo_data[22]``, Metal2, 945.12, 1228.00, 0.20 x 1.00
   ``echo_data[23]``, Metal2, 948.96, 1228.00, 0.20 x 1.00
   ``echo_data[24]``, Metal2, 952.80, 1228.00, 0.20 x 1.00
   ``echo_data[25]``, Metal2, 956.64, 1228.00, 0.20 x 1.00
   ``echo_data[26]``, Metal2, 960.48, 1228.00, 0.20 x 1.00
   ``echo_data[27]``, Metal2, 964.32, 1228.00, 0.20 x 1.00
   ``echo_data[28]``, Metal2, 968.16, 1228.00, 0.20 x 1.00
   ``echo_data[29]``, Metal2, 972.00, 1228.00, 0.20 x 1.00
   ``echo_data[30]``, Metal2, 975.84, 1228.00, 0.20 x 1.00
   ``echo_data[31]``, Metal2, 979.68, 1228.00, 0.20 x 1.00
   ``echo_data[32]``, Metal2, 983.52, 1228.00, 0.20 x 1.00
   ``echo_data[33]``, Metal2, 987.36, 1228.00, 0.20 x 1.00
   ``echo_data[34]``, Metal2, 991.20, 1228.00, 0.20 x 1.00
   ``echo_data[35]``, Metal2, 995.04, 1228.00, 0.20 x 1.00
   ``echo_data[36]``, Metal2, 998.88, 1228.00, 0.20 x 1.00
   ``echo_data[37]``, Metal2, 1002.72, 1228.00, 0.20 x 1.00
   ``echo_data[38]``, Metal2, 1006.56, 1228.00, 0.20 x 1.00
   ``echo_data[39]``, Metal2, 1010.40, 1228.00, 0.20 x 1.00
   ``echo_data[40]``, Metal2, 1014.24, 1228.00, 0.20 x 1.00
   ``echo_data[41]``, Metal2, 1018.08, 1228.00, 0.20 x 1.00
   ``echo_data[42]``, Metal2, 1021.92, 1228.00, 0.20 x 1.00
   ``echo_data[43]``, Metal2, 1025.76, 1228.00, 0.20 x 1.00
   ``echo_data[44]``, Metal2, 1029.60, 1228.00, 0.20 x 1.00
   ``echo_data[45]``, Metal2, 1033.44, 1228.00, 0.20 x 1.00
   ``echo_data[46]``, Metal2, 1037.28, 1228.00, 0.20 x 1.00
   ``echo_data[47]``, Metal2, 1041.12, 1228.00, 0.20 x 1.00
   ``echo_data[48]``, Metal2, 1044.96, 1228.00, 0.20 x 1.00
   ``echo_data[49]``, Metal2, 1048.80, 1228.00, 0.20 x 1.00
   ``echo_data[50]``, Metal2, 1052.64, 1228.00, 0.20 x 1.00
   ``echo_data[51]``, Metal2, 1056.48, 1228.00, 0.20 x 1.00
   ``echo_data[52]``, Metal2, 1060.32, 1228.00, 0.20 x 1.00
   ``echo_data[53]``, Metal2, 1064.16, 1228.00, 0.20 x 1.00
   ``echo_data[54]``, Metal2, 1068.00, 1228.00, 0.20 x 1.00
   ``echo_data[55]``, Metal2, 1071.84, 1228.00, 0.20 x 1.00
   ``echo_data[56]``, Metal2, 1075.68, 1228.00, 0.20 x 1.00
   ``echo_data[57]``, Metal2, 1079.52, 1228.00, 0.20 x 1.00
   ``echo_data[58]``, Metal2, 1083.36, 1228.00, 0.20 x 1.00
   ``echo_data[59]``, Metal2, 1087.20, 1228.00, 0.20 x 1.00
   ``echo_data[60]``, Metal2, 1091.04, 1228.00, 0.20 x 1.00
   ``echo_data[61]``, Metal2, 1094.88, 1228.00, 0.20 x 1.00
   ``echo_data[62]``, Metal2, 1098.72, 1228.00, 0.20 x 1.00
   ``echo_data[63]``, Metal2, 1102.56, 1228.00, 0.20 x 1.00

.. csv-table:: Supply pins of revision B, 52 straps, west to east (scripts/pin_table.tcl on run 17's 6_final.odb, the same on run 18's)
   :header: Net, Layer, X (um), Width (um), Y from (um), Y to (um)
   :widths: 15, 15, 15, 15, 20, 20

   ``VSS``, TopMetal1, 42.60, 2.20, 151.64, 1224.94
   ``VDD``, TopMetal1, 47.00, 2.20, 151.64, 1224.94
   ``VSS``, TopMetal1, 118.20, 2.20, 151.64, 1224.94
   ``VDD``, TopMetal1, 122.60, 2.20, 151.64, 1224.94
   ``VSS``, TopMetal1, 193.80, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 198.20, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 269.40, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 273.80, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 345.00, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 349.40, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 420.60, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 425.00, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 496.20, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 500.60, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 571.80, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 576.20, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 647.40, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 651.80, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 723.00, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 727.40, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 798.60, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 803.00, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 874.20, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 878.60, 2.20, 3.56, 1225.35
   ``VSS``, TopMetal1, 949.80, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 954.20, 2.20, 3.56, 1225.35
   ``VSS``, TopMetal1, 1025.40, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 1029.80, 2.20, 3.56, 1225.35
   ``VSS``, TopMetal1, 1101.00, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 1105.40, 2.20, 3.56, 1225.35
   ``VSS``, TopMetal1, 1176.60, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 1181.00, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 1252.20, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 1256.60, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 1327.80, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 1332.20, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 1403.40, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 1407.80, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 1479.00, 2.20, 3.56, 1224.94
   ``VDD``, TopMetal1, 1483.40, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 1554.60, 2.20, 3.15, 1224.94
   ``VDD``, TopMetal1, 1559.00, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 1630.20, 2.20, 3.15, 1224.94
   ``VDD``, TopMetal1, 1634.60, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 1705.80, 2.20, 3.15, 1224.94
   ``VDD``, TopMetal1, 1710.20, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 1781.40, 2.20, 3.15, 1224.94
   ``VDD``, TopMetal1, 1785.80, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 1857.00, 2.20, 3.15, 1224.94
   ``VDD``, TopMetal1, 1861.40, 2.20, 3.56, 1224.94
   ``VSS``, TopMetal1, 1932.60, 2.20, 3.15, 1224.94
   ``VDD``, TopMetal1, 1937.00, 2.20, 3.56, 1224.94
