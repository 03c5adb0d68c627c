====
Runs
====

Every run of the layout that is on record is listed here, slice first and top second, in
the order the runs were made. All runs were made at 833 ps, on four threads, on
2026-12-23, except the slice's rows of 07:53 and 09:05 and the top's from run 15 on,
which were made on 2026-12-24. Setup is the worst slack at the slow
corner and hold the worst slack at the fast corner, in ps, and TNS is the setup TNS. Cells are placed standard cells without taps,
endcaps and macros. Overflow is the global router's count of tracks over capacity, and DRC
is the detailed router's final violation count.

Slack figures marked "est." time the data arrays through their typical-only Liberty with a
10% derate, or time the top through slice views built from it, so they are estimates. A
dash means that the stage did not produce the figure.

Slice
-----

Commands are ``make -f tools/slice.mk`` with the target given. A target runs every stage
before it whose inputs have changed, so one run can reach several stages.

.. list-table::
   :header-rows: 1
   :widths: 11 14 10 9 10 6 10 14 5 10 8

   * - Time
     - Run
     - Target
     - Stage
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Util.
   * - 08:34
     - Floorplan with the repair before the barred cells
     - slice-floorplan
     - 2_floorplan
     - -
     - -
     - -
     - -
     - -
     - 27,504 in, 26,812 resized
     - 49.5% in
   * - 08:37
     - First synthesis and placement
     - slice-place
     - 1_synth
     - -4 (estimate of the layout)
     - -
     - -
     - -
     - -
     - 27,504 (6,960 registers)
     - -
   * - 08:37
     - First synthesis and placement
     - slice-place
     - 3_place
     - +32.6 est.
     - 0
     - -13.3 est.
     - -
     - -
     - 31,131
     - 57.6%
   * - 09:06
     - Arrays on their own buffers, hold margin 6 ps
     - slice-cts
     - 4_cts
     - +11.7 est.
     - 0
     - +6.0 est.
     - -
     - -
     - 32,752
     - 59.8%
   * - 09:11
     - First global route
     - slice-grt
     - 5_1_grt
     - +12.5 est.
     - 0
     - +6.6 est.
     - 74, 18 after repair
     - -
     - 34,300
     - 60.8%
   * - 09:14
     - First detailed route, outline 120.528 um wide
     - slice-route
     - 5_route
     - +39.9 est.
     - 0
     - +8.1 est.
     - 137, 57 after repair
     - 0
     - 33,383
     - 60.5%
   * - 10:03
     - Final synthesis
     - slice-abstract
     - 1_synth
     - -4 (estimate of the layout)
     - -
     - -
     - -
     - -
     - 27,381 (6,959 registers)
     - -
   * - 10:04
     - Final placement
     - slice-abstract
     - 3_place
     - +5.9 est.
     - 0
     - -13.1 est.
     - -
     - -
     - 31,087
     - 57.8%
   * - 10:04
     - Final clock tree
     - slice-abstract
     - 4_cts
     - +27.4 est.
     - 0
     - +6.5 est.
     - -
     - -
     - 33,077
     - 60.0%
   * - 10:05
     - Final global route
     - slice-abstract
     - 5_1_grt
     - +18.4 est.
     - 0
     - +7.7 est.
     - 142, 64 after repair
     - -
     - 33,377
     - 60.5%
   * - 10:05
     - Final detailed route, extracted
     - slice-abstract
     - 5_route
     - +30.5 est.
     - 0
     - +7.6 est.
     - -
     - 0
     - 33,377
     - 60.5%
   * - 15:54
     - Final report and GDS of the 10:05 route
     - slice-final
     - 6_final
     - +30.5 est.
     - 0
     - +7.6 est.
     - -
     - 0
     - 33,377
     - 60.5%
   * - 15:55
     - First whole sign-off, see *Slice sign-off*
     - signoff
     - 6_final
     - +36.4 est.
     - 0
     - +7.4 est.
     - -
     - 0
     - 33,377
     - 60.5%
   * - 07:53
     - Run 23's slice: port budgets rebudgeted once from flat timing, to GDS
     - slice-final slice-abstract
     - 6_final
     - +26.4 est.
     - 0
     - +5.5 est.
     - -
     - 0
     - 34,512
     - 61.2%
   * - 09:05
     - Whole sign-off of run 23's slice, SIGNOFF PASS
     - signoff
     - 6_final
     - +27.7 est.
     - 0
     - +5.4 est.
     - -
     - 0
     - 34,512
     - 61.2%

