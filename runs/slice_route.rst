=============
Slice routing
=============

The slice is routed on M2 to M6, with the clock from M4 up. M1 carries the rails and the
cells' pins, so ``MIN_ROUTING_LAYER`` is M2. The first detailed route, at 09:14, and the
final one, at 10:05, both ended with no violations after the router's repair passes.

::

   [INFO GRT-9010] 142 gcell edges exceed the adjusted capacity by 142 tracks; all have free tracks.
   [INFO GRT-9010] 64 gcell edges exceed the adjusted capacity by 64 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 305646 um.

Global route left 142 tracks over, 137 of them on M6, the layer on which the far columns
are crossed.
Repair after global route added 299 hold buffers and resized 1,179 cells, and the rerouted
result had 64 edges over, each with free tracks beside it, which detailed routing cleared.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 5_1_grt, 10:05
     - 5_route, 10:05
     - 5_route, 09:14
   * - Setup WNS (est.)
     - +18.4 ps
     - +30.5 ps
     - +39.9 ps
   * - Hold WNS (est.)
     - +7.7 ps
     - +7.6 ps
     - +8.1 ps
   * - Overflow / violations
     - 142, 64 after repair
     - 0
     - 0
   * - Wire
     - 377,117 um (global)
     - 305,646 um
     - 305,847 um
   * - Cells / utilization
     - 33,377 / 60.5%
     - 33,377 / 60.5%
     - 33,383 / 60.5%

The abstract of the routed slice (LEF, DEF and a Liberty view for each of SS and FF) was
written from the 10:05 route, with the arrays timed by their typical-only Liberty, so the
views are estimates. The antenna check after global route found no violations. Static drop, DRC and LVS by the
sign-off tools have not run on the slice.
