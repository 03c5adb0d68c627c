=========================
Top clock trunk, trials
=========================

Runs 31 to 35 of the top were made on 2026-12-24 in a separate checkout with ``build``
linked to a folder of its own, on four threads, from the synthesized top and the slice
of run 30 (the slice rebuilt from a clean checkout, byte for byte the same views). Each
ran ``make top-eco`` and, where named, ``make top-final``, ``top-check-clock`` and
``flat-timing``. Slack is the flow's own report after the repair stage, on extracted
wires, setup at SS and hold at FF. None of them is the layout of record: run 30 stayed
it, and then run 37 (trunk off as well); the trunk is built only with
``TOP_CLOCK_TRUNK=1`` (off by default).

What run 30 has
===============

In run 30 the flow's tree builder clocks the whole top, the four slice clock pins
included. Its tree reaches the four pins within 3.7 ps of each other (160 ps at SS in
the project's clock check), but along no trunk: the pins sit on branches of an H-tree
whose buffers stand in the spine and the channel. In flat timing at SS (the project's
flat views, both levels, each register's clock arrival midway between early and late),
the top's 11,778 registers have a mean arrival of 407.0 ps and the slices' registers
381.8 to 387.8 ps by slice: the top's registers lie about 22 ps after the slices'.

The trunk
=========

``flow/top/pre_cts.tcl`` takes the slices' clock pins off ``clk`` before the tree
builder runs, so that it builds the top's register tree alone.
``flow/top/clock_trunk.tcl`` then builds the trunk as the plan's Clocking section gives
it, from the pins found by query: a BUFx12f beside the port, one at the midpoint of the
spine between the south and north pins (x 213.2 um, y 101.5 um), one tap buffer level
with each pair (y 51.3 and 151.7 um), and two branch buffers at each tap driving 90.6 um
to the east and west pin. The trunk's nets are kept to M5 to M7 and the four branches
are routed to one length within 1 um. Delay stages (BUFx4f) between the port and the
trunk's first buffer balance it: the mean clock arrival at the slices' registers (the
arrival at the slice pins plus the slice's own mean from its views) is put on the mean
arrival at the top's registers, at SS.

The first global route without the length rule left the branches 16 ps apart at SS;
with it, 2.5 ps, and the routed pins lie within 1.9 to 2.0 ps of each other in every
run below.

What the estimates missed
=========================

- The placement estimate at the clock tree step prices the trunk's long nets slower
  than they route: run 31's slice pins read 177.1 ps there and 155 ps on the routed,
  extracted top (154 ps on the global route). The register tree's estimate held (369 ps
  estimated, 369 to 370 ps extracted). A step on the routed top therefore sets the
  delay stages again (``flow/top/trunk_balance.tcl``, the first step of ``top-eco``):
  it extracts, adds or takes out stages, places and routes them, and extracts again.
- In run 32 that step extracted without ``-for_timing``, so the timer read the wires
  as ideal (slice pins 94.9 ps, registers 196.7 ps), and it took the stage out. The run
  was stopped; the step now extracts for timing.
- The slice's own mean was first written for an ideal clock edge at its pin (187.1 ps
  at SS). On the routed top the branches give a transition of 66 to 70 ps there, and
  flat timing of run 33 read the slices' registers 18 ps after the top's (top 369.6 ps,
  slices 386.9 to 389.4 ps), against 5.9 ps by the step's own count. The slice now
  writes its mean for transitions of 0 to 240 ps at the pin (187.1 ps at 0, 195.9 ps at
  40, 198.8 ps at 60, 201.2 ps at 80), and both steps read it at the transition they
  measure. The placement estimate gives 122 ps of transition there, against 66 to 70
  ps routed.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 6 34 14 14 10 22

   * - Run
     - Change
     - Stages (tree, route)
     - Balance after routing
     - Router viol.
     - Slack after the repair
   * - 31
     - Trunk, stages chosen at the tree step only, slice mean at an ideal edge
     - 1, -
     - slice pins 154 to 156 ps (clock check), top registers 356 to 384 ps
     - 0
     - func hold -10.5 ps at the end (-15.1 ps after the functional session, on the
       slices' drain outputs into the spine registers); shift hold -10.5 ps; setup
       not read
   * - 32
     - Balance step after routing, extraction not for timing
     - 1, 0
     - misread (see above)
     - -
     - stopped
   * - 33
     - Balance step extracting for timing
     - 1, 3
     - slices 5.9 ps late by the step; 18 ps late in flat timing
     - 0
     - +2.3 ps setup, +5.4 ps hold; shift hold +5.2 ps
   * - 34
     - Slice mean by transition, in both steps
     - 0, 2
     - slices 3.8 ps late
     - 0
     - -39.5 ps setup, +5.2 ps hold; shift hold +5.2 ps
   * - 35
     - As run 34, the tree step reading the slice mean at 0 ps of transition
     - 1, 2
     - slices 1.9 ps late
     - 0
     - -11.2 ps setup, 0.0 ps hold; shift hold 0.0 ps
   * - 38
     - As run 34, from the flow of run 37 (M7 strap ends), with 8 rounds in the
       functional session (``TOP_ECO_ROUNDS=8``)
     - 0, 2
     - slices 3.8 ps late
     - 0
     - -6.5 ps setup, +5.2 ps hold; shift hold +5.2 ps
   * - 39
     - Run 38's route, the repair sessions with the flow's cell list, 4 rounds
     - 0, 2
     - slices 3.8 ps late
     - 0
     - -27.5 ps setup, +5.2 ps hold; shift hold +5.2 ps
   * - 40
     - As run 39, with 6 setup rounds in the slew session (``TOP_LIMITS_SETUP_ROUNDS=6``)
     - 0, 2
     - slices 3.8 ps late
     - 0
     - -27.5 ps setup, +5.2 ps hold (as run 39)

Run 33's flat timing (``make flat-timing``) met hold in every mode and corner and every
path across a slice edge (worst crossing +55.2 ps setup at SS, +5.6 ps hold at FF,
against +37.4 and +14.7 ps in run 30), but missed setup inside the top by 8.6 ps at SS
(total -17.6 ps), from the input ``l1_bank7_ready`` to the bank arbiter's
``last_granted`` registers. Flat timing counts the input budgets from the mean arrival
over all registers, the slices' included; with the slices 18 ps late that reference
moved about 11 ps later than the top's own, which the flow's and sign-off's timing of
the top take. Its clock check: registers 355.9 to 384.1 ps, slice pins 187.6 to 189.5
ps (1.9 ps apart).

Runs 33 to 35 routed with no violation, and their balance steps met the aim. The repair
after routing then decided the outcome: in run 34 each of its three functional rounds
was taken back because its edits did not route (about 1,100 router violations left
around them), so setup stayed where the route left it; in run 35 one round was kept and
ended at -9.5 ps. This is the repair's instability seen before between close layouts
(runs 23 and 27, the run record of the top's limits, supply and port rebudget); its
cause is not found. Run 33, which closed, balanced the slices against their mean at an
ideal edge, and so lies 18 ps off in flat timing and misses the flat check.

Runs 38 to 40 were made on 2026-12-25 in a separate clone with ``build`` linked to the
folder of runs 31 to 36, on four threads, from the flow of run 37 (the M7 strap ends
carried past their vias on the routed top; see the run record *Top sign-off runs*,
section *Run 37*) with ``TOP_CLOCK_TRUNK=1``. Run 38 routed with no violation (setup
-90.8 ps before the repair, against -81.9 ps with the trunk off). Its functional
session made seven rounds and took every one back (two because most of their cells
did not route, four for too little gain, one for a check it lost), and the last setup rounds of the slew
session, on the full extraction, took it from -89.9 to -4.9 ps in one round. Run 39
repaired run 38's route with the flow's cell list set in the repair sessions (the fix
of run 37): its three functional rounds were taken back again, and the slew session's
setup round reached -25.6 ps. Run 40 gave that session six rounds in place of two;
its second and third rounds were taken back for too little gain, and it ended where
run 39 did. The paths left are inside the top, from the spine's drain registers to the
L1 output registers of banks 0 and 7. In run 40 the worst (``g_spine[2]`` drain data
bit 465 to bank 0's ``l1_data[465]``, -27.5 ps) launches at 406.6 ps of clock and
captures at 333.9 ps in the timer (late and early arrivals, derates included, 10.3 ps
given back for the shared part of the tree). The project's clock check on run 40
reads the two registers at 376.9 and 362.9 ps, so the top's own register tree, built
without the slice pins, clocks this bank register 14 ps before the spine register that
feeds it; in run 37 (trunk off) it clocks it 6.7 ps after (401.2 and 407.9 ps). Run 40's
register tree is tighter over all (354.6 to 383.6 ps, 29.0 ps, against 392.8 to 436.4
ps in run 37), and the four slice pins lie within 4.1 ps (172.4 to 176.5 ps). The
register tree's arrivals on the spine-to-bank paths, not the trunk's balance, are the
next thing to mend; that was not tried.

With the trunk off (the default), the committed flow was run again in the same checkout
from the floorplan through ``top-eco``: its ``6_1_fill.odb`` is byte for byte run 30's
(+2.0 ps setup, +5.7 ps hold, shift hold +5.7 ps).

Open
====

- The trunk stays off in the flow of record until a run closes the repair after routing
  with the slices balanced by transition and passes flat timing and sign-off. In runs
  38 to 40 the misses lay on paths from the spine's drain registers to the L1 output
  registers of banks 0 and 7, which the top's own register tree clocks before the spine
  registers (14 ps on the worst), where run 37's tree clocks them after.
- Cell counts of runs 31 to 35 and 38 to 40 were not read.
