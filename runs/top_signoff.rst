==================
Top sign-off runs
==================

The top was judged on 2026-12-23 by ``signoff run signoff/stb_top.toml`` on four threads,
in parts with an out folder each, while its layout still misses. The slice's whole run of
the same evening (``build/signoff/stb_slice``) ended SIGNOFF PASS with 28 checks passed,
and its figures agreed with ``runs/signoff.csv``.

First layout run (run 10)
=========================

Run 10 is the top with the bump pins on their straps: 418 router violations, -53.0 ps
setup and -31.0 ps hold in the flow's own report. Every check but bench, coverage,
mutants, gatesim and drc was run (``--out build/signoff/stb_top-layout``, 22:11), and
gatesim alone beside it (``--out build/signoff/stb_top-gatesim``). The drc check was not
run on the top, because it takes most of a whole run and the layout still has router
shorts. Bench, coverage and mutants of the top run in CI and passed there.

::

   PASS  size         2 of 2 items passed, 48 s
   FAIL  structure    5 of 6 items passed, 54 s
           fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[10], ...
   PASS  design       14 of 14 items passed, 68 s
   FAIL  crossings    1 of 2 items passed, 118 s
           fail unlisted/func: 3811 crossings with no [[crossing]] entry: ...
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  rtl          6 of 6 items passed, 142 s
   PASS  grid         7 of 7 items passed, 420 s
   PASS  macros       7 of 7 items passed, 455 s
   PASS  parasitics   3 of 3 items passed, 1106 s
   FAIL  electrical   6 of 13 items passed, 1106 s
           fail slew/func/SS: 868 pins over; worst u_slice2/scan_mode 1.257 ns (at most 0.32), ...
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[83], scan_in[87], scan_out[87]
   FAIL  slack        38 of 45 items passed, 1107 s
           fail setup/func/SS: -0.02898 ns (at least 0), g_spine[0]...spine_data[194] to g_bank[7]...l1_data[194]/D; 11 of 28700 endpoints miss
           fail hold/func/FF: -0.029869 ns (at least 0), g_bank[4]...l1_data[510]/QN to g_bank[5]...l1_addr[17]/SI; 34 of 28664 endpoints miss
           fail hold/shift/SS: -0.040305 ns (at least 0), scan_in[83] to g_bank[0]...l1_data[454]/SI; 4 of 28752 endpoints miss
   PASS  corners      11 of 11 items passed, 1107 s
   PASS  power        4 of 4 items passed, 1200 s
   FAIL  ir           0 of 2 items passed, 1815 s
           fail drop/VDD: 8.5646 % (at most 2), 60 mV at _042608_ (4.185, 328.05)
           fail drop/VSS: 2.19 % (at most 2), 15.3 mV at u_slice0 (61.344, 50.664)
   FAIL  clocks       13 of 16 items passed, 2264 s
           fail port_skew/func/SS/clk: 0.052728 ns (at most 0.04165), g_bank[5]...l1_data[398]/CLK at 0.4487, mean 0.3959
   PASS  exceptions   3 of 3 items passed, 2264 s
   PASS  constrained  19 of 19 items passed, 2264 s
   PASS  sdc          21 of 21 items passed, 2270 s
   FAIL  lvs          6 of 7 items passed, 2546 s
           fail shorts: 117 shorts: _000858_ to _006121_, _014338_ to _015326_, ...
   PASS  gatesim      24 of 24 items passed, 323 s

What each miss means and what was done about it:

