===================================
Slice first synthesis and placement
===================================

The first run of the slice at ``ENTRIES`` = 32 went from synthesis to placement with
``make -f tools/slice.mk slice-place`` at 08:37. Synthesis gave 27,504 cells, 6,960 of them
registers, and missed its own estimate of the layout by 3 ps. The floorplan swapped every
flop for its scan twin, and the chains were stitched after global placement, 16 chains of
435 flops.

::

   Note: [FLOW-040] 27504 cells, 6960 of them registers, area 5139.8; the clock of 833 ps is missed by 3 ps
   slice scan: 6960 flops in 16 chains
   slice 3_place cells: 31131 placed (6960 registers, 9771 buffers and inverters, 1246 SLVT = 4.0%), 2947 taps, 13 macros
   slice 3_place area: cells, taps and macros 6283 um2 over a core of 10908 um2, utilization 57.6%

Placement met setup with ideal clocks and left hold to the repair after the clock tree. The
placed count is 59% of the 52,500 cells that the specification planned per slice, so the
slice is far smaller than the first estimate. The outline was already sized from the
synthesized area (see *Slice outline sized for the placed slice*).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan
     - Synthesis
     - 3_place
   * - Cells without taps
     - 52,500
     - 27,504
     - 31,131
   * - Registers
     - 8,230
     - 6,960
     - 6,960
   * - Buffers and inverters
     - -
     - -
     - 9,771
   * - Setup WNS (est.)
     - -
     - -3 ps (estimate of the layout)
     - +32.6 ps
   * - Hold WNS (est.)
     - -
     - -
     - -13.3 ps, TNS -2,279.3 ps
   * - Utilization
     - 61.4%
     - 49.5%
     - 57.6%

Not checked in this run: the clock tree, routing and sign-off. The synthesis was run again
before the final layout (27,381 cells, 6,959 registers), so the one-register difference
belongs to the RTL of that time.
