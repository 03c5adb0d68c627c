====================================
Top limits, supply and port rebudget
====================================

Runs 21 to 29 of the top were made on 2026-12-24, each from a clean top build folder
of its own (``make top-final`` in a separate checkout, ``build`` linked to a folder of its
own), on four threads, from the synthesized top of run 19. Runs 21 and 22 to 22b use the
slice views of run 19; runs 23 and later use the rebudgeted slice of run 23. Slack is the
flow's own report after the repair stage, on extracted wires, setup at SS and hold at FF;
"pins over" is the repair stage's own count of pins past their library's slew or load
limit at its end, and sign-off's count at SS is given where sign-off was run.

Run 19 left three items open: 1,545 pins over the 320 ps slew limit at SS, the VSS drop
at 2.005% against the top's 2.0% share, and the repair stage's own setup at -1.1 ps.

Why the slews were missed
=========================

Three probes on run 19's databases, with scripts outside the repository:

- Slew at each stage, counted with the flow's constraints: 6 pins over at placement, 1
  after the clock tree, 3,055 on the global route's wires (290 of them scan enable
  pins), and 1,768 on the extracted route before the repair.
- The wire capacitance of the 162 signal nets behind sign-off's slew misses was 1.63
  times the placement estimate (median; 1.52 to 1.76 between the quartiles), against
  0.99 over a sample of 1,364 nets. Of the 191 nets with a pin over the limit, 165 had a
  load over 80 um from its driver (median 118 um); the worst of them were hops between
  buffers that the repair of setup had placed far apart across the band.
- The scan enable pins: the placement's repair left ``scan_en`` as chains of BUFx12f
  buffers, each driving 64 to 75 enable pins and the next buffer, over up to 418 um of
  wire, and about 1,100 of the 1,545 pins were enable pins of such nets. With the
  enable held at 0 by case analysis, the placement estimate and the flow's own
  extraction gave 0.00 ps at the enable pins, and a repair of slew at placement
  changed nothing on the enable's nets, while sign-off reads their slew.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 6 14 24

   * - Run
     - Change
     - Overflow
     - DRC
     - Setup / hold (ps)
     - Pins over
   * - 21
     - Run 19 with M8 straps of 2 um a rail's every 6 um, in place of 1.6 um every
       10 um (3.2 um was refused: the technology's widest M8 is 2 um)
     - 51,442
     - 0
     - -9.8 / +5.3
     - 1,108; sign-off 1,041
   * - 22
     - 21 with the repair at placement judged on the signal wire's R and C times 1.63
     - 65,113
     - -
     - stopped
     - 2,559 on the global route (3,055 in run 19), for 18,152 buffers at placement
       against 6,899
   * - 22b
     - 21 with the extraction rules read for every estimate, which put the nets of the
       misses at 1.08 times their extracted capacitance
     - 52,926
     - 77
     - -37.5 / -10.7
     - 1,103
   * - 23
     - 21 with the slice rebudgeted (below) and its views
     - 39,737
     - 0
     - -1.7 / +5.1
     - 1,414
   * - 24
     - Run 19's route repaired for limits alone (setup aim -200 ps, no hold)
     - -
     - -
     - all seven rounds taken back
     - 1,768
   * - 25
     - 23 with slew and load repaired on the global route's wires
     - 39,737 before the repair
     - -
     - stopped
     - 41,175 buffers inserted in 32,355 nets, far beyond the 702 slew misses
   * - 26
     - 23 with the scan enable tree (below)
     - 51,720
     - 4
     - -108.9 / +4.9
     - 463
   * - 27
     - 23 with the first M8 strap 2 um from the south edge
     - 48,170
     - 0
     - -88.4 / +5.1
     - 859
   * - 28
     - 26 with the first M8 strap 2 um from the south edge
     - 51,492
     - 0
     - -0.1 / +5.7
     - 263; sign-off 92
   * - 29
     - 28 with a repeater every 40 um on the scan enable tree's upper branches
     - 52,168
     - 1
     - -107.8 / +5.6
     - 316

Overflow is the global route's last count. DRC is the router's count after the repair
stage. Runs 22 and 25 were stopped in detailed routing once their buffer counts were
read. Run 24 ran the repair stage's command on run 19's route with a setup aim of -200
ps and no hold repair: each round either left router violations or lost setup (-111 to
-254 ps), so all were taken back. Run 26's final report stopped on the four
router shorts (the extraction refuses them), and its repair, run 27's and run 29's
could not route their setup rounds and were taken back, which leaves these at about
-90 to -110 ps.

Runs 23, 27 and 28 show how far the repair's outcome moves between close layouts: run 27
differs from run 23 by one M8 offset, which the signal route does not use, and ended 87
ps worse. This weakness is open; its cause, beyond that the repair's rounds either route
or are taken back whole, was not found.

Run 28 was then the layout of record (run 30 and later run 37 followed it). Its sign-off and flat timing are in the run record of
the top's sign-off.

Supply
======

Sign-off of run 19 read VDD at 1.41% and VSS at 2.005%, both worst at the south-west
slice's supply pins at (61.3, 50.7) um, 2 um in x from a VDD strap on M9 and 23 um from
the nearest VSS strap. The difference is the M8 path to the VSS strap. Widening M8 to the
technology's limit and halving its pitch gave VDD 0.93% and VSS 0.77% in run 21 (the
M9 straps are 4 um, the widest that the deck's M9.W.5 passes). Run 28 carries the same
grid with its first strap moved off the die's edge.

Port rebudget
=============

The slice's budgets were set once from flat timing of run 19 (func, SS): each input group
takes the latest arrival at any of its slice pins, from the mean clock arrival and
rounded up to a whole percent of the period, and the outputs the share that the top
takes after them.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Ports
     - Before
     - Flat arrival or share (run 19)
     - After
   * - lookup lane data
     - 40%
     - 615.6 ps, 73.9%
     - 74%
   * - lookup lane mask
     - 40%
     - 473.3 ps, 56.8%
     - 57%
   * - lookup lane address
     - 40%
     - 421.7 ps, 50.6%
     - 51%
   * - lookup valid, fence, reset
     - 40%
     - 340.1 ps, 40.8%
     - 41%
   * - drain grant
     - 35%
     - 271.0 ps, 32.5%
     - 35%
   * - drain epoch
     - 35%
     - 434.9 ps, 52.2%
     - 53%
   * - configuration
     - 60%
     - 504.5 ps, 60.6%
     - 61%
   * - drain, credit, epoch and event outputs
     - 65%
     - 66.4% after the pins
     - 67%

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (slice of run 19, top run 19)
     - After (slice of run 23, top run 28)
   * - Slice setup / hold at sign-off
     - +36.4 / +7.4 ps
     - +27.7 / +5.4 ps
   * - Worst setup crossing, flat, func SS
     - +29.0 ps, lookup0_data into slice 2
     - +40.5 ps, lookup0_data into slice 2
   * - Worst hold crossing, flat, func FF
     - +8.0 ps, drain_mask out of slice 0
     - +14.7 ps, drain_mask out of slice 1

The lookup data reach a south slice late but go straight to the entry's input register
inside it, so the rebudget moved the slice's repair off those short paths. The top's
global route overflow fell from 51,442 (run 21) to 39,737 (run 23) with the new views
alone, a change that the timing-driven placement made and that was not studied further.

Scan enable tree
================

``flow/top/scan_enable_tree.tcl`` runs after the chains are stitched. It removes the
buffers that the timing-driven placement put on ``scan_en``, splits the 11,863 enable pins
by halving their box until each group holds at most 16 pins within 20 um, gives each
group a BUFx4f at its centre, and groups the buffers six to a parent (BUFx12f) up to one
root beside the port: 892, 149, 25 and 5 buffers and the root in run 28. Sign-off then counted 92
pins over the slew limit at SS in run 28: the five level-3 buffers' inputs (830 ps at
worst), on the root's net across the die, and 87 data pins behind long crossbar nets.
Run 29 put a repeater every 40 um on the upper branches (108 repeaters), but its repair
could not route its setup rounds, so it was not kept and sign-off did not read it; the
slew of the root's net stays open with the crossbar nets.

