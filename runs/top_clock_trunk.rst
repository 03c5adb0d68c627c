=========================
Top clock trunk, trials
=========================

Runs 31 to 35 of the top were made on 2026-12-24 in a separate checkout with ``build``
linked to a folder of its own, on four threads, from the synthesized top and the slice
of run 30 (the slice rebuilt from a clean checkout, byte for byte the same views). Each
ran ``make top-eco`` and, where named, ``make top-final``, ``top-check-clock`` and
``flat-timing``. Slack is the flow's own report after the repair stage, on extracted
wires, setup at SS and hold at FF. None of runs 31 to 40 is the layout of record: run
30 stayed it, and then run 37 (trunk off as well). Run 41 (section *Run 41* below)
delays the line clocks of the two far banks and closes timing; runs 42 and 43 mend the
slew stage after routing, and run 43 is the layout of record. The flow now builds the
trunk unless ``TOP_CLOCK_TRUNK=0`` is given.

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
   * - 41
     - Line registers of banks 0 and 7 clocked 30 ps after the spine's drain registers
       (aim), from the floorplan on
     - 0, 1
     - slices 6.9 ps early
     - 0
     - +0.6 ps setup, +5.2 ps hold; shift hold +5.2 ps (sign-off: electrical fails)
   * - 42
     - Run 41 with the slew stage repairing to the margins before its trials, trial
       hold down to 1 ps
     - 0, 1
     - slices 6.9 ps early
     - 0
     - +1.8 ps setup, +5.3 ps hold; shift hold +5.3 ps (sign-off: electrical fails on
       one pin)
   * - 43
     - Run 42 with the slew stage reading ``scan_mode``'s slews (layout of record)
     - 0, 1
     - slices 6.9 ps early
     - 0
     - +0.9 ps setup, +5.2 ps hold; shift hold +5.2 ps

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

Run 41
======

Run 41 was made on 2026-12-25 in the checkout of runs 38 to 40, from the floorplan on
(the flow's settings changed), on four threads, with ``TOP_CLOCK_TRUNK=1``. It adds
one step to the clock tree stage (``flow/top/line_clock_delay.tcl``, before the
constraints are read again behind the tree): delay stages (BUFx4f) after the line
clock gates of banks 0 and 7, each inserted between the gate and the stage before,
until the mean arrival at that bank's line registers lies nearest 30 ps after the mean
at the spine's drain registers, at SS on placement estimates. The line registers of
those banks keep over 150 ps of setup to the L1 ports and over 80 ps of hold from the
spine (run 40: at least 174 ps and 87 ps), and the sign-off's limit on the spread of
port registers about their mean (5% of the period, 41.7 ps) leaves room for it.

The step's own report at the tree step::

  Line clock delay: spine drain registers' mean arrival 366.3 ps over 2724 pins at the slow corner
  Line clock delay: bank 0, 680 line registers at 362.7 ps, 2 stages, now 390.3 ps (24.0 ps after the spine)
  Line clock delay: bank 7, 680 line registers at 364.6 ps, 3 stages, now 402.0 ps (35.7 ps after the spine)

The trunk took no delay stage at the tree step and one (17.1 ps) in the balance on the
routed top, which left the slices' registers 6.9 ps before the top's by its own count.
The route had no violation and stood at -87.6 ps before the repair, on paths from the
spine to the line registers of banks 5 to 7 (the worst, spine 0 bit 455 into bank 7,
launched at 399.3 ps and captured at 367.8 ps). The functional session kept its
first two rounds (-83.2 ps, then +1.2 ps, hold +5.2 ps) and took back the third, whose
edits did not route (93 violations). The slew session's setup rounds on the full
extraction ended at +5.0 ps, and the shift session put in 8 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 37 (trunk off)
     - Run 41
   * - Flow report after the repair, setup at SS / hold at FF
     - +1.0 / +5.7 ps
     - +0.6 / +5.2 ps
   * - Shift hold
     - +5.7 ps
     - +5.2 ps
   * - Router violations
     - 0
     - 0
   * - Top standard cells (SLVT share)
     - 87,187 (9.4%)
     - 84,751 (6.9%)
   * - Register tree in the clock check, at SS
     - 392.8 to 436.4 ps
     - 347.1 to 397.1 ps
   * - Slice clock pins in the clock check, at SS
     - 188.7 to 194.7 ps
     - 157.7 to 161.8 ps
   * - Flat timing, func setup at SS / hold at SS / hold at FF
     - +1.0 / +0.6 / +1.9 ps
     - +0.6 / +20.0 / +2.0 ps
   * - Flat timing, shift hold at SS / FF
     - +0.6 / +1.9 ps
     - +9.8 / +0.3 ps
   * - Worst crossing of a slice edge, setup / hold
     - +39.8 / +14.7 ps
     - +60.0 / +7.5 ps

In the clock check on the repaired top, the line registers of banks 0 and 7 have a
mean arrival of 389.6 and 393.4 ps, the spine's drain registers 367.1 to 369.5 ps by
slice, and the other banks' line registers 351.6 to 369.2 ps. The register tree's
spread (50.1 ps) is the delayed banks' doing; the four slice pins lie within 4.1 ps.
Every project check passed on run 41 (route stage, floorplan, threshold voltage and
layers, clock, equivalence of ``6_final``, four-state reset, scan shift through every
chain, flat timing), and so did the slice's whole sign-off in that checkout (SIGNOFF
PASS, 27 checks). The top's whole run (``-j 8``) failed electrical: 200 pins over the
320 ps slew limit at SS (87 pairs of inverted inputs of one cell kind, the rest
repeaters and six slice lookup data inputs; worst 411.6 ps on ``u_slice2`` lookup 1
data bit 290). Every other check that had ended by then passed, slack, clocks and power
among them; the run was stopped there, before drc, lvs and ir ended. The cause lies in
the slew stage after routing: the functional session had left setup at +1.2 ps, and
both trials on data nets were taken back in each pass (one at +0.6 ps setup against
an aim of +0.9 ps, one also at +2.9 ps hold against +4.9 ps, and in the second pass
one for two router violations), so 410 pins stayed over the limit by the stage's own
count:

::

   top limits: pass 1, data nets with slack taken back (violations 0, setup 0.6 against 0.9, hold 2.9 against 4.9)
   top limits: pass 1, data nets with little slack taken back (violations 0, setup 0.6 against 0.9, hold 5.2 against 4.9)
   top limits: 410 pins over the limit at the slow corner after; setup 5.0, hold 5.2

The slew stage now repairs setup to its 4 ps margin before the trials as well as after
them, a trial may leave hold down to 1 ps, and the rounds after the trials repair hold
to the flow's 5 ps as well as setup. Run 42 is run 41 with that stage.

Runs 42 and 43
==============

Both ran ``top-final`` in the same checkout, from the floorplan for run 42 (the
default of ``TOP_CLOCK_TRUNK`` had changed in the flow's settings) and from the repair
stage for run 43; up to that stage both repeat run 41 exactly. In run 42 the slew
stage's rounds took setup from +1.2 to +4.4 ps before the trials; the trials on the
scan enable tree and on both kinds of data nets were kept in the first pass (410 pins
over, 44 left for the second), and 4 pins stood up to 2.4 ps over the limit after the
last rounds, by the flow's extraction. The flow report reads +1.8 ps setup and +5.3 ps
hold. The top's whole sign-off of run 42 failed electrical on one pin alone, in the
functional and shift modes at SS::

   scan_mode_east_north_buffer/A           0.320000    0.330382   -0.010382 (VIOLATED)

Timing holds ``scan_mode`` by case analysis in the flow's constraints, and the slew
stage had freed only ``scan_en`` to read slews, so no step saw that net. Slack,
clocks, power and ir passed in that run; it was stopped after ir, since the repair
stage of run 43 was then started in the same build folder. Run 43 frees ``scan_mode``
too. Its slew stage kept the scan enable tree and the data nets with little slack in
the first pass and the data nets with slack in the second (the first try had one
router violation), and left 8 pins up to 2.7 ps over the limit by the flow's
extraction (the rounds after the trials resized and buffered cells that fed them).
The flow report reads +0.9 ps setup and +5.2 ps hold, shift hold +5.2 ps, with no
router violation; the top has 84,890 standard cells (SLVT 6.9%).

Every project check passed on run 43. Flat timing::

   func slow setup wns 0.9 tns 0.0
   func slow hold wns 20.0 tns 0.0
   func slow setup crossing 60.5 u_slice2 lookup0_data in
   func fast hold wns 2.4 tns 0.0
   func fast hold crossing 7.5 u_slice1 drain_data out
   shift slow hold wns 9.6 tns 0.0
   shift fast hold wns 0.7 tns 0.0

The clock check reads the top's registers at 346.5 to 396.6 ps and the four slice pins
at 157.7 to 161.8 ps at SS; the line registers of banks 0 and 7 at a mean of 389.4 and
392.8 ps, the spine's drain registers at 368.5 ps. The sign-off of run 43 is in the run
record *Top sign-off runs*, section *Run 43*.

Open
====

- The line clock delay is set on placement estimates. They put bank 0's line registers
  24 ps after the spine, and the routed, repaired top has them 21 ps after; no step
  sets it again after routing.
- The repair after routing took back its third functional round in run 41 because its
  edits did not route, as in the runs before; the outcome still varies between close
  layouts.
- Cell counts of runs 31 to 35 and 38 to 40 were not read.
