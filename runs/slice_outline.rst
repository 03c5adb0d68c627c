========================================
Slice outline sized for the placed slice
========================================

The specification sized the slice at 148 x 110 um for 62% utilization of about
10,000 um2 of cells and macros. Synthesis gave only 5,391 um2 (LEF area, with the
thirteen arrays), so that outline would have left the slice at about 40%.

The literal reading, the synthesized area over 0.62, gives a core of 8,695 um2. The
placed slice grows well beyond its netlist, because scan twins, about 2,000 port buffers,
repair and 1,800 hold buffers are added in layout, so the routed slice (6,577 um2) would
fill 75.6% of that core. The floorplan hook therefore multiplies the synthesized area by
``SLICE_GROWTH`` = 1.25 before it divides by the 62% target, keeps the planned aspect of
148:110 and raises the height to hold five arrays in a column.

::

   slice outline: synthesized 5391 um2, core 120.528 x 90.180 um (aspect 1.34), synthesized utilization 49.6%, planned 62.0%
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 122.688 92.340 ) um

The growth measured after routing is 6,577 / 5,391 = 1.22, so the slice ends at 60.5%,
below the target. The first runs of the day had a core 120.960 um wide (10,908 um2); the
core width was trimmed to 120.528 um by the 09:14 run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan outline
     - Synthesized area alone
     - As built
   * - Core (um)
     - 148 x 110
     - 8,695 um2
     - 120.528 x 90.180
   * - Core area (um2)
     - 16,280
     - 8,695
     - 10,869
   * - Utilization of the routed slice
     - 40.4%
     - 75.6%
     - 60.5%

The 75.6% is computed from the routed area, not run. No slice was placed in the plan
outline or in the 8,695 um2 core.