The 10:03 to 10:06 rows are one run of ``slice-abstract SLICE_ABSTRACT_SOURCE=5_route``,
which also wrote the views that the top reads. Its floorplan was skipped as unchanged from
a floorplan run at 09:29. Utilization is the LEF area of cells, taps and macros over the
core. The slice has 2,933 taps (2,947 in the 08:37 run) and 13 macros in every row.

The 15:54 row skipped every earlier stage as unchanged. The 15:55 row is
``signoff run signoff/stb_slice.toml -j 4``, timed afresh at every corner from extracted
parasitics, and its DRC count is that of the kit's deck.

The 07:53 row is ``make slice-final slice-abstract`` from a clean folder after the
rebudget of the slice's port delays (see the run record of the top's limits, supply and
port rebudget); its cells include 13,240 buffers and inverters, and 8.7% are SLVT. The
09:05 row is ``signoff run signoff/stb_slice.toml -j 4 --record`` on it.

Two earlier trials are known only from the engineers' notes, because their logs were
overwritten: the arrays in three columns of 5, 4 and 4 with the fullest column nearest the
pins (2,038 tracks of global-route overflow), and the arrays clocked from the nearest
register leaf (594 ps of clock slew, setup -96 ps, 6,875 hold buffers when repair stopped
at its limit). The scratch sign-off runs on the routed slice are recorded in *Slice grid
on hook buffers*.

Top
---

Commands are ``make -f tools/top.mk`` with the target given. The top was placed with a
stand-in slice first and then with the slice views of the day, and each placement was
followed by an early global route (``top-early-route``), whose overflow is listed. Top
cells include port buffers and repeaters.

.. list-table::
   :header-rows: 1
   :widths: 11 16 10 9 10 8 8 12 5 11

   * - Time
     - Run
     - Target
     - Stage
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
   * - 08:38 to 09:00
     - First synthesis, with the slice views of 08:38
     - top-synth
     - 1_synth
     - -
     - -
     - -
     - -
     - -
     - 31,428 (9,105 registers), 25 ties
   * - 08:40
     - Stand-in slice 148 x 110 um, die 433.8 x 333.7 um, own synthesis
     - top-place
     - 3_place
     - -185 on the request path est.
     - -
     - -
     - -
     - -
     - 55,650
   * - 09:00
     - Run 1, die 387.5 x 298.1 um, density 0.45
     - top-place
     - 3_place
     - -17.3 est.
     - -43.0
     - -0.4 est.
     - 90,766
     - -
     - 56,849
   * - 09:05
     - Run 2, density 0.30
     - top-place
     - 3_place
     - -32.5 est.
     - -139.5
     - -0.0 est.
     - 91,838
     - -
     - 55,978
   * - 09:11
     - Run 3, band 130 um
     - top-place
     - 3_place
     - -50.3 est.
     - -264.1
     - -0.3 est.
     - 78,038
     - -
     - 59,414
   * - 09:23
     - Run 4, crossbar grouped by bank
     - top-place
     - 3_place
     - -11.9 est.
     - -40.9
     - -0.0 est.
     - 552,508
     - -
     - 64,692
   * - 09:31
     - Run 5
     - top-place
     - 3_place
     - -18.8 est.
     - -18.8
     - -0.5 est.
     - 87,920
     - -
     - 56,470
   * - 10:11
     - Run 6, slice views of 10:06
     - top-place
     - 3_place
     - -1.8 est.
     - -1.8
     - -0.3 est.
     - -
     - -
     - 56,680
   * - 10:12
     - Run 6, clock tree and repair
     - top-cts
     - 4_cts
     - +36.7 est.
     - 0
     - +10.0 est.
     - -
     - -
     - 60,027
   * - 10:14
     - Run 6, first global route
     - top-grt
     - 5_1_grt
     - -190.5 est.
     - -29,315.7
     - -23.5 est.
     - 78,621
     - -
     - 60,027

