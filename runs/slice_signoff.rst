==============
Slice sign-off
==============

The routed slice of 10:05 was taken to GDS and signed off whole for the first time. You
make the final stage with ``make -f tools/slice.mk slice-final``. It copies the routed
database to the fill stage (the platform uses no metal fill), runs the flow's final
report and streams the GDS from the final DEF with KLayout. The arrays have no layout and
stay empty cells in the GDS. The final report reads the extracted parasitics into the
slow and the fast corner separately, because the flow's own report reads them once.

Every stamp of the earlier stages matched its inputs, so the run at 15:54 made only the
final stage, in 25 seconds. The layout is unchanged from the routed slice, and the
abstract views of 15:02 still describe it.

::

   [WARNING] LEF Cell 'fakeregfile_32x46' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout
   worst slack max 30.5
   worst slack min 7.6

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Time
     - Command
     - Result
   * - 15:54
     - ``make -f tools/slice.mk slice-final``
     - ``6_final`` DEF, GDS and database
   * - 15:55 to 16:28
     - ``signoff run signoff/stb_slice.toml -j 4 --out build/signoff-slice``
     - FAIL, 21 passed, 7 failed
   * - 16:49 to 17:01
     - ``... --only power,ir --out build/signoff-slice-ir``
     - both pass
   * - 17:12 to 17:22
     - ``... --only equiv,rtl,structure --out build/signoff-slice-logic``
     - all three pass
   * - 17:30 to 17:52
     - ``... --only timing,macros --out build/signoff-slice-timing``
     - all nine pass, figures unchanged

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Whole run, 15:55
     - After the fixes
   * - lock, design, size, crossings
     - pass
     - not run again
   * - bench, coverage
     - pass (15 runs, 3 of 3 coverage items)
     - not run again
   * - gatesim
     - fail, 24 of 24 items
     - pending
   * - mutants
     - fail, 25 of 30 caught (83.3%), control 14 of 20 (70%)
     - pending
   * - equiv, rtl
     - fail, 6,959 registers and 16 scan outputs differ
     - pass, with ``scan_en`` held at 0
   * - structure
     - fail, ``scan_mode`` unread
     - pass, listed
   * - placement, grid
     - pass, 33,377 cells, 60.5% utilization
     - not run again
   * - macros
     - pass, 7 of 7
     - pass, 7 of 7, with the new array view
   * - routing
     - pass, 0 violations, 305,646 um of wire
     - not run again
   * - power
     - pass, 112.6 mW, of which arrays 101.6 mW
     - pass, 26.8 mW, of which arrays 15.8 mW
   * - ir
     - fail, VDD 1.05%, VSS 1.23% (at most 1.0%)
     - pass, VDD 0.37% (2.6 mV), VSS 0.31% (2.2 mV)
   * - drc
     - pass, 0 judged markers, 27,134 in stock rules
     - not run again
   * - lvs
     - pass, 7 of 7
     - not run again
   * - slack
     - pass, setup +36.4 ps (func, SS), hold +7.4 ps (FF)
     - pass, the same slack
   * - clocks, electrical, sdc, constrained, exceptions, corners, parasitics
     - pass, skew 45.8 ps, clock slew 28.3 ps, port skew 24.4 ps
     - pass
   * - record
     - error, no row for the slice
     - pending
   * - antenna, frozen, rebuilt, levels, goals, faults
     - N/A
     - N/A

Slack and power figures that involve the arrays rest on their typical-only Liberty and the
planned 1.2 mW for each array, so they are estimates.

Static drop
-----------

The drop peaked at the arrays, 7.4 mV on VDD and 8.6 mV on VSS at array 7, with every
array worse than any cell. The power check had counted 7.8 mW for each array, because
the stock array Liberty gives each clock pin 1.345 pJ an edge, about 6.5 mW an array at
1.2 GHz, and sign-off adds the planned 1.2 mW to that. The section Power grid of the
*Sabalpalm-STB Specification* takes the whole array at 1.2 mW (15.6 mW a slice), so the
stock figure is a placeholder and not a second share.

Sign-off now reads the arrays through a copy of the stock Liberty without internal power
and leakage, written by ``make -f tools/slice.mk slice-macro-lib`` to
``build/slice/views``. Its timing arcs are those of the stock view. The supplies are fed
over the 21 M6 pin straps of each net, as the slice is fed from the top's grid, and the
grid was not changed.

Logic checks
------------

The scan flops and chains are added in the layout, so equivalence failed on every
register until the configuration declared them. The scan ports are now listed as
inserted, with ``scan_en`` held at 0. ``scan_mode`` is unread in the slice, because it
serves only reset synchronizers and the slice has none. The RTL proof leaves 55 of 23,018
points, all in the drain check bits, to 20,000 random cycles.

Whole run after the fixes
-------------------------

The whole sign-off was run again at 18:31 with ``--record``, after the L1 model of the
testbench had learnt to judge writes only once the first reset has reached the output
registers (gate-level runs start from random register values), and after the mutant
runs had been made stricter. It passed every check, and its figures were written to
``runs/signoff.csv``.

::

   PASS  gatesim      24 of 24 items passed, 2284 s
   PASS  drc          3 of 3 items passed, 2291 s
   PASS  mutants      2 of 2 items passed, 2417 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +36.4 ps (est.)
   * - Hold slack, FF
     - +7.4 ps (est.)
   * - Power
     - 26.8 mW (est.)
   * - Static drop
     - VDD 0.37%, VSS 0.31%
   * - Wire length
     - 305,646 um
   * - Cells at synthesis
     - 27,368

DRC ran on 36 of the 130 windows of the die, as the command draws them, and 27,134
markers in 11 rules that stock blocks also break were not judged. No hold was missed, so
no ECO stage was needed.
