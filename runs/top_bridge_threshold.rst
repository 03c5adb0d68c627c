=================================================
Top runs 44 to 46: register bridge and threshold
=================================================

Two RTL changes of the top (commit ``5816949``) needed a new layout of the top. The
register bridge no longer acknowledges a repeated access whose request fell while the
repeat was in flight, and ``CLOSE_THRESHOLD`` resets to 16 instead of 8 (see the
specification's sections *Register bridge and resets* and *Throughput floor*). The
slice is unchanged; it was rebuilt from synthesis on this machine in the same session
and gives the same views as before (mean register clock arrival 155.9 ps at a clock
transition of 240 ps). The runs were made on 2026-12-25 and 2026-12-26, on four
threads, with ``make top-final``; run 44 from synthesis, runs 45 and 46 from the repair
stage in checkouts of their own, on copies of run 44's route.

Threshold on the testbench
==========================

The reset value of 16 comes from the specification's derivation. Before it was
set, the testbench's spread stream of new partial lines (four random streams a value,
4,000 cycles each, after 300 cycles) gave 1.79 to 1.80 stores per cycle at a threshold
of 8, with about 400 cycles of ready low, and 2.000 at every value measured from 12 to
32.
At 16 the eight streams of the workload give 2.000 with no ready-low cycle.

On 2026-12-26 the same stream was measured at 8 to 16 in a copy of the design whose
reset value was set from the command line (four seeds each, stores per cycle and
ready-low cycles in 4,000 cycles): 8 gave 1.790 to 1.800 (401 to 419 low), 9 gave
1.901 to 1.923 (155 to 198), 10 gave 1.976 to 1.983 (34 to 48), 11 gave 1.996 to
1.998 (3 to 9), and 12 to 16 gave 2.000 with none. At 12 the fewest credits that any
slice held fell to R = 4, at 16 to 7 or 8. This stream cannot tell 12 to 15 from 16.

The pairs of this stream draw their two slices at random, so one slice can get new
lines in more than nine cycles in a row; the interface's definition of a spread stream
names this case since commit ``d5758b8``. Measured again on 2026-12-26 with a bench
build of that commit's testbench (seeds 1 to 4, 4,000 cycles after 300), it gave 2.000
stores per cycle with no ready-low cycle at 16, 24, 32, 40, 48 and 63. Run lengths
were not counted.

Runs of new lines to one slice
==============================

