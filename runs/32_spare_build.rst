Spare cells, build of both revisions
====================================

Run 32 ran ``make signoff THREADS=8`` from a clean clone of commit 496b4ed
with an empty build folder, from 21:47 UTC on 2026-12-26. It built revision
A from synthesis to GDS and revision B from revision A's final database,
drew the pictures, and ran the sign-off command and the own checks on each.
The record in runs/signoff.csv was written afterwards from its layouts, by
``signoff run --record`` on each configuration in a second clone whose build
folder was run 32's, and both configurations gave SIGNOFF PASS there with
the record written.

Revision A
----------

Global placement pulled 188 registers towards the spare groups of their
clock. Most moved a few um, but the ``sample_clk`` reset synchronizer and the
pilot FIFO's synchronizers lay up to 449 um from the ``sample_clk`` groups:

.. code-block:: text

   global_place: u_sample_reset_sync.stage2$_DFF_PN0_ pulled from 449.0 um of a sample_clk spare group
   global_place: 188 registers pulled within 120.0 um of a spare group of their clock

The ECO's measure found 4 slew misses on the routed layout, at
``channel_buffer_41/A``, which an ``sg13g2_xnor2_1`` drives, and its round
mended them. Sign-off failed on the record alone, whose figures the spares
move:

.. code-block:: text

   eco: 6_final is 6_eco_1, 6_eco_1: 0 misses, func setup 0.388 ns (0.000 ns total), hold 0.100 ns, shift setup 27.015 ns, hold 0.100 ns
   FAIL  record       13 of 16 items passed, 0 s
           fail cell_area_um2: 7.435e+05, recorded as 7.2694e+05 (within 1.45e+04)
           fail excepted_endpoints: 9598, recorded as 9572 (within 0.02)
           fail power_mw: 15.825, recorded as 14.542 (within 0.291)
   SIGNOFF FAIL palette_ep (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The own checks passed but two:

.. code-block:: text

   check_spares: fabric_clk: 4113 registers, 50 groups, the farthest register u_core.u_map.bank_write_data[46]$_DFFE_PN0P_ 144.39 um from g15 at (1624.32, 907.20)
   check_spares: sample_clk: 470 registers, 4 groups, the farthest register u_front.u_pilot_fifo.storage[43]$_DFFE_PN0P_ 140.13 um from g17 at (226.08, 1001.70)
   check_spares: 756 spare cells of 13325.0 um2, 1.79% of 743501.2 um2 of standard cells
   check_spares: PASS
   check_spares: self-test: PASS, every fault failed and the used flop passed
   area_account: spares: 756 cells of 13325.0 um2 at each stage from 4_spares to 6_final
   scan shift: 8 passed, 0 failed
   clock_report: PASS
   parasitic_correlation: FAIL 2 paths estimated more than 50.0 ps kinder than extracted

* The estimate against the extraction failed on 2 of 100 paths, the worst
  by 0.070 ns (signoff/pending). Release 1.1.1's revision A passed it.
* The hand-off check stopped in each netlist session on the unconnected
  outputs of the spare gates, which its list of unannotated drivers took
  for nets (STA-2204). The check now skips an output pin on no net (commit
  fcb5555). Run again on run 32's revision A views it passes, and its fault
  case fails on exactly the two damaged ports, as in run 32.

Revision B
----------

Revision B's netlist step removed the 648 spare gates and tie cells and the
162 tie nets and kept the 108 spare flops. Its spare stage placed the groups
at revision B's places, the farthest 270.5 um from the scaled place of the
revision A group whose flops it took, and found every row point within
148.15 um of a group. Global placement pulled 35 registers. The global route
stage needed two passes of clock sizing and added 7 clock sink buffers on 2
leaves, the case that had stopped run 29 (EST-0104). The ECO's measure found
no miss, so no round ran:

.. code-block:: text

   eco: 6_final is 6_5_fill, 6_5_fill: 0 misses, func setup 0.338 ns (0.000 ns total), hold 0.095 ns, shift setup 27.104 ns, hold 0.095 ns
   PASS  frozen       2 of 2 items passed, 281 s
   FAIL  record       15 of 18 items passed, 0 s
           fail excepted_endpoints: 9570, recorded as 9576 (within 0.02)
           fail power_mw: 15.606, recorded as 14.361 (within 0.287)
           fail wire_length_um: 3.022e+06, recorded as 2.9615e+06 (within 5.92e+04)
   SIGNOFF FAIL palette_ep_revb (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
   check_spares: fabric_clk: 4113 registers, 50 groups, the farthest register u_core.u_transform.operand_register[8]$_DFFE_PN0P_ 141.57 um from g22 at (709.44, 412.02)
   check_spares: sample_clk: 470 registers, 4 groups, the farthest register u_front.u_pilot_fifo.u_read_pointer_sync.stage1[3]$_DFF_PN0_ 140.13 um from g18 at (282.24, 933.66)
   check_spares: PASS
   clock_report: PASS
   parasitic_correlation: FAIL 20 paths estimated more than 50.0 ps kinder than extracted

The ``[frozen]`` logic check passed with revision B's spares, whose gates
revision B places again under revision A's names. Revision B's clock report
passes in every mode and corner: its SRAM clock leads are 1.008 to 1.173 ns
at the slow corner, where release 1.1.1 missed at transform bank 1 (1.223
ns). The estimate against the extraction fails as in release 1.1.1, now by
0.620 ns on 20 of 100 paths (signoff/pending). The hand-off check stopped on
the spare outputs as in revision A. The pin comparison passed, and
``make signoff`` ended at 00:07 UTC with status 2.

Figures
-------

.. list-table:: Run 32, slow corner, extracted at sign-off
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup and hold slack (ns)
     - +0.388, +0.100
     - +0.338, +0.095
   * - Power on the workload, clock network (mW)
     - 15.82, 4.52
     - 15.61, 4.30
   * - ``fabric_clk`` mean insertion, skew (ns)
     - 2.561, 0.384
     - 2.557, 0.340
   * - ``sample_clk`` mean insertion, skew (ns)
     - 0.851, 0.070
     - 0.875, 0.074
   * - Clock tree buffers, both trees
     - 1,194 of 20,550 um2
     - 1,124 of 19,269 um2
   * - Hold buffers
     - 175
     - 154
   * - Standard-cell area (um2)
     - 743,501
     - 739,457
   * - Wire (um)
     - 3,167,137
     - 3,022,032

Layout pictures of run 32, spares in red: 32_palette_ep_layout.png and
32_palette_ep_revb_layout.png, with the congestion maps of each revision's
global route (32_palette_ep_congestion.png, 32_palette_ep_revb_congestion.png).