- structure and crossings were configuration gaps: the top's sign-off configuration had no
  entry for the register bridge's crossings, the two resets, the slices' scan inputs or
  the write-data bits above the widest register field. With those entries, both checks
  pass on the same layout (``--out build/signoff/stb_top-cdc``: structure 7 of 7,
  crossings 9 of 9; the scan inputs' entry is static and is taken on its reason).
- ir: the VDD drop lies only along the top row of cells, whose rail lay on the die's
  north edge, half outside it, and had three via stacks to M7 (the sign-off's current
  file shows three M2 to M3 connections on that rail against hundreds on the others).
  The rows now stop one row below the edge, and the top rail, now VSS, has 696 vias. The
  VSS drop of 2.19% at the slices' supply pins is the grid's own: VSS has 48 bumps and
  VDD 63, since the half-pitch offset of the VSS pattern leaves a row and a column off
  the die.
- slack: the sign-off's extracted timing is better than the flow's report (-29 ps against
  -53 ps setup). The setup misses are the spine-to-bank paths to the far banks, the hold
  misses the scan paths between L1 output registers and the paths from the scan inputs.
  The flow repairs hold only after the clock tree.
- electrical: the slew misses are long nets that the flow does not repair after the
  global route (spine register inputs from the slices' drain pins, the scan enable tree
  of the spine registers, crossbar inputs), and ``scan_mode`` to the slices, which is
  held by case analysis and so is not buffered by the flow's port buffering.
- clocks: the L1 output registers' clock arrivals spread 53 ps from their mean, over
  the 41.65 ps that the port budgets allow, since the tree builder balances the gated
  branches of the banks only coarsely.
- lvs: the 117 shorts are the router's.

Run 12
======

Run 12 adds the router's second call (118 violations). It was judged at 23:35 with every
check but coverage, mutants and drc, and with ``--record``, which wrote the top's first
rows of ``runs/signoff.csv`` (``--out build/signoff/stb_top``):

::

   SIGNOFF FAIL stb_top (not signed off): 20 passed; failed: routing, ir, lvs, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run:
   coverage, mutants, drc
   figures: bench_stores_per_cycle=2 bench_retire_latency_cycles=6
   bench_drain_latency_cycles=6 synth_cells=39621 die_area_um2=1.3991e+05
   cell_area_um2=9964.1 wire_length_um=3.2753e+06 power_mw=159.76 period_ns=0.833
   setup_slack_ns=-0.029313 hold_slack_ns=-0.04031

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Run 10
     - Run 12
   * - structure, crossings
     - fail (entries missing)
     - pass
   * - routing
     - 37 of 41 rule items fail
     - 88 shorts and 17 other markers
   * - lvs
     - 117 shorts
     - 84 shorts
   * - slack, setup at SS
     - -29.0 ps, 11 endpoints
     - -29.3 ps, 12 endpoints
   * - slack, hold at FF
     - -29.9 ps, 34 endpoints
     - -29.9 ps, 34 endpoints
   * - electrical, slew at SS
     - 868 pins over
     - 873 pins over
   * - ir
     - VDD 8.56%, VSS 2.19%
     - VDD 8.56%, VSS 2.19%
   * - clocks, port skew at SS
     - 52.7 ps
     - 52.6 ps
   * - goals
     - not measured (no bench)
     - pass
   * - gatesim, bench
     - gatesim pass
     - both pass

The second route call changed the shorts and little else. Each failing check stands in
``signoff/pending`` with its figure and cause. The drc check was not run on the top.

Flat timing
===========

``make flat-timing`` on run 12, with the routed top extracted by OpenROAD from its final
DEF and the slices as their routed netlists with extracted parasitics, the same in all
four positions (the same run on run 10 differed by under 1 ps):

::

   func slow setup wns -8.6 tns -8.8
   func slow hold wns 9.1 tns 0.0
   func slow setup crossing 50.2 u_slice0 lookup1_data in
   func fast hold wns -14.2 tns -19.0
   func fast hold crossing 5.8 u_slice0 drain_data out
   shift slow hold wns -61.5 tns -150.9
   shift fast hold wns -35.9 tns -86.9

Every path across a slice edge has positive slack in both modes at both corners; the
tightest are the lookup data into the slices (+50.2 ps setup) and the drain data out of
them (+5.8 ps hold at the fast corner). The misses are inside the top: one spine-to-bank
path (-8.6 ps), the scan path between L1 output registers (-14.2 ps), and the scan inputs
in shift mode (-61.5 ps). The slice's port budgets were not rebudgeted from this run:
every crossing meets, and a new budget would need a new slice layout and views, which
this round did not reach.

Run 19
======

Run 19 is the top with the spine registers beside their drain pins, routed with no
router violation and repaired after routing (see the run record of the top's routing
and repair). It was judged at 04:26 on 2026-12-24 with every check but coverage, mutants
and drc, and with ``--record`` (``--out build/signoff/stb_top``, 51 minutes):

::

   SIGNOFF FAIL stb_top (not signed off): 20 passed; failed: routing, lvs, slack,
   clocks; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults,
   record; not run: coverage, mutants, drc
   figures: ... cell_area_um2=10238 wire_length_um=3.0918e+06 power_mw=158.62
   period_ns=0.833 setup_slack_ns=0.014655 hold_slack_ns=0.005722

routing, lvs, slack and clocks failed only on their own pending rows, since nothing
under them failed any more ("nothing fails under the pending row ...: remove the row");
those rows are removed. Every other item of the four checks passed: no short, open or
rule marker, every pin on its net in the GDS, setup and hold met in both modes at every
corner, and the port registers' clocks within the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Run 12
     - Run 19
   * - routing
     - 88 shorts and 17 other markers
     - pass
   * - lvs
     - 84 shorts
     - pass
   * - slack, setup at SS
     - -29.3 ps
     - +14.7 ps
   * - slack, hold
     - -29.9 ps at FF, -40.3 ps shift
     - +5.7 ps
   * - clocks, port skew at SS
     - 52.6 ps over 41.65
     - pass
   * - electrical, slew at SS
     - 873 pins over, 3 ports unbuffered
     - 1,545 pins over, every port buffered
   * - ir
     - VDD 8.56%, VSS 2.19%
     - VDD 1.41%, VSS 2.005%

The slew misses are about 800 scan enable pins and the data pins behind long repeater
nets of the crossbar; the VSS drop is highest at the slices' supply pins, whose nearest
VSS bump stood 27 um away. Both stand in ``signoff/pending``.

``make flat-timing`` on run 19 (the routed top extracted across its whole final database,
slices as their routed netlists with extracted parasitics):

::

   func slow setup wns -1.1 tns -2.3
   func slow setup crossing 29.0 u_slice2 lookup0_data in
   func fast hold wns 0.3 tns 0.0
   func fast hold crossing 8.0 u_slice0 drain_mask out
   shift slow hold wns 15.2 tns 0.0
   shift fast hold wns 0.3 tns 0.0

Every path across a slice edge meets in both modes at both corners. The one setup miss
inside the top is the flow's own -1.1 ps path from slice 2's spine registers to bank 0,
which sign-off's extraction reads at +14.7 ps.

DRC of run 19
=============

The drc check alone was first started on run 19's GDS at 05:57 on 2026-12-24 on two jobs
and stopped unfinished. It was run again whole on 2026-12-24 from 08:06 (``--only drc
-j 4``, ``--out build/signoff/stb_top-drc19``, 54 minutes), on the 284 windows of 10 um
that it draws, a fifth of the die's 1,419:

::

   FAIL  drc          3 of 4 items passed, 3234 s
         fail rule/V7.M7.EN.1: 10 of 'Min. enclosure of V7 by M7 on at least two
         opposite sides : 11nm' at (296.53, 0.22) in stb_top, (293.46, 0.22) in
         stb_top, (290.38, 0.22) in stb_top and 7 more; stock blocks have none
         note: 297905 markers lie in 13 rules that stock blocks break too, and are not judged

The GDS held every wire, via, pin and cell of the database. The one rule beyond the
stock blocks' classes is V7.M7.EN.1, ten markers, all at y = 0.22 um: the first M8 strap
of the grid reached down to 0.2 um, past the ends of the M7 straps, so the last cut of
each M7 to M8 via array stood flush with the M7 strap's end. The stock classes were, by
count, V5.M6.AUX.2 (148,301), V7.M8.AUX.2, V4.M5.AUX.2, V3.M4.AUX.2, M4.S.5, M5.S.5,
LIG.S.4-5, M1.S.2, V2.M3.AUX.2, V0.S.1, M4.S.4, M4.S.3 and LIG.LISD.S.7. The windows'
own reports also hold markers of GCUT.AUX.1, M2 to M6 width and area rules and
V1.M2.EN.2 that the check does not count, at the windows' cut lines; they were not
studied further. Run 28 moves the first M8 strap 2 um off the edge.

Run 28
======

Run 28 is the top with the rebudgeted slice, the wider M8 straps and the scan enable tree
(see the run record of the top's limits, supply and port rebudget). The slice of run 23
was judged whole first (``signoff run signoff/stb_slice.toml -j 4 --record``, SIGNOFF
PASS with 27 checks passed; setup +27.7 ps, hold +5.4 ps, drop 0.74%, 0 DRC violations
on 36 windows). The top was judged at 09:37 with every check but drc and with
``--record`` (47 minutes):

::

   SIGNOFF FAIL stb_top (not signed off): 26 passed; failed: ir; open: electrical;
   not applicable: frozen, antenna, rebuilt, faults, record; not run: drc
   figures: ... synth_cells=39511 cell_area_um2=11045 wire_length_um=3.0621e+06
   power_mw=161.47 period_ns=0.833 setup_slack_ns=0.002142 hold_slack_ns=0.005784

ir failed only on its own pending row: VDD 0.97% and VSS 1.41% (at slice 0's supply
pins), under the top's 2.0% share, so the row is removed. Bench, coverage and mutants
passed at the top in this run too.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Run 19
     - Run 28
   * - slack, setup at SS
     - +14.7 ps
     - +2.1 ps
   * - slack, hold
     - +5.7 ps
     - +5.8 ps
   * - electrical, slew at SS
     - 1,545 pins over
     - 92 pins over (64 at TT, 53 at FF)
   * - ir
     - VDD 1.41%, VSS 2.005%
     - VDD 0.97%, VSS 1.41%
   * - power on the workload
     - 158.6 mW (est.)
     - 161.5 mW (est.)

The 92 slew misses are the inputs of the scan enable tree's five level-3 buffers (831 ps
at worst), on the root's net across the die, and 87 data pins behind long repeater hops
of the crossbar. They stand in ``signoff/pending``.

``make flat-timing`` on run 28:

::

   func slow setup wns -0.1 tns -0.1
   func slow setup crossing 40.5 u_slice2 lookup0_data in
   func fast hold wns 2.0 tns 0.0
   func fast hold crossing 14.7 u_slice1 drain_mask out
   shift slow hold wns 0.5 tns 0.0
   shift fast hold wns 2.0 tns 0.0

Every path across a slice edge meets in both modes at both corners, with more slack than
before the rebudget (+40.5 ps setup and +14.7 ps hold, against +29.0 and +8.0 on run 19).
The script fails on the one path inside the top at -0.1 ps, slice 0's spine register to
bank 7's L1 output register, which the flow's own report also reads at -0.1 ps and
sign-off at +2.1 ps.

DRC of run 28
=============

The drc check alone ran on run 28's GDS on 2026-12-24 (``--only drc -j 3``, ``--out
build/signoff/stb_top-drc``, 69 minutes), on the same 284 windows:

::

   PASS  drc          3 of 3 items passed, 4111 s
         note: the deck ran on 284 of the die's 1419 windows; --seed draws others
         note: 334045 markers lie in 15 rules that stock blocks break too, and are not judged

V7.M7.EN.1 is gone with the first M8 strap off the edge, and no rule beyond the stock
blocks' classes is broken in the windows drawn. The other four fifths of the die were not
checked; another --seed draws other windows.

Run 30
======

Run 30 is run 28's flow with the slew repair stage after routing (see the run record of
the top's limits, supply and port rebudget, section *Slew repair after routing*), built
from the floorplan by ``make -f tools/top.mk top-final``; it repeated run 28 exactly up to
that stage. Its flow report reads +2.0 ps setup and +5.7 ps hold with no router
violation, and a clean-clone run of ``.ci/run`` on the same commit passed.

The first whole run of the top on it (``signoff run signoff/stb_top.toml -j 4
--record``, 16:29 to 18:20 on 2026-12-24, drc included) read:

::

   SIGNOFF FAIL stb_top (not signed off): 28 passed; failed: levels; not applicable:
   frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=53.114 period_ns=0.833 setup_slack_ns=0.002382
   hold_slack_ns=0.005761

electrical passed with no pin over its limit in any corner (worst slew 309.8 ps at
SS, on a slice input pin), slack +2.4 ps setup and +5.8 ps hold, and drc passed on the
284 windows it draws. levels failed because the slice's GDS had been written again
at 16:25: a ``make handoff`` in the same checkout ran the slice's flow again from its
synthesis (its stage stamps had been made in another checkout), wrote the same layout
(DEF, netlist and views equal byte for byte to run 23's) into a GDS with new time stamps,
which no run of the slice had judged, and ran the top's final stage again on it. A
whole run started at 16:22 was stopped at 16:29, since those files were rewritten under
it, and started again. With levels failed, the
run counted none of the slices' power, so its power (53.1 mW) and its drop (VDD 0.81%,
VSS 0.81%) are the top's own and not figures of the block. The slice was then judged
again whole on that GDS (18:26 to 18:51, ``--record``): SIGNOFF PASS with 27 checks passed
and the same figures as run 23's judgement (setup +27.7 ps, hold +5.4 ps, 27.1 mW).

