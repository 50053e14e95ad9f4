Power grid stall
================

The first power grid script had
Metal5 straps at a 40 um pitch with an arbitrary offset, TopMetal1 straps at
75.6 um, and stacked vias from the Metal1 rails up to TopMetal1. ``pdngen``
did not finish in 15 minutes and was stopped by the time-out:

.. code-block:: text

   [INFO PDN-0001] Inserting grid: core
   real    15m0.077s

Cause
-----

Runs with one part of the grid removed at a time showed that only the
Metal1 to TopMetal1 connection was slow, and only with the Metal5 straps in
place. Each via stack at a rail crossing passes through Metal5, and where a
Metal5 strap of the other net lay over the rail the stack could not be
built. A dump of the straps showed the Metal5 straps drawn right over the
rails (for example VDD at y = 249.17 to 251.37 um over the VDD rail at 249.26
to 249.70 um), because ``-offset`` sets the strap's centre.

Fix
---

The Metal5 straps now have a pitch of ten rows (37.8 um) and are centred
between two rails, with VDD and VSS five rows apart, so no via stack meets a
strap. A second fault then showed in the small pocket west of the transform
banks above the keep-out:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (4.8000, 143.4200) - (134.8800, 158.9800) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The TopMetal1 straps stop 1.64 um above the keep-out's routing blockage, so
the rail of the first row above it had no strap to reach. The floorplan now
removes that row together with the rows under the keep-out.

.. list-table::
   :header-rows: 1

   * - Grid
     - pdngen time
     - Result
   * - Metal5 straps over rails
     - over 900 s
     - stopped
   * - Metal5 straps between rails
     - 1.3 s
     - channel error above the keep-out
   * - and the row above the keep-out removed
     - 1.3 s
     - complete

Not checked
-----------

Static IR drop has not been analysed yet. Thirteen ``PDN-0110`` warnings
remain where a TopMetal1 strap meets the seam between the abutted corner
banks 0 and 1, with an overlap of 0.02 um that holds no via.
