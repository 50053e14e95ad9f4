Bands split by area share
=========================

Run 09 took commit 9465e94, with the engine rework, through the clock tree
to global route, on a floorplan whose bands share the height by the cell
area of their modules alone (run 08).

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Band A (um)
     - Band B (um)
     - Band A share of the cell area
   * - Run 08, band A with the revision B strip
     - 267.64
     - 227.55
     - 45.6%
   * - Run 09, by area share
     - 229.60
     - 261.81
     - 46.3%

Timing
------

Placement met its target with room to spare, and the tree left a small
setup miss in the power unit:

.. code-block:: text

   check_place_timing: pass fabric_clk worst setup slack -0.023 ns, target -0.42 ns, from u_core.u_transform.u_butterfly.bottom_out[15]$_DFF_PN0_/Q to u_core.u_power.partial_high[47]$_DFFE_PN0P_/D
   check_place_timing: pass sample_clk worst setup slack 9.319 ns, target -0.90 ns, from carrier_valid to u_front.u_ingest_sample.pilot_valid$_DFF_PN0_/D

.. list-table:: Functional timing, setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - Detailed placement, ideal clocks
     - -0.02
     - -0.03
     - not judged
   * - Clock tree and repair
     - -0.16
     - -0.16
     - 0.05

The SRAM clock pins led the registers along their pin edges by 0.62 ns
(``u_map_bank0``) to 0.91 ns.

Global route
------------

.. code-block:: text

   Metal2          228317        114984           50.36%             1 /  2 / 1061
   Metal3          310814        202805           65.25%             7 /  1 / 641
   Metal4          295221         39367           13.33%             1 /  2 / 1267
   Metal5          310330         88628           28.56%             6 /  0 / 1065
   Total          1144682        445784           38.94%            15 /  5 / 4034

The total is close to run 08's, but the congestion report shows where it
lies. Of the 4,034, 3,709 fall in 3,619 tiles with no capacity at all. These
are the tiles along the SRAM pin edges, which the macros' obstructions cover
on every layer up to Metal4 and whose pins the detailed router reaches from
the halo. The remaining 325 lie in 160 tiles, at most 8 in one tile, mostly
in band B east of the channel (``09_congestion_bands.png``).

.. image:: 09_congestion_bands.png
   :width: 300

Decision
--------

The global route stage now counts the two kinds apart and stops only when
the overflow in tiles that have capacity exceeds 500. Band B is still the
densest part of the die, so the next run goes on to detailed routing and its
violation count decides whether the bands or the placement density need
another change.

Not checked
-----------

The run stopped at global route, because new RTL commits had landed.
