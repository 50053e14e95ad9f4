Stepping repair step on B1, a working-copy trial
================================================

Run 57 checked the stepping script of commit d55a0d8 on run 56's revision B.
It is not a clean build: the working copy of run 56, with the new
eco/stepping.tcl, rebuilt B1 from run 56's revision B by ``make`` of B1's
final GDS and parasitics at six threads, and ran B1's checks with
``make stepping-checks`` at five.

Cause of B1's setup miss
------------------------

In run 56, B1 missed setup by 0.044 ns from ``u_host.map_read_cell[0]`` to
``u_host.ahb_hrdata[7]``. Timed on the same extraction, with ideal clocks,
the path reads +0.664 ns on revision B and +0.038 ns on B1:

.. list-table:: The path's last stages, slow corner, extracted
   :header-rows: 1

   * - Stage
     - Revision B (ns)
     - B1 of run 56 (ns)
   * - ``_77653_`` (``sg13g2_nand3_1``, 127 fF over 480 um)
     - 1.828
     - 1.825
   * - ``_77666_`` (``sg13g2_nand2b_1``)
     - 0.434
     - 0.610 (and 124 um to ``spare_g50_mux_1``)
   * - the rest of the read logic, or the patch's three multiplexers
     - 0.449
     - 0.990
   * - register setup
     - 0.490
     - 0.394
   * - slack
     - +0.664
     - +0.038

The point needs three multiplexers, and each group holds two, so the third
sits in ``spare_g50``, 200 um from the other two. The loss of 0.63 ns comes
on a path whose NAND of drive strength 1 already spends 1.8 ns driving
480 um of the base's wire. The free ``spare_g34_buf`` lies 25 um from that
NAND.

The repair step
---------------

The stepping script now times each patch register on placement-estimated
wires, before and after the change, and feeds the slowest long-wire stage of
a register that falls below both the base's worst slack and its own through
a spare buffer next to the driver:

.. code-block:: text

   stepping: base worst setup slack 0.208 ns on placement-estimated wires
   stepping: spare_g34_buf                buf    sg13g2_buf_4, 25.4 um from its point
   stepping: u_host.ahb_hrdata[7] at -0.302 ns (floor 0.208 ns): spare_g34_buf feeds the 2 loads of _38938_ (1.727 ns a stage, 482.8 um)
   stepping: u_host.ahb_hrdata[7] at 0.418 ns on placement-estimated wires (floor 0.208 ns)
   stepping: 1 spare buffers taken by the repair step

The same script stopped after the repair step on run 55's revision A with
A1's patch took no buffer (every patch register at least 0.69 ns above the
floor of +0.122 ns), so A1 is expected to come out as before.

Result
------

B1's sign-off passed every check but ``record`` (release 2.0's figures):

.. code-block:: text

   SIGNOFF FAIL palette_ep_b1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - B1
     - Run 56
     - Run 57
   * - Setup, slow corner (ns)
     - -0.044
     - +0.201 (revision B +0.201)
   * - Hold, fast corner (ns)
     - +0.101
     - +0.101
   * - Power (mW)
     - 14.797
     - 14.798

The comparison after routing found no point that differs, and the scan
shift, GDS layer, changed-layer, clock report and hand-off checks passed.
The power breakdown failed:

.. code-block:: text

   power_split: FAIL 2 instances match no kind (antenna_1_buffer_18333 (sg13g2_buf_8), antenna_1_buffer_08332 (sg13g2_buf_8)), 0 more than one ()

The two are revision B's antenna buffers of run 56, which no cell kind
named. Run 56's checks of revision B had failed the area account on the same
two cells. With the kind added (commit 2718868) the power breakdown of this
B1 and the area account of run 56's revision B passed:

.. code-block:: text

   power_breakdown: PASS, the parts add up to power_mw
   area_account: PASS, every instance falls in exactly one kind
