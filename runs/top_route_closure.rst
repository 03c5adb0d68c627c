=======================
Top routing and repair
=======================

Every run below was made on 2026-12-24 from the synthesized top and the slice views of
2026-12-23, on four threads, with the detailed router bounded to 12 rounds and called a
second time. Runs 15 to 18 went through ``make top-route`` with ``TOP_BUILD`` set to a
folder of their own; run 19 is the same target and ``make top-eco`` in ``build/top``.
Slack is the flow's own report on extracted wires, setup at the slow corner and hold at
the fast corner.

Causes
======

Run 12 ended with 118 router violations after both calls. They lay in four places, and
the layout showed a cause for each:

- 16 M5 spacing markers along the south edge, between retire pins and the via stacks of
  the M7 strap pairs on the edge rail. On the north edge the grid had left out the
  stacks that pins stood in the way of: the top rail had 3 stacks, which was the 8.6% VDD
  drop on the top row.
- Shorts on M3, M5 and M7 at the channel's mouth beside the east and west slices
  (about 300, 105 and 140, 70 um). The cell-free strip along each slice's pin edge
  stopped at the slice, so the gap at the channel drew repair buffers into the lookup
  lane wires that run between the south and the north slice.
- M2 shorts and end-of-line markers in the band just above the north slices' pin
  corners (about 120 and 310, 200 to 260 um). The north slices' drain spine registers,
  681 each, were placed there, over the band's corner, together with some 400 hold
  buffers and 400 repeaters, and every drain wire turned the corner to reach them.
- A cluster at the west slice's drain spine registers in the spine (about 140, 70 um).

Fixes
=====

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 12 22

   * - Run
     - Change
     - Overflow
     - DRC
     - Setup / hold (ps)
   * - 12
     - Before
     - 59,748
     - 118
     - -53.0 / -31.0
   * - 15
     - Edge pins 0.12 um clear of the strap columns, VSS bumps in the VDD rows, scan port
       and scan_mode buffers, pin strip run on past the channel
     - 49,611
     - 188
     - -33.8 / -5.3
   * - 15b
     - 15 with a 14 um strip
     - 43,545
     - 147
     - -74.9 / -0.9
   * - 16
     - 15 with the north slices' spine registers in regions beside their drain pins
     - 54,438
     - 25
     - not reported
   * - 16b
     - 15 with every slice's spine registers in such a region
     - 49,605
     - 0
     - -110.8 / +2.9
   * - 18
     - 16b with a slew margin of 25% in the repairs before routing
     - 47,848
     - 0
     - -108.6 / -7.1

Overflow is the global route's, as the incremental router states it. Run 15 removed the
south edge markers and the channel knot, and the north rail now has 139 via stacks;
what was left sat in the band above the north slices. Run 16 moved the north slices'
spine registers into 20 um regions beside their drain pins and cut the count to 25; run
16b did so for all four slices and routed clean, and run 19 repeats it exactly. Run 16
was stopped by removing its folder while the router wrote its report, so its slack is
not known. Run 18 kept 1,681 pins over the slew limit after routing against 1,867 in run
16b, and was not kept.

The regions cost setup at routing: the south spine registers now sit 100 um lower, and
the paths from them through the crossbar to the far banks (bank 0 from slice 2, bank 7
from slice 0) missed by up to 110.8 ps on the routed wires.

Repair after routing
====================

The repair stage (``make top-eco``) extracts the routed top, repairs it in rounds, routes
each round and extracts again, and takes back a round that adds router violations or
loses a met check. It runs once under the functional constraints and once under the
shift constraints, for the scan paths' hold.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Figure
     - Run 19 routed
     - Run 19 repaired
   * - Setup at SS, func
     - -110.8 ps (TNS -2,015)
     - -1.1 ps (TNS -2.3)
   * - Hold at FF, func
     - +2.9 ps
     - +6.3 ps
   * - Hold, shift (slow and fast)
     - -37.7 ps, after the functional session
     - +5.2 ps
   * - Router violations
     - 0
     - 0
   * - Pins over the slew limit at SS
     - 1,867
     - 1,709 (the repair's own count)

The functional session kept one round in three: its first round, which buffers for
slew and load, placed about 7,100 repeaters, most of which did not route and went back,
and the third lost setup. The same session with ``scan_en`` freed from its case
analysis, so that the scan enable tree's slews count, ended with 2,059 pins over the
limits and was not kept. The slew misses are therefore open: 798 scan enable pins of
the L1 output and spine registers, and data pins behind long repeater nets of the
crossbar.

Bump grid (run 20)
==================

Sign-off read run 19's VSS drop at 2.005% at the slices' supply pins, over the top's
2.0% share, with VDD at 1.41%; the nearest VSS bump stood 27 um from each slice's centre
and the nearest VDD bump 13 um. Run 20 set both rails' bump columns a quarter pitch
either side of the south-west slice's centre, with a row through it. Placement and
routing came out exactly as in run 19, and the repair ended at -5.4 ps setup in the
flow's report with no router violation. The grid then holds 48 bumps on each rail
instead of 63 and 56, and sign-off's drop check read VDD at 2.43% at slice 2 (2.37% at
slice 0), so the slice's distance to its nearest bump is not what sets its drop, and
run 20 was not kept. Its VSS figure was not read, since the check was stopped once VDD
was known. The VSS miss of run 19 stays open.

