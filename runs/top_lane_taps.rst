=========================================
Top bump pins and lookup lane taps
=========================================

Both runs below were made on 2026-12-23 from the same synthesized top and the same
slice views (the slice routed at 20:21), on four threads, with the detailed router
bounded to 12 rounds. Run 10 went through ``make top-route``; run 11 through the same
target with ``TOP_BUILD`` set to a scratch folder and ``TOP_LANE_TAPS = 1``.

Bump pins on their straps (run 10)
==================================

Run 9 ended with 529 router violations, 111 of them "port not drawn" on M9. Every bump
of the grid was a 16 um square pin on M9, and the M9 strap under it is 4 um wide, so most
of each pin had no metal under it. The bump hook now draws each pin as the part of its
pad that lies on the rail's strap (4 x 16 um), and stops if a bump has no strap of its
rail under it. The supplies are still fed at the bumps alone: 63 VDD and 48 VSS pins.

Placement, tree and global route are those of run 9, since only the supply pins moved.
The detailed route ended with 418 violations, the same as run 9 less the 111 pin
violations, and with the same slack (-53.0 ps setup at SS, -31.0 ps hold at FF).

Lookup lane taps (run 11)
=========================

The congestion map of run 9 (``congestion.rpt`` binned by 25 um) put a third of the
global route's overflow in the first 20 um of the spine beside the slices, between the
south slices' lane pins and the north slices' lane pins, at up to 3,400 tracks a bin:

::

   y \ x     100    125    150         250    275    300
     100     355   3372     39          59   3402    718
      75     333   3129    124         205   3336    781

Every lookup lane reaches the same pin of all four slices. The placer's buffering gives
each side one net for the south and the north slice, and its shortest tree runs along
the slice edge from one slice's pins to the other's. About 1,240 lane wires on each side
then share the edge with the south slice's drain bus.

Run 11 gave each slice's lane pin a buffer of its own (4,940 in all), placed after global
placement at the pin's height and 20 to 60 um into the spine, deeper for pins higher up
the edge, so that the wire from a tap to its pin is one horizontal run and the vertical
wire between the two taps of a side stands inside the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 10 (no taps)
     - Run 11 (taps)
   * - Placed setup, SS (est.)
     - -9.8 ps
     - -8.5 ps
   * - Setup after the tree (est.)
     - +37.9 ps
     - +38.4 ps
   * - Global route overflow
     - 59,472
     - 45,780
   * - Die above what detailed routing can fill
     - 3.2%
     - 2.2%
   * - Tightest area
     - (131.1, 104.9), beside the west slices at the channel
     - (302.1, 198.4), the north-east slice's corner at the band
   * - Setup and hold at global route (est.)
     - -293.4 ps, -105.2 ps
     - -312.9 ps, -177.9 ps
   * - Router violations after 12 rounds
     - 418 (85 dead ends)
     - 444 (188 dead ends)
   * - Detailed route stage
     - ends
     - stops: the flow finds unrouted nets

The taps emptied the spine edges (the bins above fell to 500 to 900 tracks), but the
detailed route ended worse, with more dead ends and open nets, and most of its leftover
violations lie where the band meets the spine at the north slices' corners, where both
runs have them. The taps are therefore off (``TOP_LANE_TAPS = 0``), and the band corners
are the next place to work on.

Global-route timing in both runs is set by the clock, not only by the data path. At the
tree, with placement parasitics, the spine registers and the L1 output registers are
clocked within 10 ps of each other (about 379 and 370 ps). With the global route's
detoured wires, the gated branches of the spine registers arrive at 552 to 646 ps and the
L1 output registers at 398 to 437 ps, so the spine-to-bank paths lose up to 200 ps to
skew there. The routed top does not show this loss in full (-53.0 ps).
