==========================
Slice grid on hook buffers
==========================

A scratch sign-off run (``--only grid,routing,slack,electrical``) on the routed DEF failed
its grid item on 45 buffers that a clock hook had created without supply connections.
The hook placed new buffers after the flow's global connect had run, so their VDD and VSS
pins had no net. Clocks and placement passed in that run.

The clock hook now calls ``global_connect`` after it creates the array clock buffers.
The grid check of 09:18 on the fixed layout found every shape connected:

::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   macro supply pins without a net: 0

A second scratch run on the routed DEF then passed every item, with setup slack +36.4 ps
and hold slack +7.4 ps over func and shift at SS, TT and FF, extracted afresh.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - First scratch run
     - After the fix
   * - grid
     - fail, 45 buffers unconnected
     - pass
   * - routing, slack, electrical
     - not judged
     - pass
   * - Setup / hold slack
     - -
     - +36.4 / +7.4 ps (est.)

The sign-off logs of both scratch runs were not kept, so the figures come from the slice
engineer's notes. The clocks item was not run again after the fix. The early sign-off on
``3_place.def`` passed lock, taps, exceptions, constrained and sdc (20 of 20) once the
port entries were added to the slice's sign-off configuration. The full sign-off of the
slice has not run.
