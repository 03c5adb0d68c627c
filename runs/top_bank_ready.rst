===================
Top bank ready path
===================

Every placement of the top failed setup in ``u_bank_arbiter`` on paths from the
``l1_bank{b}_ready`` inputs. The ready arrives 415 ps into the cycle, and its pins sit at
the ends of the north edge, while the arbiter sits at the north end of the spine
(x 126 to 261 um), so about 210 to 260 ps of wire and buffers lie between them. Six gate
levels follow the ready (AND5, OR4, OR5, INV, OR2, AO21), where the specification assumed
one gate and about 175 ps of wire.

::

   u_bank_arbiter.previous_valid[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  785.3  802.6  -17.3 (VIOLATED)
   u_bank_arbiter.previous_valid[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  783.5  833.9  -50.3 (VIOLATED)

The RTL already applies the ready only at the AND in front of the OR over the eight banks,
but synthesis rebuilds the cone. A rewrite of the arbiter with per-bank picks formed
without the ready gave the same depth, because at synthesis the ready paths have about
175 ps of slack and the tool has no reason to put the ready last. The rewrite was
reverted. With a trial input delay of 675 ps, which carries the placed wire, synthesis
put the ready into the AND-OR over the banks and the synchronous-reset gate and still
missed by 69 ps. The eight-way AND-OR and the reset gate are the function, so one gate
after the ready cannot be met, and the specification now says that the ready enters only
the AND-OR over the eight banks and the select of each bank's pointer. No RTL change was
made.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Worst endpoint
     - Setup WNS (est.)
     - TNS
   * - Run 1, density 0.45
     - previous_valid[0]
     - -17.3 ps
     - -43.0 ps
   * - Run 3, band 130 um
     - previous_valid[2]
     - -50.3 ps
     - -264.1 ps
   * - Run 5
     - previous_valid[2]
     - -18.8 ps
     - -18.8 ps
   * - Run 6, placed
     - previous_valid[0]
     - -1.8 ps
     - -1.8 ps
   * - Run 6, after the tree and repair
     - -
     - +36.7 ps
     - 0

After the tree and its repair in run 6 the path met, so the repair can close it at that
stage. The levers that remain are the floorplan (the ready pins of banks 0 and 7 are the
farthest from the spine), a synthesis constraint that carries the wire estimate, and
letting synthesis move the reset gate ahead of the ready. None of them has been tried in
layout. At global route of run 6 the arbiter paths are hidden behind the crossbar's
failures (see *Top first global route*), so whether the path holds after routing is not
known.
