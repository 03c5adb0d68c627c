======================
Top first global route
======================

Run 6 of the top took the slice views of 10:06, written from the routed slice, through
placement at 10:11, the clock tree and repair at 10:12 (``top-cts``) and global route at
10:14 (``top-grt``). The tree and its repair met setup and hold, with 6,679 hold buffers.
Global route then failed on congestion, and timing on its wire estimate failed widely.

::

   [INFO GRT-9011] Tightest area (119.7, 60.4) (122.0, 62.7) um: 216% of what detailed routing can fill; 11.2% of the die is above 100%.
   Total         10076391       4592184           45.57%            14 / 13 / 78621
   g_bank[0].u_l1_output.l1_data[60]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1183.9 1374.4 -190.5 (VIOLATED)
   u_slice3/lookup0_data[161] (stb_slice)  981.3 1162.3 -181.0 (VIOLATED)

Overflow sits mostly on M2 (30,017) and M4 (18,171), and 11.2% of the die is above
what detailed routing can fill. The tightest gcell lies at the spine-side edge of the
south-west slice, where its pins are. Of the 803 failing endpoints, 528 are L1 output
registers at the end of the crossbar and most of the rest are slice lookup inputs, so the
failures lie on the drain buses into the crossbar and on the lane buses in the spine. The early global routes of runs 1 to 5 reported 78,038 to 91,838 tracks of
congestion except run 4 (crossbar grouped by bank, 552,508), so the congestion was known
from placement on.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 3_place
     - 4_cts and repair
     - 5_1_grt
   * - Setup WNS (est.)
     - -1.8 ps
     - +36.7 ps
     - -190.5 ps
   * - Setup TNS
     - -1.8 ps
     - 0
     - -29,315.7 ps
   * - Hold WNS (est.)
     - -0.3 ps
     - +10.0 ps
     - -23.5 ps (TNS -5,659.9 ps)
   * - Top cells
     - 56,680
     - 60,027
     - 60,027
   * - Overflow (tracks)
     - -
     - -
     - 78,621

Repair after global route was not run on this result, and no detailed route of the top
exists. At the time of this record the top was being placed again (its placement logs are
of 11:42), and neither that run nor its global route was finished. The top's early
sign-off on ``3_place.def`` at 10:31 passed lock, placement, exceptions, constrained and
sdc, without slice Liberty for its slice paths.
