===================================
Slice array clocks and hold buffers
===================================

Each array has 50 ps of hold time on its write pins and about 50 fF on its two clock
pins. The specification hung the array clock pins on the register tree, next to the
registers that drive them. The first trial did exactly that, on the nearest register
leaf. Five arrays landed on one leaf, which gave 594 ps of clock slew and setup -96 ps,
and hold repair stopped at its limit after 6,875 buffers.

The clock hooks now take the array clock pins off the net before the tree is built, and
after it give each array a buffer of its own, 3 um beside its pins. The buffer taps
the tree ``SLICE_ARRAY_CLOCK_LEVELS`` = 4 levels above the nearest registers' leaf, so
that the array is clocked a little before its write registers and its hold needs fewer
buffers. The same run lowered the hold margin from 10 to 6 ps, so the shares of the two
changes are not known apart. The tree is bounded by ``-max_skew 25``.

::

   slice clock: u_data_array.g_macro\[0\].u_sram.u_macro on array_clock_buffer_0 from clknet_leaf_2_clk
   [WARNING CTS-0912] The tree of clk has a skew of 19.1 ps, and routing may add 19.8 ps. That passes -max_skew.
   [INFO RSZ-0032] Inserted 1502 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Array clock
     - Hold margin
     - Hold buffers after the tree
     - 4_cts setup / hold
     - Source
   * - Nearest register leaf
     - 10 ps
     - 6,875 (limit)
     - -96 ps / -
     - notes
   * - Own buffer at the leaf level
     - 10 ps
     - 4,593 to 5,364
     - -
     - notes
   * - Own buffer four levels up (09:06)
     - 6 ps
     - 1,261
     - +11.7 / +6.0 ps
     - cts.log
   * - Same (09:11)
     - 6 ps
     - 2,068
     - +29.8 / +6.0 ps
     - grt.log
   * - Same (09:14)
     - 6 ps
     - 1,509
     - +26.3 / +6.9 ps
     - route.log
   * - Same, final (10:04)
     - 6 ps
     - 1,502
     - +27.4 / +6.5 ps
     - final.log

The first two rows come from the slice engineer's notes, since their logs were
overwritten. The 09:11 run fed eleven of the thirteen array buffers from one net
(``clknet_2_0__f_clk``) and needed 2,068 buffers, outside the range of 1,261 to 1,509
that the notes give. The hold figures are estimates, because the arrays' hold time comes
from their typical-only Liberty. The split between the margin change and the clock change
was never measured.
