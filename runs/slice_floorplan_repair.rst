==========================================
Barred cells in the slice floorplan repair
==========================================

The flow's floorplan step repairs timing before any step reads the flow's list of barred
cells. In the run of 08:34 the repair was free to use RVT and the xp cells, and it
resized almost the whole netlist, nearly every change a VT swap.

::

   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,vt_swap -verbose
   [INFO RSZ-0051] Resized 26812 instances: 287 up, 0 up match, 0 down, 26525 VT

The RVT cells are meant only for the clock gate of the RTL, and the xp cells are hard to
route. The floorplan hook now calls ``set_dont_use`` with the flow's list before
anything else, and the make include passes that list on the command line because the
platform overwrites it. The next run, at 08:37, resized 2,905 cells, of which 1,822 were VT
swaps among the allowed flavors.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Floorplan repair
     - 08:34, list read late
     - 08:37 on, list read first
   * - Instances resized
     - 26,812
     - 2,905 (2,568 in the final floorplan)
   * - VT swaps
     - 26,525
     - 1,822 (1,812)
   * - Setup WNS after the repair (est.)
     - +23.2 ps
     - +36.9 ps

The 08:34 floorplan was not placed. The count of RVT and xp cells that it left was not
reported, because the stage report counts only SLVT.