The top's levels, power and ir were then judged again in a run of their own
(``--only levels,power,ir -j 2 --record --out build/signoff/stb_top-levels``, 18:53 to
19:20): all three pass; levels reads the slice's run as PASS, power is 161.5 mW with the
four slices counted, and the drop is VDD 0.97% and VSS 1.41% at the south-west and
north-west slices' supply pins, as in run 28.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Run 28
     - Run 30
   * - slack, setup at SS
     - +2.1 ps
     - +2.4 ps
   * - slack, hold
     - +5.8 ps
     - +5.8 ps
   * - electrical, slew at SS
     - 92 pins over (64 at TT, 53 at FF)
     - 0 pins over in any corner (worst 309.8 ps at SS)
   * - ir
     - VDD 0.97%, VSS 1.41%
     - VDD 0.97%, VSS 1.41%
   * - power on the workload
     - 161.5 mW (est.)
     - 161.5 mW (est.)
   * - drc, 284 windows
     - pass
     - pass

``make flat-timing`` on run 30 passes in both modes at both corners:

::

   func slow setup wns 2.0 tns 0.0
   func slow setup crossing 37.4 u_slice2 lookup0_data in
   func fast hold wns 1.9 tns 0.0
   func fast hold crossing 14.7 u_slice1 drain_mask out
   shift slow hold wns 0.5 tns 0.0
   shift fast hold wns 1.9 tns 0.0

A second whole run of the top, after the slice's judgement (18:53 to 20:39, ``-j 4 --out
build/signoff/stb_top``, without ``--record``, so that its record check compares the
figures above), drc on the same 284 windows included:

::

   SIGNOFF PASS stb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=161.49 period_ns=0.833 setup_slack_ns=0.002382
   hold_slack_ns=0.005761

The other four fifths of the die's drc windows were not drawn.


make signoff
============

``make signoff`` was run once as one job, on a clean clone of commit ``09742b9`` in a
folder of its own (``build`` empty at the start), 21:18 to 23:55 on 2026-12-24, four
threads a tool. It rebuilt the slice from synthesis and the top from the slice's new
views through GDS: the slice's views came out byte for byte those of the layout of
record, and the top's ``6_final.odb`` and ``6_final.def`` byte for byte run 30's. It
then ran both whole sign-offs and the project's own checks:

::

   SIGNOFF PASS stb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, goals, faults
   SIGNOFF PASS stb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... power_mw=161.49 period_ns=0.833 setup_slack_ns=0.002382
   hold_slack_ns=0.005761
   signoff: FAIL in top-equiv

The top's whole run took 105 minutes (drc 6,285 s into it, on its 284 windows) and read
the same figures as the runs of record on run 30. ``lock`` was not applicable in that
folder, since no locked limits lie beside it; ``signoff lock`` run in the checkout
passes (LOCK PASS), and CI runs it on every landing. Every own check passed (floorplan,
threshold voltage and layers, clock trees, routed-stage checks, four-state reset, scan
shift through every chain, the slice's equivalence and flat timing in both modes and
corners, func +2.0 ps setup at SS), except the top's equivalence: the proof read
``6_final`` for the first time (CI had proved the top's route before the repair, the
last stage it saved then), and that layout holds six RVT hold buffers
(``HB1xp67``, ``HB2xp67``, ``HB4xp67``) that the repair after routing put in, while the
proof read no RVT buffer library. The proof now reads every flavour's libraries and
takes the fill stage's database as a saved stage; on the same build the top's
``6_final`` then proves equivalent to the RTL, and the slice's proof and its fault case
read as before. The whole target has not been run again since that change.