A stream in which one slice gets a new partial line in every cycle for K cycles, its
partner store rotating over the other three slices and the burst then moving to the
next slice, gives every slice a quarter of the lines and still loses the ready at the
reset value once K is long. Its bank pattern is redrawn every three pairs: random
banks, both stores of a pair to one bank, or one bank for three pairs. The workload
runs it at K = 9, the bound that the *Sabalpalm-STB Interface* sets on a stream sent
to each slice in turn, and
requires 2.000 with no ready-low cycle; ``+burst_length=K`` and ``+close_threshold=T``
measure other cases without judging them. Measured with the testbench of commit
``59f8fe7`` (the sign-off's bench build), seeds 1 to 4, stores per cycle over 3,000
cycles after 300 (ready-low cycles in parentheses):

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - K
     - T = 12
     - T = 14
     - T = 16
     - T = 20
     - T = 24
   * - 9
     - 1.999 to 2.000 (0 to 1)
     - 2.000 (0)
     - 2.000 (0)
     - 2.000 (0)
     - 2.000 (0)
   * - 16
     - 1.949 to 1.957 (64 to 76)
     - 1.999 to 2.000 (0 to 2)
     - 2.000 (0)
     - 2.000 (0)
     - 2.000 (0)
   * - 32
     - 1.881 to 1.904 (144 to 178)
     - 1.957 to 1.971 (43 to 64)
     - 1.989 to 1.995 (7 to 17)
     - 2.000 (0)
     - 2.000 (0)
   * - 64
     - 1.856 to 1.875 (187 to 216)
     - 1.892 to 1.912 (132 to 162)
     - 1.935 to 1.959 (62 to 98)
     - 1.981 to 1.993 (10 to 29)
     - 1.993 to 1.999 (1 to 10)

The stream of commits ``2a66c89`` to ``22ff012`` set a pair's two random banks with an
array literal of two function calls, which the simulator compiled so that the second
store always went to bank 0. In the sign-off's coverage build that load lost the ready
in one cycle of 3,000 at K = 9 and the reset value, so commit ``22ff012`` judged the
stream only on request; with the banks drawn one by one (commit ``59f8fe7``) it passes
in both builds and is judged again. Figures measured with the faulty stream are not
kept. The K = 9 check is not tight to 16: 14 also holds it, and 12 loses one cycle on
one of four seeds.

Run 44
======

Up to the route, run 44 is the committed flow of run 43 on the new netlist. It routed
with no violation and stood at -70.2 ps setup and -7.6 ps hold before the repair. The
trunk balance took no delay stage (the slices' registers 4.2 ps before the top's at
SS, inside half a stage), where run 43 had taken one. The functional repair kept two
rounds (setup -61.5, then -17.5 ps) and undid the third, and the slew stage's rounds
took setup to +5.1 ps. Hold stayed at -7.5 ps through every round::

   [INFO RCX-0910] Routed: setup slack -66.432, total -1562.505, hold slack -7.507, ...
   final |       0 |     923 |            0 |    +0.1% |  -7.507 | -430.635 | g_spine\[1\].u_drain_spine.spine_data\[296\]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The 30 failing endpoints are drain spine registers of slice 1, fed straight from the
slice's drain outputs (worst ``spine_data[296]``, -8.3 ps at FF). Those paths have
634 ps of setup, so the repair was free to add hold buffers, but its buffers there
did not route and went back with their rounds. The flow report ended at +1.3 ps setup
and -8.3 ps hold, in both modes. Across the slice edge, hold into the slices stood at
+52.3 ps and setup at +83.6 ps out of the slices and +59.0 ps into them, so the slices'
clock had room to move later.

The trunk balance now adds delay stages after the mean balance while hold out of the
slices is short at FF and hold into them keeps a stage above the repair's margin.

Run 45
======

Run 45 added stages until hold out of the slices reached the repair's 5 ps margin::

   trunk balance: hold at the fast corner -7.5 ps out of the slices, 52.5 ps into them
   trunk balance: hold at the fast corner 3.2 ps out of the slices, 40.9 ps into them
   trunk balance: hold at the fast corner 12.0 ps out of the slices, 30.8 ps into them
   trunk balance: 2 delay stage(s); the slices' registers lie -32.0 ps before the top's at the slow corner

The flow report read +2.6 ps setup and +5.2 ps hold, shift hold +5.2 ps, with no
router violation and no pin over the slew limit, and every project check passed but
flat timing. With the slices' registers 32 ps after the top's, the mean clock
arrival of the flat layout, from which the top's port budgets count, moved later, and
flat timing read -1.1 ps of hold at FF on the L1 bank data outputs (``l1_bank6_data[143]``
and 7 more, in both modes). The balance now adds stages only while hold out of the
slices is negative and leaves the rest to the repair.

Run 46
======

Run 46 took one stage (hold out of the slices +3.2 ps, into them +40.9 ps; the slices'
registers 15.3 ps after the top's at SS). The functional repair kept two rounds
(setup -66.4, then +1.6 ps, hold +5.1 ps) and undid the third, which brought
violations. The slew stage left no pin over the limit, and the shift session kept
hold at +5.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 44
     - Run 45
     - Run 46
   * - Trunk delay stages
     - 0
     - 2
     - 1
   * - Flow report, setup at SS / hold at FF
     - +1.3 / -8.3 ps
     - +2.6 / +5.2 ps
     - +2.8 / +5.2 ps
   * - Shift hold at FF
     - -8.3 ps
     - +5.2 ps
     - +5.2 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Top standard cells (SLVT share)
     - 82,974 (6.3%)
     - 81,779 (6.0%)
     - 81,466 (6.1%)
   * - Flat timing, func hold at FF
     - not run
     - -1.1 ps
     - +5.2 ps
   * - Flat timing, worst crossing hold at FF
     - not run
     - +12.1 ps
     - +5.3 ps

Every project check passed on run 46: the route stage (functional and shift reports),
floorplan, SLVT and layers, the reserved M7 tracks (2,222 of 6,664 reserved,
223,864 signal and 127,853 supply shapes, none on a reserved track), clock,
equivalence of ``6_final``, four-state reset, scan shift through every chain, and
flat timing::

   func slow setup wns 2.8 tns 0.0
   func slow hold wns 20.0 tns 0.0
   func slow setup crossing 63.3 u_slice2 drain_req_entry0 out
   func fast hold wns 5.2 tns 0.0
   func fast hold crossing 5.3 u_slice1 drain_data out
   shift slow hold wns 20.0 tns 0.0
   shift fast hold wns 5.2 tns 0.0

The clock check reads the top's registers at 332.7 to 380.8 ps and the four slice pins
at 166.7 to 170.0 ps at SS. Run 46 is the layout of record; its sign-off is in the run
record *Top sign-off runs*, section *Run 46*.

Open
====

- The repair's hold buffers at the drain spine registers of slice 1 did not route in
  run 44; the cause was not looked into further, and the trunk's delay stage stands in
  for them.
- Hold out of the slices at FF is the tightest crossing in flat timing (+5.3 ps), and
  each trunk stage trades it against the L1 ports' hold, since the ports' budgets
  count from the flat layout's mean clock arrival.
