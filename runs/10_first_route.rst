First routed database
=====================

Run 10 took commit 2c731d2, the RTL with every long-path fix, from synthesis
to a routed and filled database and its GDS. Synthesis gave 41,632 cells
(buffers and ties aside), 4,566 flops and 73 clock gates, and the floorplan
came to 1,938.24 x 1,292.76 um of core with band A at 231.40 um and band B at
267.57 um.

Timing by stage
---------------

.. list-table:: Functional timing, setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - Detailed placement, ideal clocks
     - -0.03
     - -0.04
     - not judged
   * - Clock tree and repair
     - -0.06
     - -0.06
     - 0.05
   * - Global route, before repair
     - -1.53
     - -13.9
     - -0.36
   * - Global route, after repair
     - 0.00
     - 0.00
     - -0.13

The worst placed path ran from ``u_front.u_ingest_check.head_index`` to
``walk_index``. The SRAM clock pins led the registers along their pin edges
by 0.45 ns (``u_corner_bank3``) to 0.89 ns. The -1.53 ns at global route was
one path to ``ahb_hreadyout``, which a single resize mended.

Global route
------------

.. code-block:: text

   Metal2          231031        104606           45.28%             0 /  1 / 55
   Metal3          317369        189604           59.74%             1 /  0 / 18
   Metal4          299046         32682           10.93%             0 /  2 / 864
   Metal5          313737         84080           26.80%             1 /  0 /  3
   Total          1161183        410972           35.39%             2 /  3 / 940
   global_route: overflow 3 in tiles with capacity, 937 in tiles with none

.. image:: 10_congestion.png
   :width: 300

The incremental route after the repair did not end. After 13 minutes the
router was still in ``FastRouteCore::findNetsNearPosition`` under
``GlobalRouter::endIncremental``, ripping up nets around the blocked SRAM pin
tiles. The stage now routes again from scratch after the repair, which took
about two minutes, and the ECO does the same.

Detailed route
--------------

With 64 iterations allowed, the router went from 23,100 violations after
the first pass to 9,644 after the second, at about five minutes a pass. That
pace would not leave time for sign-off, so the run was stopped and routed
again with three passes and no antenna rounds, to give a complete if dirty
database for sign-off.

The last pass ended with 783 markers, and the check then found antenna
violations on 122 nets, which no repair round treated.

Sign-off
--------

``signoff run signoff/palette_ep.toml -D layout=6_5_fill -j 8 --record``
judged the filled database before the timing ECO. The own checks ran on the
same database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, equiv, placement, grid, bench, crossings,
       parasitics, corners, coverage, constrained, sdc, exceptions, macros,
       power, gatesim, ir, mutants
     - pass
   * - structure
     - 14 constant echo bits and 17 unread AHB inputs, not yet listed
   * - antenna
     - 122 nets, worst ratio 249.9 against 200
   * - electrical
     - slew on 170 pins (worst 4.65 ns against 2.51), capacitance on 113
       pins (worst 512 fF against 300), fanout 25 on an SRAM tie buffer
   * - slack
     - setup -1.024 ns (52 endpoints), ``ahb_hreadyout`` -0.268 ns,
       recovery -0.909 ns (283 reset pins), hold -0.253 ns at the slow corner
       and -0.150 ns at the fast corner
   * - clocks
     - 384 ps of slew at the typical corner on one leaf of ``map_clk``
   * - routing
     - 829 markers, 499 of them Metal4 shorts to VDD at SRAM pins
   * - lvs
     - 19 shorts, those of the routing
   * - rtl
     - 8 butterfly registers differ from the RTL in random runs
   * - ``tests/scan/run.py``, ``tests/four_state/run.sh``,
       ``scripts/check_gds_layers.py``, ``scripts/check_targets.tcl``,
       ``scripts/clock_report.tcl``
     - pass

.. code-block:: text

   fail recovery/func/slow_1p08V_125C: -0.90933 ns (at least 0), u_fabric_reset_sync.stage2$_DFF_PN0_/Q to u_core.u_sequencer.report_t[2]$_DFFE_PN0P_/RESET_B; 283 of 4565 endpoints miss, by 119.2 ns in all
   fail setup/func/slow_1p08V_125C: -1.0244 ns (at least 0), u_front.u_ingest_check.head_index[13]$_DFFE_PN0P_/Q to u_front.u_ingest_check.walk_index[13]$_DFFE_PN0P_/D; 52 of 9895 endpoints miss, by 27.47 ns in all
   fail hold/func/fast_1p32V_m40C: -0.15016 ns (at least 0), u_echo.u_tracker.sample_high_q[12]$_DFF_PN0_/Q to u_core.u_map.bank_write_data[35]$_DFFE_PN0P_/SCD; 34 of 9883 endpoints miss, by 1.798 ns in all

Cause and next steps
--------------------

The flow never enabled recovery and removal checks, which OpenSTA leaves
off by default, so no stage saw the reset tree from
``u_fabric_reset_sync.stage2``. Every stage that repairs timing must call
``sta::set_recovery_removal_checks_enabled 1`` first. The setup, hold, slew
and capacitance misses are those that the timing ECO is meant to repair on
the extracted database, and it has not yet run on this one. The routing
markers call for the full router run with antenna rounds (64 passes and 3
rounds) in place of the four passes used here. The Metal4 shorts to VDD at
the SRAM pins also need a look at how the macro grid's Metal4 pins are seen
by the router.