The repair after routing used those hold buffers although the flow's cell list bars
the ``xp`` sizes and the RVT flavour outside the clock gate (five SLVT ``HB1xp67`` too):
its repair does not keep to that list. Sign-off passes with them; the list is not
enforced on the repair, which is listed.

A second draw of the top's drc windows (``signoff run signoff/stb_top.toml --only drc
--seed 2``, on run 30) passed on its 284 windows in 3,796 s; how many windows the two
draws share was not read. A third draw (``--seed 3``, 3,916 s) failed:

::

   FAIL  drc          3 of 4 items passed, 3916 s
           fail rule/V7.M7.EN.1: 6 of 'Min. enclosure of V7 by M7 on at least two
           opposite sides : 11nm' at (17.04, 4.03) in stb_top, (13.97, 4.03) in stb_top,
           (10.83, 1.02) in stb_top and 3 more; stock blocks have none

The six markers lie at the south end of three VDD and three VSS M7 straps in the
window at the die's south-west corner, on the V7 via arrays to the first VDD M8 strap
(y 1.0 to 3.0 um) and the first VSS M8 strap (y 4.0 to 6.0 um). Read from run 30's
database, 80 of the 139 M7 straps of each rail begin exactly at the lower edge of that
M8 strap (the power grid generator trims a strap's end to its last via), so their
last via's cuts stand flush with the strap's end; the other 59 of each rail run on
below it. Run 28 moved the first M8 strap 2 um in from the edge for this rule (seen in
run 19) and its drc draw passed, but the draws of runs 28 and 30 at the default seed and
at seed 2 did not hold a window on those strap ends. Every such strap end is likely to
break the rule (about 160 via arrays along the south edge); it is an open miss of the
top's layout of record that its whole run at the default seed does not see. The fix
(each trimmed M7 strap end carried past its last via by the enclosure, after the grid
is built, or the grid built without the trim) changes the top's grid and needs the top
to be built and signed off again; it is not in the flow of record.

Run 36 tried the first form in a separate checkout: a script run after the grid (with
the bumps' hook, outside the repository) carried every M7 supply strap end that stood
flush with a via array of its net 0.1 um past it (358 ends: the 160 south ends above,
139 VSS north ends and 59 VDD south ends at the row rails), and the top was built from
the floorplan through ``top-final`` with the trunk off. The same third draw
(``--only drc --seed 3``, 2,140 s on eight cores) then passed on its 284 windows. The
extension moved the placement, and the repair after routing ended at -30.5 ps setup and
+5.0 ps hold with no router violation, so the run is not kept.


Run 37
======

Run 37 is the committed flow of commit ``ffb402a`` with the trunk off, built in the
checkout's own build folder on four threads from the floorplan through ``top-final``
(03:08 to 03:45 on 2026-12-25). Two changes from run 30 lie in the repair stage after
routing, and nothing before it changed:

- The repair sessions set the flow's cell list (``set_dont_use``), which the stock
  stages set for themselves and the project's sessions had left out. Run 30's hold
  buffers of the barred ``xp`` sizes (six RVT, five SLVT) are gone: the 20 RVT cells of
  run 37 are its clock gates.
- At the end of the shift session, ``flow/top/strap_ends.tcl`` carries each M7 supply
  strap end that stands flush with a V6 or V7 via array of its net 0.1 um on along its
  track: 358 ends, the 160 south ends of the third draw's miss (80 a rail, at the first
  VDD and VSS M8 straps), 59 VDD ends at the south row rail and 139 VSS ends at the
  north row rail. The router's check that follows reads 0 violations. Placement and
  routing stay those that the repair closed, unlike run 36, which carried the ends in
  the grid step and moved the whole layout.

Before the run, the two changes were tried by hand on a copy of run 30's route (from
the clean-clone build of ``09742b9``), with the stage's sessions; that trial's
``6_1_fill.odb`` is byte for byte run 37's. Run 37 routed as run 30 (setup -81.9 ps before
the repair). Its functional session kept its first round (-82.9 ps, where run 30 took
its first back) and closed in its second (+2.2 ps); the slew session's setup rounds
ended at +4.9 ps, and the flow's report of the repaired top reads +1.0 ps setup and +5.7
ps hold, shift hold +5.7 ps, with 0 router violations. It has 87,187 cells (LVT 79,009,
SLVT 8,158, 9.4%; RVT 20), against 86,988 in run 30.

The project's checks on run 37 (03:46 to 03:49): the routed-stage check passes
(+1.0 / +5.7 ps, 0 violations); SLVT share and layers pass (signals end at M7); the clock
check passes (registers 392.8 to 436.4 ps at SS, the four slice clock pins 188.7 to
194.7 ps); the top's ``6_final`` proves equivalent to the RTL; flat timing passes in
both modes and corners:

::

   func slow setup wns 1.0 tns 0.0
   func slow hold wns 0.6 tns 0.0
   func slow setup crossing 39.8 u_slice2 lookup0_data in
   func fast hold wns 1.9 tns 0.0
   func fast hold crossing 14.7 u_slice1 drain_mask out
   shift slow hold wns 0.6 tns 0.0
   shift fast hold wns 1.9 tns 0.0

