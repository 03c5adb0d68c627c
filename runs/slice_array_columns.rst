=============================================
Slice array columns and global-route overflow
=============================================

The thirteen arrays stand in three columns behind the register strip on the pin edge
(x = 0). The first order, with the five-array column nearest the pins, gave 2,038 tracks
of global-route overflow. The wires to the far columns and to the CAM, mask file and
matrix beyond them cross the first column through its gaps, and a column of five leaves
the narrowest gaps.

The macro hook now fills the columns 4, 4 and 5 from the pin edge, so the fullest column
is the one farthest from the pins and no wire has to cross it. Overflow after that change
was 56 tracks. The final floorplan (09:29) places the first array of each column at:

::

   slice macros: u_data_array.g_macro\[0\].u_sram.u_macro column 0 at 33.642 3.072
   slice macros: u_data_array.g_macro\[4\].u_sram.u_macro column 1 at 51.678 3.072
   slice macros: u_data_array.g_macro\[8\].u_sram.u_macro column 2 at 69.768 3.072
   [INFO GRT-9010] 64 gcell edges exceed the adjusted capacity by 64 tracks; all have free tracks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Columns 5, 4, 4
     - Columns 4, 4, 5
   * - Global-route overflow (tracks)
     - 2,038
     - 56
   * - Final run, before and after repair
     - -
     - 142 and 64, all with free tracks

The 2,038 and 56 come from the slice engineer's notes, because the logs of those two runs
were overwritten. Every logged run from 09:06 on has the 4, 4, 5 order, and each
detailed route ended with 0 violations. The tightest gcell of the final run is at
(69.5, 58.1) um, at the far column, at 106% of what detailed routing can fill.
