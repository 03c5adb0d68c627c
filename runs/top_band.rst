========================
Top band and cell spread
========================

The first global route of the top overflowed by 78,621 tracks (``top_global_route``).
The congestion map of that run, binned by 25 um, put about two thirds of the overflow in
the band over the spine, where the crossbar gathers, and the rest in the spine along the
pin edges of the slices, where 1,608 repair buffers stood within 17 um of the pins. The
band to the west and east of the spine was nearly free of overflow.

The crossbar gathers over the spine because each of its multiplexers has four inputs
from the drain buses, which come up the spine, and one output to a bank. Placed there,
about 2,700 bank outputs leave it to each side, and wires inside it run the whole width of
the spine. The placer packs it at the target density, so it took about 70 um of the band's
height and the rest of the band stayed unused.

Each variant below was placed from the same netlist and slice views and routed once
globally before the clock tree (``make top-early-route`` with ``TOP_BUILD`` set to a
scratch folder). Overflow is the router's total in tracks, and setup is the placed worst
slack at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 6 44 18 14 18

   * - Run
     - Change against the first route
     - Die (um)
     - Setup (ps)
     - Overflow
   * - A
     - 6 um strip free of cells along each pin edge
     - 387.5 x 298.1
     - -35.0
     - 75,033
   * - B
     - A, and each bank's crossbar held under its pins
     - 387.5 x 298.1
     - -38.6
     - 254,263
   * - C
     - A, band 160 um
     - 465.4 x 358.0
     - -123.4
     - 64,385
   * - D
     - A, band 130 um
     - 426.5 x 328.1
     - -20.8
     - 66,997
   * - E
     - band 130 um, 10 um strip, padding of 4 sites
     - 426.5 x 328.1
     - -4.5
     - 38,779
   * - F
     - E with the band at 100 um
     - 387.5 x 298.1
     - -53.7
     - 72,712
   * - J
     - E at density 0.30
     - 426.5 x 328.1
     - -3.1
     - 37,932
   * - N
     - J, arbiter region 60 um wide, stronger swelling of congested cells
     - 426.5 x 328.1
     - -1.4
     - 33,567

Run B shows that a crossbar under the banks costs far more than one over the spine,
because all four drain buses then run the width of the band. A taller band alone (C, D)
helps little, since the crossbar stays as compact as before. Padding helps only where
there is room for it (E against F), so both the 130 um band and the padding are kept.
The 160 um band placed 123 ps short on the bank ready paths, whose pins lie farther from
the arbiter on a wider die. Runs G, H, K, L and O (a deeper bank register region,
more padding, a 16 um strip, density 0.38, swelling to a factor of 8) gave 32,815 to
49,252 tracks, none with both less overflow and met placed timing than N.

Run N's settings are now the top's, and the die is 426.492 x 328.050 um with a spine of
181.116 um. This is close to the die first planned, which the smaller slice had let
shrink. The flow's global route of that placement, with its 30 rounds of congestion
repair, still left 44,035 tracks over, with 3.3% of the die above what detailed routing
can fill (against 11.2% before).

::

   Total         13474736       5252408           38.98%            10 /  9 / 44035
   [INFO GRT-9011] Tightest area (289.6, 104.9) (291.8, 107.2) um: 140% of what detailed routing can fill; 3.3% of the die is above 100%.

Timing on that global route, without the incremental repair that the flow had turned
off, was -276.4 ps at the bank 0 and bank 7 output registers. The worst path leaves a
slice drain pin with 49 fF of wire before the first buffer (slew 572 ps) and then passes
four small buffers on detoured wire, so it is a repair and congestion miss rather than
logic depth.

The spine register of each drain bus then took the spare drain cycle (run 8), so that the
slice-to-crossbar wire and the crossbar-to-bank wire each have a cycle. Its 2,724 flops
raised the global-route overflow to 61,430 tracks, and the worst setup path, now from a
spine register through the crossbar to bank 0, missed by 150.0 ps on 13 small buffers in
a row (828 ps of data path for about 350 um). Run 9 moved the first M7 strap pair off the
west edge, where its via stacks had shut in 66 M6 pins of the register port and scan at
the first detailed route, and its global route left 59,472 tracks over and missed setup
by 293.4 ps and hold by 105.2 ps before the router's repair.