The drc draws that failed and passed on run 30 were drawn on run 37 in the checkout
(``signoff run signoff/stb_top.toml --only drc --seed N -j 4``, 03:46 to 04:50, the
two at once):

::

   --seed 2   PASS  drc   3 of 3 items passed, 3783 s
   --seed 3   PASS  drc   3 of 3 items passed, 3750 s
              note: the deck ran on 284 of the die's 1419 windows; --seed draws others

The third draw, which held six V7.M7.EN.1 markers at the strap ends in its south-west
window on run 30, finds none on run 37. How many windows the draws share was not read.

In the checkout, a ``make handoff`` started after these checks ran the slice's flow again
from its synthesis, since that build folder's slice stamps were made before the stamps
stopped naming the checkout's path, and then the top's stages from the tree on (the tree
stage's digest now reads the slice's insertion table, which that folder's old slice
views lacked). The slice's layout, LEF and Liberty came out byte for byte those of the
clean-clone build below, its GDS with new time stamps. The target was stopped in the
top's repair stage; the top's ``6_final`` files of run 37, which the checks above and the
drc draws read, were not rewritten. The hand-off views of run 37 are written from the
clean-clone build (below), not from that folder.

``make signoff SIGNOFF_CORES=8`` was run as one job from a clean clone of commit
``ffb402a`` (03:31 to 05:00). It rebuilt the slice from synthesis and the top from its
synthesis through ``top-final``; the top's ``6_1_fill.odb`` is byte for byte run 37's.
The slice's whole run passed:

::

   SIGNOFF PASS stb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, goals, faults

The top's whole run was killed by the kernel's out-of-memory killer at 04:31, 306 s in
(its process held 12 GB; two drc draws, a trunk trial and a run of the figure checks
shared the machine). The target went on, as it is written to: every own check passed
(routed-stage checks of both levels, floorplan, threshold voltage and layers, clock trees,
equivalence of both levels' final layouts, four-state reset, scan shift and flat timing,
with the figures above), and it ended ``signoff: FAIL in sign-off:stb_top``.

The top's figures for the record were then written by a run of the checks that give them
(``--only slack,power,ir,levels,placement,routing,size,exceptions,constrained,bench -j 3
--record``, 04:22 to 05:13, in the clone after the slice's run), so that the whole run's
``record`` check compares run 37's figures and not run 30's:

::

   SIGNOFF PARTIAL stb_top (not signed off): 10 passed; not applicable: record
   figures: ... cell_area_um2=11080 wire_length_um=3.0592e+06 power_mw=161.55
   period_ns=0.833 setup_slack_ns=0.003074 hold_slack_ns=0.004958

Slack is +3.1 ps setup (``g_spine[0]`` drain check bit 0 to bank 7's ``l1_check[0]``, at
SS) and +5.0 ps hold; the drop is VDD 0.97% and VSS 1.41%, as in run 30; power 161.6 mW
(est.), the four slices counted with their own run's 27.09 mW each.

The top's whole run was then started again on its own in the clone, on the same build
(``signoff run signoff/stb_top.toml -j 8 --out build/signoff/stb_top``, 05:05 to 05:58),
and passed:

::

   PASS  electrical   13 of 13 items passed, 941 s
   PASS  slack        45 of 45 items passed, 942 s
   PASS  ir           2 of 2 items passed, 1929 s
   PASS  lvs          7 of 7 items passed, 2396 s
   PASS  drc          3 of 3 items passed, 3173 s
           note: the deck ran on 284 of the die's 1419 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

No pin is over its slew or load limit in any mode or corner (worst slew 309.8 ps at SS on
``u_slice0/lookup1_mask[63]``, against 319.5 ps). ``lock`` is not applicable in that
folder; ``signoff lock`` in the checkout passes. Two more draws were made on run 37 in
the checkout while the clone's runs went on (``--seed 4``, 05:20 to 06:17, 3,404 s on four
cores; ``--seed 5``, 06:26 to 07:38, 4,300 s on three): both pass. Five draws of 284
windows have passed on run 37 (the default and seeds 2 to 5); how many windows they
share was not read, and windows that no draw held were not checked.

``make handoff`` in the clone then wrote the 15 hand-off views of run 37 (06:04 to
06:10) from that build, running no stage again.

``make signoff SIGNOFF_CORES=8`` was then run a second time in the same clone (06:11 to
07:19), the working copy holding only the figures of the record run above. Every stage
of both levels was up to date and none ran again; both whole runs and every own check
passed:

::

   SIGNOFF PASS stb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, goals, faults
   SIGNOFF PASS stb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: every level signed off, every own check passed

A clean-clone trial of ``.ci/run`` on commit ``14e08fb`` passed meanwhile (06:11 to
06:46, ``ci: done``).

Run 43
======

Run 43 is the layout of record from 2026-12-25: the committed flow of commit
``8abfccc``, with the clock trunk to the slices and the line clocks of banks 0 and 7
delayed (see the run record *Top clock trunk, trials*, sections *Run 41* and *Runs 42
and 43*). It was built in a separate checkout with ``build`` linked to a folder of its
own, on four threads, and a clean-clone trial of ``.ci/run`` on ``8abfccc`` (11:04 to
11:51) rebuilt both levels and gave a top ``6_1_fill.odb`` byte for byte run 43's.

