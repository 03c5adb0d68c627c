===============================
Sabalpalm-STB Integration Notes
===============================

Sabalpalm-STB is delivered as one hard block, ``stb_top``, of 433 x 333 um
in ASAP7, which contains four placed copies of the hardened slice
``stb_slice`` and 52 SRAM macros. It runs at 1.2 GHz on ``clk``, with a
register port on its own 250 MHz clock. These notes give what you need to
place and connect the block in the core. Port behaviour is given in
*Sabalpalm-STB Interface*, and the design in *Sabalpalm-STB Specification*.

Hand-off views
==============

``make handoff`` builds every view from a clean checkout and writes it to
``build/handoff/``. The slice views are there as well, for flat timing and
for reviews of the slice alone.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - Files
     - Contents
   * - Layout
     - ``stb_top.gds``
     - Merged GDS of the block, slices and macros included.
   * - Abstract
     - ``stb_top.lef``, ``stb_slice.lef``
     - Outline, pins, obstructions on M1 to M7, and the supply pins.
   * - Timing
     - ``stb_top_slow.lib``, ``stb_top_fast.lib``, and the same for
       ``stb_slice``
     - Liberty at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
       corner (FF) for hold.
   * - Netlist
     - ``stb_top.v``, ``stb_slice.v``
     - Routed netlists, with ``stb_top`` instantiating ``stb_slice`` four
       times.
   * - Parasitics
     - ``stb_top.spef``, ``stb_slice.spef``
     - Extracted from the routed layouts.
   * - Constraints
     - ``stb_top_func.sdc``, ``stb_top_shift.sdc``, ``stb_slice_func.sdc``,
       ``stb_slice_shift.sdc``
     - One set per mode. The slice files carry its port budgets.

Every figure in these views that depends on the SRAM macros rests on their
abstract model, which has a single typical Liberty view. Treat such figures
as estimates.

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
has none.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Pins and order
     - Layers
   * - North
     - ``l1_bank0`` to ``l1_bank7`` from west to east, 682 pins per bank in
       about 54 um each. The ready pin of each bank is at the end of its
       group nearest the center of the edge.
     - M5 and the free M7 tracks
   * - South
     - Within the middle 137 um (x 148 to 285): ``retire0``, then the fence
       pins, ``clk`` and ``rst_n`` at the center, then ``retire1``.
     - M5 and the free M7 tracks
   * - West
     - Within the north 100 um (y 233 to 333): the register port with
       ``reg_clk`` and ``reg_rst_n``, and the scan ports.
     - M4 and M6

Place the block so that the L1 banks lie to its north in the same order, and
the store queue to its south. The bank-ready inputs are late (415 ps into the
cycle), so keep the wire from each bank to its ready pin short.

Routing over the block
======================

The block routes signals on M1 to M7. Every third M7 track is kept free over
the whole block for core buses that cross it. With the M7 tracks at
x = 0.016 + 0.064n um from the west edge of the block, the free tracks are
those with n a multiple of 3. The block has no other wire on them, and you
may route over the block on those tracks only. M8 and M9 are power layers of
the block and carry no signals.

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
arrives at the port five cycles later, or six if the spare drain stage is
used. The port never waits. Each bank must therefore lower its ready while it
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
listed with its figure and cause in ``signoff/pending``, and the views in
``build/handoff/`` come from the best routed database.
