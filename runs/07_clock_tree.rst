Clock tree on the run 06 placement
==================================

The clock tree stage was written and first run on the placed design of run
06 (commit 4b05570), before the RTL fixes for the long paths. It builds both
trees with clusters of 8 sinks, hangs the SRAM clock pins on an early point
of their own clock net, sources the functional SDC again with
``::clock_tree_built`` set, and repairs setup and hold at the slow and fast
corners.

Dummy loads
-----------

The first call stopped in the tree builder:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

The builder balances with dummy inverter loads, which it could not find with
two corners loaded. The stage now builds with ``-dont_use_dummy_load``.

Insertion delay and the SRAM branch
-----------------------------------

The tree puts the clock gates on a tree of their own, then builds a tree
under each gate, and several register groups sit behind two gates (an RTL
gate such as ``u_core.engine_clk`` and a gate that synthesis inferred below
it). With ``-balance_levels`` and a buffer every 150 um, the registers of
``fabric_clk`` arrive 3.0 to 4.25 ns after the port at the slow corner:

.. list-table:: Register clock arrival, slow corner
   :header-rows: 1

   * - Arrival (ns)
     - Registers
   * - 0.75 to 1.25
     - 478 (``sample_clk``)
   * - 3.0 to 4.0
     - 3,572
   * - 4.0 to 4.25
     - 268 (``u_core.u_map``)

The SRAM clock pins are taken off their nets before the tree is built and
joined afterwards to the point of their own net, below the RTL clock gate
that drives them, whose arrival best gives a lead of 0.8 ns over the
registers of the same clock along the SRAM's pin edge. The first version
took the nearest point that was early enough. It put ``u_map_bank0`` on the
root of ``u_core.map_clk`` through one buffer placed halfway along 1,284 um
of wire, and the weak clock gate output then gave a lead of 0.05 ns. It also
took the net of another SRAM's new buffer as a tree point. The stage now
chains one buffer for every 500 um from the chosen point toward the pins,
and skips its own buffers. The other SRAMs came within 0.74 to 1.16 ns of
lead.

Scan enable
-----------

The first timing after the tree showed ``scan_en`` with no buffer at all:

.. code-block:: text

   scan_en                                 2.51   32.37  -29.87 (VIOLATED)

``repair_design`` skips a net under case analysis, and both modes hold
``scan_en`` and ``scan_mode`` constant, so the 4,300 scan enable pins hung on
the port. The placement stage now releases the case analysis on both ports
around ``repair_design``, which then builds a buffer tree for them.

.. list-table:: Functional timing, slow corner for setup, fast corner for hold
   :header-rows: 1

   * - Database
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - Run 06, placement, ideal clocks
     - -2.85
     - -269.0
     - not judged
   * - Run 06, after the tree, before repair
     - -2.77
     - -356.9
     - -0.73

The worst paths after the tree were still those of the RTL (the butterfly
operand crossbar, ``ahb_hreadyout`` and the interpolator sums), so the tree
does not add a new class of path.

Not checked
-----------

This run stopped after the tree, because the stage script was changed
while it ran. The skew that ``report_clock_skew`` gives (3.3 ns) is to a
clock gate's clock pin, not between registers.
