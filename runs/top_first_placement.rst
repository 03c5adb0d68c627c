=================================
Top first synthesis and placement
=================================

The top was first synthesized against the slice views of 08:38, which were written from
the placed slice. Synthesis gave 31,428 cells and 25 ties, of which 9,105 are registers
(9,085 scan flops after the swap, 16 clock gates and the 4 flops of the two reset
synchronizers). The first placement, run 1 at 09:00 with ``make -f tools/top.mk
top-place``, used the die that the top floorplan derives from the slice abstract,
387.504 x 298.080 um, and a placement density of 0.45.

::

   Top die 387.504 x 298.08 um, spine 142.128 um, channel 8.076 um
   u_bank_arbiter.previous_valid[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  785.3  802.6  -17.3 (VIOLATED)

Placement added 25,446 buffers, about 6,960 of them port buffers and the rest repeaters
on the retire lanes, which go to all four slices, and on the 4 x 681 drain bits into the
crossbar. The placed top has 56,849 cells against the 45,000 planned, 26% more, because
the repeaters come to about 18,000. Seven endpoints failed setup, all in the bank arbiter
behind the late bank-ready inputs (see *Top bank ready path*).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Plan
     - Synthesis
     - Run 1
     - Stand-in slice
   * - Die (um)
     - 433 x 333
     - -
     - 387.5 x 298.1
     - 433.8 x 333.7
   * - Top cells
     - 45,000
     - 31,428
     - 56,849
     - 55,650
   * - Buffers
     - 7,000 port buffers
     - 0
     - 25,446
     - 12,648
   * - Taps and endcaps
     - -
     - -
     - 6,813
     - 7,771
   * - SLVT share
     - at most 28%
     - 78 cells
     - 4.6%
     - 23.9%
   * - Setup WNS / TNS (est.)
     - -
     - -
     - -17.3 / -43.0 ps
     - -185 ps on the request path
   * - Hold WNS (est.)
     - -
     - -
     - -0.4 ps
     - -

The stand-in run placed the top around a 148 x 110 um stand-in slice whose outputs came
296 ps after the clock (35% of the period), and the slice request path to the arbiter
failed by 185 ps there. The slice abstract of the real layout gives 157 ps from clock to
output on that path, which left it 54 ps of slack in run 1. The early global route of run
1 reported 90,766 tracks of total congestion. Clock tree, repair and routing were not part
of this run.
