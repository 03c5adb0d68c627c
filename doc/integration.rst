===============================
Sabalpalm-STB Integration Notes
===============================

Sabalpalm-STB is delivered as one hard block, ``stb_top``, of 426.492 x 328.050 um
in ASAP7, which contains four placed copies of the hardened slice
``stb_slice`` and 52 SRAM macros. It runs at 1.2 GHz on ``clk``, with a
register port on its own 250 MHz clock. These notes give what you need to
place and connect the block in the core. Port behaviour is given in
*Sabalpalm-STB Interface*, and the design in *Sabalpalm-STB Specification*.

Hand-off views
==============

``make handoff`` writes every view to ``build/handoff/``. It reads the final
databases of both levels and builds them first when they are missing, so you
can run it from a clean checkout. The slice views are there as well, for flat
timing and for reviews of the slice alone. ``MANIFEST.txt`` lists each view
with its size in bytes and its SHA-256 digest.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - Files
     - Contents
   * - Layout
     - ``stb_top.gds``
     - GDS of the block with the slice GDS merged in. The 52 arrays
       (``fakeregfile_32x46``) are empty cells in it, because their abstract
       model has no layout, so you must merge the memory's own layout in
       their place.
   * - Abstract
     - ``stb_top.lef``
     - Outline, signal pins, and the VDD and VSS pins as the 16 um bump pads
       on M9. The obstructions cover the whole block on M1 to M6, M8 and M9,
       and on M7 every track except the free ones (see "Routing over the
       block").
   * - 
     - ``stb_slice.lef``
     - Outline, signal pins on M4 and M6, supply pins on M6, and
       obstructions over the whole slice on M1 to M6.
   * - Timing
     - ``stb_top_slow.lib``, ``stb_top_fast.lib``, and the same for
       ``stb_slice``
     - Liberty at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
       corner (FF) for hold, in functional mode.
   * - Netlist
     - ``stb_top.v``, ``stb_slice.v``
     - Final netlists, with ``stb_top`` instantiating ``stb_slice`` four
       times. Tap, fill and decap cells are left out.
   * - Parasitics
     - ``stb_top.spef``, ``stb_slice.spef``
     - Extracted from the final layouts with the kit's extraction rules. The
       top's file holds the top's nets, and you read the slice's once for
       each of ``u_slice0`` to ``u_slice3``.
   * - Constraints
     - ``stb_top_func.sdc``, ``stb_top_shift.sdc``, ``stb_slice_func.sdc``,
       ``stb_slice_shift.sdc``
     - One set per mode. The slice files carry its port budgets.

Each timing model is written in a session of its own, with only its corner
loaded, from the functional SDC without its ``set_driving_cell`` line. A
driving cell on the clock port would otherwise be counted into every arc. The
clock insertion of the block is inside the arcs. The models leave out the
exceptions that the SDC gives with ``-to`` or ``-through``, which are the
bounds between ``clk`` and ``reg_clk`` and the false paths of the scan ports,
so these paths can read tighter than in the SDC. Time the crossings and the
shift mode from the netlists, SPEF and SDC files.

The SDC files take their port budgets from the mean clock arrival with the
procedures of the sign-off tool (``source /opt/signoff/sdc.tcl``). You must have
that file or give the budgets another way.

Every figure in these views that depends on the SRAM macros rests on their
abstract model, which has a single typical Liberty view. This includes both
levels' Liberty arcs through the arrays and the macro power below. Treat such
figures as estimates.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Signal
     - Functional mode
     - Notes
   * - ``clk``
     - 1.2 GHz (833 ps)
     - The timing views assume 25 ps setup and 8 ps hold uncertainty. The
       clock root enters at the south center of the block.
   * - ``reg_clk``
     - 250 MHz
     - Asynchronous to ``clk``. Every crossing is synchronized inside the
       block, so no timing relation between the two clocks is needed.
   * - ``rst_n``
     - Active low
     - Asynchronous. Hold it low for at least 40 ``clk`` cycles.
   * - ``reg_rst_n``
     - Active low
     - Asynchronous. Hold it low for at least 8 ``reg_clk`` cycles.

In scan shift you drive both clocks at 200 MHz. Each reset may be applied
alone or with the other, and *Sabalpalm-STB Interface*, section "Resets",
gives what the ports do meanwhile. The timing views assume that every input
is driven by a ``BUFx4_ASAP7_75t_L`` and that every output drives 10 fF.

Pins
====

All signal pins lie on the north, south and west edges, and the east edge
has none. The positions below are the pin centers, in um from the south-west
corner of the block.

.. list-table::
   :header-rows: 1
   :widths: 12 62 26

   * - Edge
     - Pins and order
     - Layers
   * - North
     - ``l1_bank0`` to ``l1_bank7`` from west to east over the whole edge
       (x 0.549 to 425.964), 682 pins per bank in a group about 52 um wide
       on a pitch of 53.3 um. In banks 0 to 3 the order from the west is
       data, check, mask, addr, valid and ready, and in banks 4 to 7 it is
       the reverse, so the ready pin of each bank is at the end of its group
       nearest the center of the edge.
     - M3 and M5
   * - South
     - Within the spine between the slices (x 124.749 to 301.740):
       ``retire0`` (data, mask, addr, valid, ready), ``clk`` (x 212.748) and
       ``rst_n`` at the center, ``fence_valid``, ``fence_ready``, then
       ``retire1`` (ready, valid, addr, mask, data).
     - M3 and M5
   * - West
     - Within the north band (y 200.172 to 325.788), from the south:
       ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[87]``, the
       ``scan_out`` bus, ``reg_rst_n``, ``reg_clk``, ``reg_req``,
       ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack`` and
       ``reg_rdata``.
     - M4 and M6

Place the block so that the L1 banks lie to its north in the same order, and
the store queue to its south. The bank-ready inputs are late (415 ps into the
cycle), so keep the wire from each bank to its ready pin short.

Routing over the block
======================

The block routes its signals on M2 to M7, and the slices inside it on M2 to
M6. Every third M7 track is kept free over the whole block for core buses that
cross it from north to south. With the M7 tracks at x = 0.016 + 0.064n um from
the west edge of the block, the free tracks are those with n a multiple of 3,
which gives 2222 tracks 0.192 um apart. The block's router has no track there,
so no wire of the block runs on them. The M7 power straps stand on the
block's own tracks in VDD and VSS pairs, the first at x = 1.616 and 1.680 um
and then every 3.072 um. You may route over the block on the free tracks
only, and ``stb_top.lef`` leaves exactly those open on M7. M8 and M9 are
power layers of the block and carry no signals.

Power
=====

The block has an M8 and M9 power mesh for VDD and VSS. Connect it to the
core's bumps, VDD and VSS each on a 50 um pitch, which land on the block's M9
straps. The block's static drop analysis models each bump as a 16 um pad on
an M9 strap and counts from the bumps, so the drop from the package to the
bumps is yours. Inside the block the 3% limit is split, with 2.0% for the
top and 1.0% for each slice, at 1.2 mW per macro (an estimate from the
abstract SRAM model).

L1 ready rule
=============

A high ``l1_bank{b}_ready`` allows one grant in that cycle, and the write
arrives at the port six cycles later. The port never waits. Each bank must therefore lower its ready while it
can still take six more writes. The exact rule is in *Sabalpalm-STB
Interface*, section "Bank ready".

Scan
====

The block has 88 scan chains of at most 600 flops each, with full scan and
clock gating.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mode
     - Settings
   * - Functional
     - ``scan_mode`` = 0, ``scan_en`` = 0.
   * - Scan shift
     - ``scan_mode`` = 1, ``scan_en`` = 1, ``clk`` and ``reg_clk`` at
       200 MHz. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
       Chains 0 to 63 lie in the slices (16 each), 64 to 86 in the top on
       ``clk`` and 87 in the top on ``reg_clk``.

With ``scan_mode`` at 1 both resets act straight from their pins. The scan
ports are timed at 200 MHz with a quarter of the period for the tester at
each side.

Sign-off status
===============

Sign-off is in progress. Until it passes at both levels, each open check is
listed with its figure and cause in ``signoff/pending``. The views in
``build/handoff/`` come from the final databases as they stand, so check the
list before you take a figure from them.
