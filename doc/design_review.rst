===========================
Sabalpalm-STB Design Review
===========================

The specification was reviewed before any design work, by reviewers who had
no part in it and were given only the requirements and the specification.
They worked concrete cases through it cycle by cycle, recomputed its budgets
and reported only faults that they could show with a failing case. The
specification was then fixed. The last row comes from a later review of the
fixed specification. Cases refer to *Sabalpalm-STB Specification* and
*Sabalpalm-STB Interface*.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A slice holds ready lines X and Y, and X is granted in cycle t. Line
       W, older than both, becomes ready in cycle t, so the request seen in
       t + 1 is (W, X). The rule "take the second candidate after a grant"
       grants X again, and Y would be granted twice later. The L1 gets a
       duplicate, the credit comes back twice and a later store is lost.
     - High
     - Each candidate carries its entry index. The arbiter takes candidate 0
       unless it is the entry it granted that slice in the previous cycle,
       and ``drain_grant`` says which candidate it took.
     - Drain run with an older line becoming ready in the cycle of a grant
       and with back-to-back grants from one slice. The scoreboard checks
       that every line reaches the L1 once. The Murphi model of the slice
       pipeline checks that no entry is granted twice.
   * - A slice holds X, older, for bank 3, which is not ready, and Y for
       bank 5, which is. The interface had Y granted at once, while the
       arbiter offers only the oldest line, and it named an age order
       between slices that the rotating priority does not keep. A testbench
       written from it would fail a correct design.
     - Medium
     - The interface gives the head-of-line rule, the rotation per bank, a
       free order between slices and grant order within each bank.
     - Bank-conflict run, which checks head-of-line order per slice and the
       rotation per bank.
   * - With the retire ready low and ``fence_ready`` high, a fence
       transferred while an older store S waited on port 0. S then
       transferred with a younger store T in the new epoch, and T drained
       first from another slice.
     - High
     - ``fence_ready`` is the retire ready and-ed with a free epoch.
     - Fence run in which the store queue model presents a fence with older
       stores during retire stalls. The Murphi message model checks epoch
       order at the L1.
   * - Epochs 0 to 2 are in use and epoch 0 waits behind a busy bank. Fence
       F1 takes epoch 3, the registered ``fence_ready`` still sees an epoch
       free, and F2 in the next cycle takes epoch 0 while it still holds
       lines.
     - High
     - ``fence_ready`` is computed from the epoch state after every accepted
       fence.
     - Fence run with back-to-back fences while the oldest epoch is blocked.
       The Murphi message model with every epoch in use.
   * - A core reset between the ``clk`` side raising the acknowledge and
       ``reg_clk`` seeing it let ``reg_ack`` rise during the reset while
       ``reg_rdata`` changed. A register-port reset with the request already
       in the ``clk`` synchronizer let the ``clk`` side write a register from
       address flops that were being cleared.
     - High
     - Hold registers for address, write data and read data have no reset
       and load only while the handshake is idle. Each domain sees the
       other's reset through a synchronizer, ``reg_ack`` stays low while either domain is in reset,
       and an access not yet acknowledged is performed after the reset. No
       register has a read side effect, so a repeated access does no harm.
     - Reset runs with each reset alone and both together, asserted in
       every cycle of a register transfer, and an access in the first cycle
       after each reset.
   * - At 8 entries per slice the registered ready needs a reserve of four
       lines and a credit is away for about 7 cycles, so four slices at one
       line every second cycle use all 8 entries. The first bank conflict
       drops the ready, to about 1.75 stores per cycle.
     - Medium
     - The specification derives the reserve R, the loop L and a floor of 12
       entries per slice. ``ENTRIES`` is set from the cell count only
       between the floor and 32.
     - Sustained workload run, which prints ``stores_per_cycle`` against the
       goal of 2.0 at the chosen size.
   * - Port buffers (about 7,000 at the top), repeaters on the lane and drain
       buses and about five hold buffers per macro input are added after
       synthesis. Tuning the synthesized count to 255,000 would place about
       305,000 cells, and the top alone needed about 38,500 against its
       35,000.
     - Medium
     - Cells are budgeted as placed (52,500 per slice, 45,000 for the top),
       and ``ENTRIES`` is set from the first placed count. The cell ceilings
       follow.
     - Cell counts of the first synthesis and the first placement at both
       levels, recorded in runs/.
   * - About 3,050 wires cross each spine boundary in the north band,
       against about 3,390 usable tracks in 80 um before the band's own
       cells take M2.
     - Medium
     - The band started at 100 um, and the spine was widened to keep the
       aspect at 1.3. The first global routes overflowed by 75,000 tracks or
       more, so the band is now 130 um, with padded cells and strips free of
       cells along the slices' pin edges.
     - First global route of the top, with its congestion map and overflow
       recorded in runs/ before the outline is frozen (run record of the
       top's band). The global route still overflows.
   * - Adding the spare drain register after placement brings 2,724 flops to
       the top's chains, which then exceed 600 flops or need more chains
       after the ports are fixed. It also moves the drain latency from 5 to
       6 for an L1 that sized its ready for 5.
     - Medium
     - T counts the spare stage's flops from the first synthesis, and the
       bank lowers its ready while it can still take six writes. The spine
       register is now in (drain latency 6), and the top's 24 chains hold
       its flops within 600 each.
     - Scan check of flops per chain at the first synthesis. Latency run with
       an L1 model that lowers ready with six writes in flight.
   * - A reset of one domain changed live logic of the other domain
       asynchronously. ``rst_n`` falling alone just before a ``reg_clk``
       edge with ``reg_ack`` high forced ``reg_ack`` low inside the
       master's setup window. ``reg_rst_n`` falling alone just before the
       ``clk`` edge that performs a configuration write removed the write
       enable at that edge, so that some bits loaded and others did not.
     - High
     - Each domain sees the other's reset only through a two-flop
       synchronizer on its own clock, and the cycles of those synchronizers
       are counted into the minimum length of each reset.
     - Reset runs of the testbench.

Checked and found sound
=======================

The reviewers also worked these cases and found them sound:

* the retire bound with two conflicting pairs to one slice, in which the
  last store is written in cycle 6,
* both lanes merging into one masked write, and a store merging into an entry
  allocated in the cycle before,
* a fence between two stores to one line,
* the reuse of a freed entry while its drain read is still in flight,
* the byte layout over the thirteen macros,
* the drain path at the slow corner, about 300 ps of 516 ps on the worst
  crossbar path and about 175 ps of 393 ps for bank ready (estimates),
* the vertical capacity of the spine and the pin counts on the north, south
  and west edges,
* the split of the static drop, with about 1.5% expected at the top against
  its 2.0% (an estimate, because it rests on the abstract SRAM model).

They noted that the spine-side edge of the slice needs pins on M4 and M6 at
close to one-track pitch, which the specification now states, and that the
credit loop fits at 32 entries with little margin near the floor.