Slew repair after routing
=========================

Sign-off of run 28 left 92 pins over the slew limit at SS. The repair stage's own rounds
for limits buffer thousands of nets (6,541 to 8,636 buffers a round in run 28), whose
repeaters do not route in the band, so those rounds are taken back whole; and the flow
times ``scan_en`` under case analysis, so it reads no slew on the scan enable tree at
all. A stage of its own now runs between the functional and the shift sessions of the
repair (``top-eco``; settings in ``flow/top/eco.mk``). It frees ``scan_en`` to read the
slews on extracted wires at the slow corner, and puts repeaters only on the nets that are
over: a chain on each over-limit branch of the scan enable tree, one repeater every 80
um along the route's L from the driver to the load, and on each data net one repeater
halfway from its driver to the loads that are over, driving those loads. Each group (the
tree, the data nets whose loads have 20 ps of setup slack or more, the others) is
placed, routed and extracted in a trial of its own and taken back if it leaves router
violations, or takes setup below 1 ps or hold below 5 ps (or below where they stood
before it), with 0.1 ps allowed for noise. A second pass takes the pins still over. The stage ends with rounds of the
repair's setup repair on the full extraction, to a margin of 4 ps.

The stage was tried three times on copies of run 28's repaired route
(``5_4_eco_func.odb``), each followed by the shift session, the fillers, the flow's stage
report and final report, and a scratch ``signoff run --only slack,electrical``:

.. list-table::
   :header-rows: 1
   :widths: 8 34 16 14 14 14

   * - Trial
     - Settings
     - Repeaters kept
     - Pins over after (flow)
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - A
     - trials aim at 1 ps, no setup rounds
     - 16 tree, 99 data
     - 0 (269 before)
     - -0.9 / +5.7
     - +2.4 / +5.8, electrical passes
   * - B
     - trials aim at 4 ps, two setup rounds to 4 ps
     - 16 tree, 90 data
     - 35
     - +0.9 / +5.7
     - not run
   * - C
     - trials aim at 1 ps, two setup rounds to 4 ps (committed)
     - 16 tree, 99 data
     - 0
     - +2.0 / +5.7
     - +2.4 / +5.8, electrical passes

Every trial group routed with no router violation. In trial B the data nets with little
slack lost 0.3 ps and were taken back, and 35 pins stayed over. The stage's last
reading on the full extraction, before the shift session, was +2.3 ps in trial A, +4.8
ps in trial B and +5.0 ps in trial C. The flow's setup in the table is the stage report's
after the shift session has placed the filler cells: on trial A's database the flow's
extraction read +2.3 ps with the fillers taken out and -0.9 ps with them in place, while
sign-off read +2.4 ps; the last setup rounds keep that 3.2 ps in hand. Sign-off's slew
reading is lower than the flow's (92 pins over on run 28 against the flow's 269).