The first synthesis has no log of its own left, and its figures are those of the count
made at the time. The stand-in row comes from the floorplan log of 08:40 and the same
count. The synthesis was run again at 10:09 (31,174 cells, 9,087 registers, estimate met with 6 ps to spare). The
top was being placed again at 11:42.

The runs below were made later on the same day from the floorplan of the run record of
the top's band: a 130 um band, cell-free strips along the slices' pin edges and padded
cells, with the global route repaired incrementally from run 8 on.

.. list-table::
   :header-rows: 1
   :widths: 11 16 10 9 10 8 8 12 5 11

   * - Time
     - Run
     - Target
     - Stage
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
   * - 16:45
     - Run 7, band 130 um
     - top-grt
     - 5_1_grt
     - -276.4 est.
     - -63,636.2
     - -42.6 est.
     - 44,035
     - -
     - 62,440
   * - 17:08
     - Run 8, spine register
     - top-grt
     - 5_1_grt
     - -150.0 est.
     - -61,030.8
     - +0.9 est.
     - 61,430
     - -
     - -
   * - 18:37
     - Run 9, M7 straps off the west edge
     - top-grt
     - 5_1_grt
     - -293.4 est.
     - -159,391.6
     - -105.2 est.
     - 59,472
     - -
     - 74,752
   * - 21:35
     - Run 10, bump pins on their straps
     - top-route
     - 5_route
     - -53.0 est.
     - -629.8
     - -31.0 est.
     - 59,472
     - 418
     - 74,752
   * - 21:40
     - Run 11, lookup lane taps (scratch folder, not kept)
     - top-route
     - 5_route
     - -
     - -
     - -
     - 45,780
     - 444
     - 76,587
   * - 22:46
     - Run 12, second detailed-route call
     - top-route
     - 5_route
     - -53.0 est.
     - -649.7
     - -31.0 est.
     - 59,472
     - 118
     - 74,752
   * - 23:27
     - Run 13, rows one row below the north edge (stopped in routing)
     - top-route
     - 5_2_route
     - -311.6 est. at global route
     - -
     - -51.7 est. at global route
     - 61,746
     - 1,616 after round 6
     - -
   * - 23:27
     - Run 14, run 12 with repair after global route (stopped in routing)
     - top-route
     - 5_2_route
     - -158.8 est. at global route
     - -
     - -1.7 est. at global route
     - 61,746
     - 30,802 after round 4
     - -
   * - 02:38
     - Run 15, edge pins off the strap columns, VSS bumps in the VDD rows, scan port and scan_mode buffers, pin strip past the channel
     - top-route
     - 5_route
     - -33.8 est.
     - -33.8
     - -5.3 est.
     - 49,611
     - 188
     - -
   * - 02:45
     - Run 15b, run 15 with a 14 um pin strip
     - top-route
     - 5_route
     - -74.9 est.
     - -1,883.9
     - -0.9 est.
     - 43,545
     - 147
     - -
   * - 02:58
     - Run 16, run 15 with the north slices' spine registers by their drain pins (stopped in its report)
     - top-route
     - 5_2_route
     - -
     - -
     - -
     - 54,438
     - 25
     - -
   * - 03:00
     - Run 16b, run 15 with every slice's spine registers by its drain pins
     - top-route
     - 5_route
     - -110.8 est.
     - -2,015.0
     - +2.9 est.
     - 49,605
     - 0
     - 77,705
   * - 03:45
     - Run 18, run 16b with a 25% slew margin before routing
     - top-route
     - 5_route
     - -108.6 est.
     - -2,373.5
     - -7.1 est.
     - 47,848
     - 0
     - -
   * - 04:08
     - Run 19, run 16b as committed
     - top-route
     - 5_route
     - -110.8 est.
     - -2,015.0
     - +2.9 est.
     - 49,605
     - 0
     - 77,705
   * - 04:19
     - Run 19 repaired after routing
     - top-eco
     - 6_1_fill
     - -1.1 est.
     - -2.3
     - +6.3 est.
     - -
     - 0
     - 77,708
   * - 05:33
     - Run 20, run 19 with the bump grid set by the slices' centres, repaired
     - top-eco
     - 6_1_fill
     - -5.4 est.
     - -6.5
     - +6.3 est.
     - 49,605
     - 0
     - -
   * - 08:14
     - Run 21, run 19 with M8 straps of 2 um every 6 um, repaired
     - top-final
     - 6_1_fill
     - -9.8 est.
     - -60.1
     - +5.3 est.
     - 51,442
     - 0
     - 83,122
   * - 07:50
     - Run 22, run 21 with the repair at placement on a wire estimate times 1.63, stopped in detailed routing
     - top-route
     - 5_1_grt
     - -
     - -
     - -
     - 65,113
     - -
     - -
   * - 08:41
     - Run 22b, run 21 with estimates from the extraction rules, repaired
     - top-final
     - 6_1_fill
     - -37.5 est.
     - -467.3
     - -10.7 est.
     - 52,926
     - 77
     - -
   * - 08:28
     - Run 23, run 21 with the rebudgeted slice's views, repaired
     - top-final
     - 6_1_fill
     - -1.7 est.
     - -6.4
     - +5.1 est.
     - 39,737
     - 0
     - 84,631
   * - 08:00
     - Run 24, run 19's route repaired for limits alone, every round taken back
     - top-eco
     - 5_route
     - -
     - -
     - -
     - -
     - -
     - -
   * - 08:44
     - Run 25, run 23 with slew repair on the global route, stopped in detailed routing
     - top-route
     - 5_1_grt
     - -
     - -
     - -
     - 39,737 before the repair
     - -
     - -
   * - 09:19
     - Run 26, run 23 with the scan enable tree, repaired
     - top-final
     - 6_1_fill
     - -108.9 est.
     - -4,218.5
     - +4.9 est.
     - 51,720
     - 4
     - -
   * - 09:25
     - Run 27, run 23 with the first M8 strap off the south edge, repaired
     - top-final
     - 6_1_fill
     - -88.4 est.
     - -3,744.1
     - +5.1 est.
     - 48,170
     - 0
     - 86,327
   * - 09:27
     - Run 28, run 26 with the first M8 strap off the south edge, repaired (layout of record)
     - top-final
     - 6_1_fill
     - -0.1 est.
     - -0.1
     - +5.7 est.
     - 51,492
     - 0
     - 86,873
   * - 10:08
     - Run 29, run 28 with repeaters on the scan enable tree, repaired
     - top-final
     - 6_1_fill
     - -107.8 est.
     - -
     - +5.6 est.
     - 52,168
     - 1
     - 88,218
   * - 15:24
     - Trial A of the slew repair stage on a copy of run 28's repaired route, trials aimed
       at 1 ps, no setup rounds
     - top-eco stages
     - 6_1_fill
     - -0.9 est.
     - -1.1
     - +5.7 est.
     - 51,492
     - 0
     - 86,988
   * - 15:42
     - Trial B, trials aimed at 4 ps, two setup rounds to 4 ps
     - top-eco stages
     - 6_1_fill
     - +0.9 est.
     - 0.0
     - +5.7 est.
     - 51,492
     - 0
     - -
   * - 15:45
     - Trial C, trials aimed at 1 ps, two setup rounds to 4 ps
     - top-eco stages
     - 6_1_fill
     - +2.0 est.
     - 0.0
     - +5.7 est.
     - 51,492
     - 0
     - 86,988
   * - 16:16
     - Run 30, the committed flow with the slew repair stage (trial C's settings), from
       the floorplan
     - top-final
     - 6_1_fill
     - +2.0 est.
     - 0.0
     - +5.7 est.
     - 51,492
     - 0
     - 86,988
   * - 22:05
     - Run 31, clock trunk to the slices, stages chosen at the tree step (separate
       checkout, not kept)
     - top-eco
     - 6_1_fill
     - not read
     - -
     - -10.5 est.
     - -
     - 0
     - -
   * - 22:25
     - Run 32, trunk balance step after routing, extraction not for timing (stopped)
     - top-eco
     - 5_4_eco_trunk
     - -
     - -
     - -
     - -
     - -
     - -
   * - 22:38
     - Run 33, trunk balance step extracting for timing (not kept)
     - top-eco
     - 6_1_fill
     - +2.3 est.
     - 0.0
     - +5.4 est.
     - -
     - 0
     - -
   * - 23:13
     - Run 34, slice mean by transition in both trunk steps (not kept)
     - top-eco
     - 6_1_fill
     - -39.5 est.
     - -
     - +5.2 est.
     - -
     - 0
     - -
   * - 23:47
     - Run 35, as run 34 with the tree step at 0 ps of transition (not kept)
     - top-eco
     - 6_1_fill
     - -11.2 est.
     - -16.4
     - 0.0 est.
     - -
     - 0
     - -
   * - 01:49
     - Run 36, M7 supply strap ends carried past their last via, trunk off (not kept)
     - top-final
     - 6_1_fill
     - -30.5 est.
     - -
     - +5.0 est.
     - -
     - 0
     - -
   * - 03:45
     - Run 37, run 30's flow with the flow's cell list in the repair and the M7 strap
       ends carried past their vias after it
     - top-final
     - 6_1_fill
     - +1.0 est.
     - 0.0
     - +5.7 est.
     - -
     - 0
     - 87,187
   * - 03:40
     - Run 38, trunk on the flow of run 37 without the cell list fix, eight functional
       rounds (not kept)
     - top-eco
     - 6_1_fill
     - -6.5 est.
     - -23.4
     - +5.2 est.
     - -
     - 0
     - -
   * - 04:00
     - Run 39, run 38's route repaired with the flow's cell list (not kept)
     - top-eco
     - 6_1_fill
     - -27.5 est.
     - -97.4
     - +5.2 est.
     - -
     - 0
     - -
   * - 04:25
     - Run 40, as run 39 with six setup rounds in the slew session (not kept)
     - top-eco
     - 6_1_fill
     - -27.5 est.
     - -97.4
     - +5.2 est.
     - -
     - 0
     - -
   * - 09:07
     - Run 41, trunk with the line clocks of banks 0 and 7 delayed, from the floorplan on
       (not kept: sign-off electrical)
     - top-final
     - 6_1_fill
     - +0.6 est.
     - 0.0
     - +5.2 est.
     - -
     - 0
     - 84,751
   * - 10:29
     - Run 42, run 41 with the slew stage repairing to its margins before its trials
       (not kept: sign-off electrical, one pin)
     - top-final
     - 6_1_fill
     - +1.8 est.
     - 0.0
     - +5.3 est.
     - -
     - 0
     - 84,892
   * - 11:23
     - Run 43, run 42 with the slew stage reading scan_mode's slews (layout of record until run 46)
     - top-final
     - 6_1_fill
     - +0.9 est.
     - 0.0
     - +5.2 est.
     - -
     - 0
     - 84,890
   * - 22:59
     - Run 44, the register bridge and threshold RTL from synthesis (not kept: hold)
     - top-final
     - 6_1_fill
     - +1.3 est.
     - 0.0
     - -8.3 est.
     - -
     - 0
     - 82,974
   * - 23:41
     - Run 45, run 44 with two trunk stages for hold out of the slices (not kept: flat
       timing)
     - top-final
     - 6_1_fill
     - +2.6 est.
     - 0.0
     - +5.2 est.
     - -
     - 0
     - 81,779
   * - 00:29
     - Run 46, run 44 with one trunk stage for hold out of the slices (layout of record)
     - top-final
     - 6_1_fill
     - +2.8 est.
     - 0.0
     - +5.2 est.
     - -
     - 0
     - 81,466

Run 10 drew each bump's supply pin on its strap, which removed the 111 "port not drawn"
violations of run 9 and changed nothing else. Run 11 gave every slice's lookup lane pin a
buffer of its own inside the spine; its detailed route stopped on unrouted nets, so it
has no routed slack. Both are described in the run record of the bump pins and lane taps.

Run 12 calls the detailed router a second time with the same arguments, from its own
wires. The second call restarts the router's rip-up schedule, and took the violations
from 418 to 118 in six minutes, with the same slack. Run 13 moved the top row of cells
one row below the die's north edge, to give its rail more vias (see the run record of the
top's sign-off), and run 14 let the flow repair timing after the global route. Both
changed the placement or the cells enough that the first detailed-route call stood at
1,616 violations after six rounds and 30,802 after four, against 624 and 987 at those
rounds in run 12, so both were stopped there and neither is kept.

Runs 15 to 19 are described in the run record of the top's routing and repair. Run 16b
is the first top with no router violation, and run 19 repeats it exactly from the
committed flow. Its repair stage takes setup from -110.8 ps to -1.1 ps with no new
violation. The top's slack after repair is the flow's, read on the layout that sign-off
judged. Run 20 moved only the bumps and the M9 straps, routed exactly as run 19, and
raised the VDD drop at slice 2 from 1.41% to 2.43%, so it was not kept.

Runs 21 to 29 are described in the run record of the top's limits, supply and port
rebudget. Each ran from a clean top build folder of its own, so its target ran every
stage; runs 23 and later read the views of the rebudgeted slice (the slice table's
row of 07:53). Run 29's TNS was not read.

Trials A to C ran the slew repair stage, the shift session and the reports on copies of
run 28's repaired route (``5_4_eco_func.odb``), with scripts outside the repository that
call the flow's stage commands, and run 30 is the committed flow from the floorplan on,
which repeated run 28 exactly up to that stage. They are described in the run record of
the top's limits, supply and port rebudget (section *Slew repair after routing*). Trial
B's cell count was not read. Run 30 was the layout of record until run 37.

``make signoff`` rebuilt both levels from a clean checkout of commit ``09742b9`` (the
slice from synthesis, the top from the slice's new views): the top's ``6_final.odb``
and ``6_final.def`` came out byte for byte those of run 30 (see the run record of the
top's sign-off, section *make signoff*).

Runs 31 to 35 built the clock trunk to the slices in a separate checkout, from the
floorplan on, and are described in the run record *Top clock trunk, trials*. The times
are those of each run's last log; run 31's setup after the
repair was not read from the final report, its functional session having ended at -9.6
ps. None is kept: the trunk is off in the flow of record. Run 36 (01:49, after midnight)
tried the fix of the drc miss of the third window draw and is described in the run
record of the top's sign-off, section *make signoff*.

Runs 37 to 40 were made on 2026-12-25. Run 37 was the layout of record until run 43; it and the
trial before it on a copy of run 30's route are described in the run record of the
top's sign-off (section *Run 37*). Runs 38 to 40 built the trunk on run 37's flow and
are described in the run record *Top clock trunk, trials*. Run 41 adds the line clock
delay of the far banks to the trunk, and runs 42 and 43 mend the slew stage after
routing; they are described in that record's sections *Run 41* and *Runs 42 and 43*.
Run 43 replaces run 37 as the layout of record.

Runs 44 to 46 were made on 2026-12-25 and 2026-12-26 (run 46 after midnight), after the
RTL changes of the register bridge and the threshold's reset value, on a slice rebuilt
from synthesis that gives the same views. They are described in the run record *Top
runs 44 to 46: register bridge and threshold*. Run 46 replaces run 43 as the layout of
record.
