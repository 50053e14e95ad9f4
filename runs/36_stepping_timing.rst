Timing step of the steppings
============================

Run 36 tried the stepping script's timing step (doc/specification.rst,
Metal-only change, release 1.3) on run 32's final layouts, in a working
copy of the repository from 06:38 to 08:22 UTC on 2026-12-27, at four
threads. It used run 34's patched netlist and patch (the mapping did not
change) and ran eco/stepping.tcl, the extraction, the GDS stream and the
sign-off command on each stepping as ``make steppings`` and ``make
signoff`` run them.

Cause
-----

B1's worst setup path in run 34 was the patch's own: the AND-OR-invert
``spare_g50_a21oi_0``, of drive strength 1, drove the data pin of
``u_host.ahb_hrdata[0]`` 229 um away. Sign-off's report at the slow
corner:

.. code-block:: text

     1    5.6022    0.0806    0.2983    9.2286 v spare_g50_mux_0/X (sg13g2_mux2_1)
     1   50.3554    0.6690    0.5847    9.8133 ^ spare_g50_a21oi_0/Y (sg13g2_a21oi_1)
                    0.6692    0.0103    9.8236 ^ u_host.ahb_hrdata[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                             -0.5018    9.9835   library setup time
                                        0.1599   slack (MET)

(fanout, capacitance in fF, slew, delay and arrival in ns). The 0.67 ns
edge costs twice: in the gate's own delay and in the register's setup time
of 0.50 ns. The group's ``sg13g2_buf_4`` was free.

The step
--------

After the patch is joined, the script looks at the data pin of every
changed and new register. Where a spare gate drives it from more than
100 um away, the ``sg13g2_buf_4`` of the driving gate's group goes between
them, on a net of its own. It took two buffers in each stepping:

.. code-block:: text

   A1: spare_g35_buf buffers stepping_1 into u_host.ahb_hrdata[0], 301.08 um from spare_g35_a21oi_1
   A1: spare_g51_buf buffers stepping_4 into u_host.ahb_hrdata[7], 110.34 um from spare_g51_mux_1
   B1: spare_g50_buf buffers stepping_1 into u_host.ahb_hrdata[0], 229.5 um from spare_g50_a21oi_0
   B1: spare_g35_buf buffers stepping_6 into u_host.irq, 280.8 um from spare_g35_mux_0

Each stepping then has 13 spare gates (2 AND-OR-invert, 7 multiplexers,
1 NAND, 1 NOR, 2 buffers) and 2 spare flip-flops, and touches 42 nets
(39 before).

Results
-------

Slack at the slow corner in the functional mode (ns). The first two rows
are sign-off's; the endpoint rows come from an OpenROAD timing session on
sign-off's slow extraction of each layout, which gives sign-off's figure
for B1's worst path of run 34 (+0.1599) to the digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - A1, run 34
     - A1, run 36
     - B1, run 34
     - B1, run 36
   * - worst setup (sign-off)
     - +0.363
     - +0.368
     - +0.160
     - +0.339
   * - worst hold, fast corner (sign-off)
     - +0.100
     - +0.100
     - +0.095
     - +0.095
   * - ``ahb_hrdata[0]``
     - +1.288
     - +1.788
     - +0.160
     - +0.533
   * - ``ahb_hrdata[7]``
     - +0.983
     - +0.935
     - +0.547
     - +0.545
   * - ``irq``
     - +5.276
     - +5.275
     - +4.995
     - +5.142

B1's worst setup path is now revision B's own (``u_core.u_map.read_data[22]``,
+0.339 against +0.338 in revision B), so B1 loses no setup slack against its
base, as the plan wants. A1 stays 0.020 ns below revision A's +0.388. The
buffer on A1's 110 um wire into ``ahb_hrdata[7]`` costs 0.048 ns there: at
that length the buffer's delay is more than the edge it saves, so the
reach of 100 um is a little short for a multiplexer driver.

Sign-off's slack check with ``--record`` wrote the new setup figures of
both steppings to runs/signoff.csv (A1 +0.368458, B1 +0.339337; A1's hold
figure moved in the sixth digit). Each stepping's whole sign-off run then
gave SIGNOFF PASS, with ``record`` matching (16 of 16):

.. code-block:: text

   SIGNOFF PASS palette_ep_b1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS palette_ep_a1: 30 passed; not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - A1, run 36
     - B1, run 36
   * - nets rerouted (goal at most 100)
     - 51 (48 in run 34)
     - 67 (63 in run 34)
   * - cells added, removed, resized, moved
     - 0
     - 0
   * - power on the workload, clock network (mW)
     - 15.827, 4.523
     - 15.601, 4.293
   * - ``6_final.def`` (sha256, first 8 digits)
     - e5015f00
     - cce9bf0d

The comparison after routing (eco/stepping_cones.py ``--expect-none``)
found all 4,585 registers of each stepping in agreement with the patched
netlist.

A1 keeps 0.020 ns less setup slack than revision A. Its worst path is
revision A's own, from ``ahb_hwdata[7]`` to ``u_host.error`` (+0.368
against +0.388), which the patch slows by loading the port's input buffer
(``input1810``, ``sg13g2_buf_1``) with an AND-OR-invert input 130 um away
and a multiplexer input 327 um away. The timing step does not touch a
tapped net. This stands in signoff/pending (``stepping_a1_setup``).

Pictures
--------

runs/36_palette_ep_a1_stepping.png and runs/36_palette_ep_b1_stepping.png
(``make stepping-pictures`` on this run's layouts) show each change around
its spares: the spares taken, the registers fed, and the nets on the spares
as flight lines. Each has the two buffers of the timing step that release
1.3's pictures (runs/35_palette_ep_a1_stepping.png and
35_palette_ep_b1_stepping.png, from run 35) do not.