The slice's whole run in that checkout (09:13 to 09:27, on the slice that every top run
of the day reads) passed:

::

   SIGNOFF PASS stb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, goals, faults

The top's whole run with ``--record`` (``signoff run signoff/stb_top.toml -j 8
--record``, 11:24 to 12:25) passed:

::

   PASS  electrical   13 of 13 items passed, 1118 s
   PASS  slack        45 of 45 items passed, 1120 s
   PASS  ir           2 of 2 items passed, 1756 s
   PASS  clocks       16 of 16 items passed, 2285 s
   PASS  lvs          7 of 7 items passed, 2646 s
   PASS  drc          3 of 3 items passed, 3494 s
           note: the deck ran on 284 of the die's 1419 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 3533 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 37 (trunk off)
     - Run 43 (trunk)
   * - Setup at SS, func
     - +3.1 ps
     - +13.4 ps (spine 0 address bit 11 to bank 7's line register)
   * - Hold, worst of modes and corners
     - +5.0 ps
     - +4.0 ps (FF, shift, ``scan_in[82]`` to a bank 1 line register)
   * - Worst slew at SS (limit 320 ps)
     - 309.8 ps
     - 301.2 ps
   * - Port skew at the port registers, func at SS (limit 41.7 ps)
     - 28.5 ps
     - 29.1 ps (bank 7 line register, delayed on purpose)
   * - Static drop, VDD / VSS (limit 2.0%)
     - 0.97% / 1.41%
     - 0.97% / 1.41%
   * - Power on the sustained workload (est.)
     - 161.6 mW
     - 161.0 mW

The top's whole run was then made again without ``--record`` on the same build, so that
its ``record`` check compares the figures just written (``--out
build/signoff/stb_top_compare``, 12:26 to 13:18), and passed:

::

   PASS  drc          3 of 3 items passed, 3126 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Two more draws of drc windows were made on run 43 in that checkout while the second
whole run went on (``--only drc --seed 2`` and ``--seed 3``, ``-j 3`` each, 12:20 to
13:35); both pass:

::

   --seed 2   PASS  drc   3 of 3 items passed, 4430 s
   --seed 3   PASS  drc   3 of 3 items passed, 4373 s

The three draws on run 43 held 555 distinct windows of the 1,419. The draws overlap:
on run 37, seven draws of 284 windows (the default and seeds 2 to
7, the last two made on 2026-12-25 in the clone of ``ffb402a``, both passing) held 744
distinct windows of the 1,419, counted by the windows' centres in their GDS clips.
Windows that no draw held were not checked.

``lock`` is not applicable in that folder (the checkout has no locked limits beside
it); ``signoff lock`` in the project's checkout passes. The figures of this run are in
``runs/signoff.csv``. ``make signoff`` was not run as one job on commit ``8abfccc``:
its parts were run one by one in that checkout (the slice's and the top's whole runs
above, and every project check on run 43, all passing). ``make handoff`` then wrote the
15 hand-off views of run 43 from that build (12:27 to 12:33), running no stage again.

Run 46
======

Run 46 is the layout of record from 2026-12-26: commit ``691afd3``, with the register
bridge's flag and the threshold's new reset value in the RTL and one trunk delay stage
for hold out of the slices (see the run record *Top runs 44 to 46: register bridge and
threshold*). It was built in a separate checkout with ``build`` linked to a folder of
its own, on four threads, on a slice rebuilt from synthesis in the same session. No
clean-clone trial of ``.ci/run`` was made on it.

The slice's first whole run there (00:44 to 01:05) failed only ``record``: the power
figure had moved from 27.095 to 27.676 mW (est.) with the workload's new spread stream,
beyond its tolerance of 0.542 mW. Its run with ``--record`` (02:27 to 02:47, on the
testbench of commit ``f3c630e``) passed:

::

   SIGNOFF PASS stb_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, goals, faults, record

The top's first whole run with ``--record`` (01:05, stopped at 02:25 once drc was all
that was left) failed ``gatesim``: the reset runs' new case at a hold of 14 cycles, on
both netlists and every seed, with "reg_ack rose with no request". A trace of the
synthesized netlist showed the bridge right. The repeated read completed at the edge
at which the master lowered ``reg_req``, and ``reg_ack`` rose with the request high as
the bridge sampled it. In the netlist the flops hang on a copy of ``reg_clk``, and the
simulator ran the testbench's port checker after the master's change at that edge. The
checker now samples the request and the acknowledge at the falling edge (commit
``f3c630e``), and the three reset runs pass on the synthesized netlist. A master that
drove the port 1 ns after the edge was tried first and dropped, because the RTL
bench then read the data of the previous access in its register runs; that was not
looked into.

The top's second whole run with ``--record`` (``--out build/signoff/stb_top_record2``,
02:48 to 04:25) passed:

::

   PASS  gatesim      24 of 24 items passed, 981 s
   PASS  slack        45 of 45 items passed, 1281 s
   PASS  ir           2 of 2 items passed, 2774 s
   PASS  lvs          7 of 7 items passed, 3837 s
   PASS  routing      6 of 6 items passed, 5787 s
   PASS  drc          3 of 3 items passed, 5834 s
           note: the deck ran on 284 of the die's 1419 windows; --seed draws others
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 43
     - Run 46
   * - Setup at SS, func
     - +13.4 ps
     - +8.5 ps
   * - Hold, worst of modes and corners
     - +4.0 ps
     - +2.9 ps (func at FF)
   * - Worst slew at SS (limit 320 ps)
     - 301.2 ps
     - 305.6 ps
   * - Port skew at the port registers (limit 41.7 ps)
     - 29.1 ps
     - 27.3 ps
   * - Static drop, VDD / VSS (limit 2.0%)
     - 0.97% / 1.41%
     - 0.99% / 1.44%
   * - Power on the sustained workload (est.)
     - 161.0 mW
     - 164.9 mW

The mutants check passed with two survivors noted, which no test kills
yet: ``g_spine[3].u_drain_spine.spine_valid`` stuck at 1 (``stb_drain_spine.sv``, line
24) and an ``older_ready`` term of the age matrix stuck at 0 (``stb_slice_age_matrix.sv``,
line 56, rank 30 of slice 0).

``lock`` is not applicable in that folder; ``signoff lock`` in the project's checkout
passes. The figures of both runs are in ``runs/signoff.csv``. ``make signoff`` was not
run as one job on commit ``691afd3``: its parts were run one by one in that checkout
(the two whole runs above and every project check on run 46, all passing). ``make
handoff-views`` wrote the 15 hand-off views of run 46 from that build (01:06 to 01:15),
running no stage again. No second whole run compared the recorded figures, and drc drew
only its default 284 windows on run 46.

Run 46, checked again
=====================

``make signoff`` ran as one job on commit ``a6081f0`` (documents only since run 46's
commit ``691afd3``), in a checkout whose build held run 46, from 05:54 to 10:28 on
2026-12-26 at four cores a run. Every stage was found unchanged and skipped, and the
job ended with ``signoff: every level signed off, every own check passed``::

   SIGNOFF PASS stb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, goals, faults
   SIGNOFF PASS stb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... power_mw=164.92 period_ns=0.833 setup_slack_ns=0.008536
   hold_slack_ns=0.002855 ...
   flat timing: PASS

Both whole runs repeated the recorded figures (``record`` 17 of 17 items at the slice,
18 of 18 at the top). Their mutants checks ran on the testbench of that commit and
noted the survivors listed above. drc passed on its default draw (284 of 1,419
windows, 0 violations, 336,378 markers in the rules that stock blocks break too), and
a second draw with ``--seed 2`` passed on another 284 windows (0 violations, 10,203 s
at three cores).

Later testbench commits (``6342e82`` to ``59f8fe7``) add a write held across each
reset, a phase of the conflict run in which four lines of a nearly full slice become
ready together, and the workload's burst stream. The default draw of the top's mutants
check then caught 29 of 30 (mutant 28, the age matrix's ``older_ready`` term at rank
30 of slice 0, now falls to the conflict run). Mutant 22 (slice 3's drain spine valid
stuck at 1) survives: the bank select of slice 3 is high only four cycles after a
grant whose drain valid the spine register then holds, so the mutant changes no
output. That rests on reasoning and on a count in the bench (8,180 selects of slice 3
over the twelve runs, none with the spine valid low); the check's proof did not
decide it. A second draw (``--seed 2``) on commit ``6342e82`` left four survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Change
   * - 26
     - ``stb_slice_age_matrix.sv:55``, ``left[0] | right[0]`` stuck at 0 at rank 5 of
       slice 0
   * - 28
     - ``stb_slice_age_matrix.sv:56``, ``left[0] & right[1]`` stuck at 0 at rank 15 of
       slice 3
   * - 90
     - ``stb_epoch_tracker.sv:69``, ``free_after_fence`` stuck at 0
   * - 103
     - ``stb_slice_entry_control.sv:121``, the reset of slice 1's idle tick counter
       left out

Commit ``54bf7c9`` adds two phases: rounds of scattered open lines closed together and drained in age order, one line a cycle oldest first (end of the conflict, latency and full runs), and three fences back to back into free epochs (end of the fence run). On the testbench just before its last burst-stream change, the ``--seed 2`` draw then left only 103, which moves the phase of slice 1's idle tick after a core reset inside the interface's close window (16(T-1)+2 to 16T+1 cycles after the last store), so no stated rule catches it. The age-order phase reaches about 40% of the age matrix's count terms a run, so another draw can still find a survivor there. The three runs that carry it take about 13 s each. With them the slice's own check (default draw) keeps 15, 98 and 100, and 24 falls. Before them the slice's own mutants check
(default draw) passes with four survivors, unchanged by these commits and not listed
before:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Change
   * - 15
     - ``stb_slice_entry_control.sv:211``, ``free_valid`` stuck at 1 in the free
       decode
   * - 24
     - ``stb_slice_age_matrix.sv:38``, the cleared value of ``b_older`` inverted at row
       24, column 8
   * - 98
     - ``stb_slice_entry_control.sv:187``, bit 1 of the cleared ``idle_ticks`` inverted
   * - 100
     - ``stb_slice_entry_control.sv:185``, bit 0 of the cleared ``idle_ticks`` inverted

They need better tests too. The gate-level runs of the testbench (gatesim) passed at
both levels on commit ``637d90e`` with run 46's netlists (24 of 24 items at the top);
the later testbench commits change only the workload's burst stream and were not run
at gate level.
