Protocol models
===============

The fence, epoch and drain protocol is checked with two Murphi models in
``model/``, run by the Rumur model checker. The message model holds the top and
two slices as state machines that exchange messages. The pipeline model holds
one slice cycle by cycle, with the top's issue register, credit counter, epoch
tracker and bank arbiter around it. Both were written from the specification
before the RTL, and every counterexample they gave is a testbench case.

Message model
-------------

``model/stb_messages.m`` holds the store queue at the retire ports, the top's
retire stage (ready and ``fence_ready`` registers, issue stage, entry credits,
retire and drain epochs, bank arbiter with rotating priority) and two slices
with their entries and age order. The top and the slices communicate only by
messages, and each slice takes them in any interleaving with the top:

* issue of a line (one or two lanes) and of a fence token, in order per slice,
* credit returns, one per merge and one per freed entry,
* drain requests with two candidates, each with its entry index and bank,
* grants, which name the candidate taken,
* the line sent through the crossbar to the L1 in grant order.

A message that the receiving state does not expect is an error: a line for a
slice with no open entry of that line and no free entry, a fence token that
opens an epoch that entries of the slice still hold, a grant for an entry that
is not ready to drain, a credit that would raise a counter above ``ENTRIES``,
and a line for a crossbar slot that was not granted to that slice or bank.

The epoch tracker reads the slices' epoch state directly, because the
pipeline model covers the registers between the slices and the tracker.

Pipeline model
--------------

``model/stb_slice_pipeline.m`` advances one slice by exactly one clock per rule
firing. It holds every table of the slice: CAM valid, open and line, the byte
masks, the age matrix, write pending, the epoch of each entry, the slice epoch,
the free entry chosen one cycle ahead and the data array. It holds every
register that carries protocol state: the issue register, the lookup input
register, the write register, the request register, the drain read register,
``credit_return``, the tracker's copy of ``slice_epoch`` and ``epoch_pending``,
the drain epoch and the arbiter's grant register.

The request and grant form the two-cycle loop of the specification. The
request built in a cycle excludes the grant that the slice sees in that cycle,
and the arbiter takes candidate 0 unless its entry is the one it granted in the
previous cycle. The model has no stall or bypass beyond those of the
specification: the lookup sees the entry allocated in the previous cycle, an
entry is ready only after its array write, and the array is read in the cycle
after the grant.

Sizes
-----

The sizes are the smallest at which requests collide.

========================  ====================  ======================
Parameter                 Message model         Pipeline model
========================  ====================  ======================
Slices                    2                     1
Entries per slice         2                     3
Lines                     2 (one per slice)     2
Banks                     2 (both lines in 0)   2 (line l in bank l)
Bytes per line            1                     2 (data on byte 0)
Epochs                    4 (2-bit)             4 (2-bit)
Credit reserve            2                     not modeled
Close threshold           no free entry         no free entry
Requests in flight        1 per slice           2 (the loop)
========================  ====================  ======================

Fields that are idle (a free entry, an empty register, an unoffered candidate)
are undefined, so that states differ only in what the design can read. Data is
held relative to the program order: a value is 0 when it equals the last store
to that byte, and every older copy flips when a younger store is presented.
Epochs are held relative to the drain epoch, and the message model's fence
counts are held as the number of fences presented after each store.

What the models check
---------------------

==================  ==========================================================
Property            Check
==================  ==========================================================
Ownership           Every entry credit is in exactly one place (the top's
                    counter, a line on its way, a valid entry or a credit
                    return). A line has at most one open entry per slice. The
                    age order of valid entries is total. An entry is never
                    granted twice, and no array write reaches a free entry or
                    collides with a drain read.
Data                Once a line has left the buffer, the L1 holds the last
                    store to each of its bytes, so merges, the lane order and
                    same-line order are all checked.
Order               A line is never granted ahead of an older entry of its
                    line. Each bank takes at most one line per grant cycle, and
                    a line can only fill the crossbar slot granted to its
                    slice and bank, so each bank receives lines in grant
                    order. A store never merges across
                    a fence, a line reaches the L1 only when no store of an
                    older epoch is left, and the drain epoch never passes a
                    line that is held or still on its way into an entry.
Deadlock            Held lines always leave the drain epoch free to advance,
                    and open entries of the drain epoch can always be fenced.
==================  ==========================================================

Running the models
------------------

You need Rumur (Debian package ``rumur``). From ``model/``:

.. code-block:: sh

   make model          # check both models, fail on an error or past 300 s
   make model-faults   # check each fault variant, fail unless it is caught

The verifiers are built and run in ``build/model/`` with two threads, and each
run's log is kept there. A fault variant is the same model with its ``FAULT``
constant set, so the variant that is checked is the model that passes.

Results
-------

The last run of ``make model`` gave:

==================  ===========  ===========  =======  ========
Model               States       Rules fired  Seconds  Result
==================  ===========  ===========  =======  ========
stb_messages        6,779,948    35,790,366   230      no error
stb_slice_pipeline  2,175,204    15,267,234   155      no error
==================  ===========  ===========  =======  ========

The message model ran in 197 s when checked alone and in 230 s in this run, so
it has little margin against the 300 s limit. If you add state to it, cut it
down first and say here what the cut leaves out.

Counterexamples
---------------

Each fault of the design review is a switch in one model, and
``make model-faults`` shows that each gives a counterexample. Its last run
gave:

====================================  ==================  =======  =======
Variant                               Model               States   Seconds
====================================  ==================  =======  =======
``FAULT_SECOND_AFTER_GRANT``          stb_slice_pipeline  302,338  9
``FAULT_FENCE_WITHOUT_RETIRE_READY``  stb_messages        627,420  12
``FAULT_FENCE_READY_BEFORE_FENCE``    stb_messages        664,454  14
====================================  ==================  =======  =======

Second candidate after any grant (pipeline model, ``FAULT_SECOND_AFTER_GRANT``).
   Stores go to line 0 (entry 0), to line 1 (entry 1) and to line 0 again
   together with a fence. The fence closes both entries, but entry 0 has its
   last write pending, so the younger entry 1 is ready one cycle earlier. The
   request (1) is granted. The next request was built before the slice saw that
   grant and reads (0, 1), because entry 0 is now ready and older. The arbiter
   takes the second candidate and grants entry 1 again, and the slice finds the
   entry already freed: "grant for an entry that is not ready to drain", in
   the ninth cycle.

Fence without the retire ready (message model, ``FAULT_FENCE_WITHOUT_RETIRE_READY``).
   A pair to line 0 transfers with fence F1, and spending a credit of slice 0
   drops the retire ready below the reserve. The store queue presents pair B
   to line 0 with fence F2, and F2 transfers alone while B waits. B transfers
   in the next cycle into F2's new epoch, and pair C, which follows F2 in
   program order, transfers after it. B allocates an open entry and C merges
   into it: "store merged across a fence". A store older than F2 now drains in
   the epoch of the stores after it.

Fence ready from the state before the fence (message model, ``FAULT_FENCE_READY_BEFORE_FENCE``).
   Fences are accepted in back-to-back cycles while nothing drains, and the
   fourth one still sees a free epoch because its ready was computed before the
   third was accepted. The retire epoch wraps onto the drain epoch while lines
   of epochs 2 and 3 are held. Every slice then reports the drain epoch as its
   own, so the tracker can never advance: "held lines of an older epoch let the
   drain epoch advance" fails.

Decisions taken in the models
-----------------------------

The specification leaves these points open, and the models fix them as
follows. The RTL must keep to them or the models must change with it.

* The slice registers ``slice_epoch`` and ``epoch_pending`` from the same
  table state at the same edge, and the top adds one register to both. The
  tracker then never sees a slice past an epoch while a line of that epoch is
  still in the lookup pipeline.
* The grant seen in a cycle is excluded from that cycle's request by decoding
  it against the delayed request copy. The entry is freed at the same edge, so
  a stored granted bit is not needed.
* The free entry for the next cycle is the lowest entry that is free in the
  current tables and not allocated in the current lookup. An entry freed at an
  edge can be chosen one cycle later.
* The close threshold is evaluated on the tables after the current lookup,
  fence and free. With three entries the floor is scaled to zero free entries,
  because a floor of one closes the oldest entry as soon as a second one is
  taken and hides the case of the first counterexample.
* The top adds returned credits in the cycle in which it sees them and can
  spend them in that cycle.
* A younger entry can become ready before an older one of the same epoch,
  because the older one's last write can still be pending when a fence closes
  both. This is the case that makes the previous-grant rule necessary.

What the models leave out
-------------------------

* The message model keeps one drain request in flight per slice, so the
  previous-grant rule is checked only in the pipeline model. Its slices take
  messages with any delay, which covers a spare spine register.
* The message model's credit reserve is 2 of 2 entries, so the retire ready
  falls whenever a slice holds an entry. The reserve of four and the six-cycle
  retire bound are measured by the testbench.
* The pipeline model issues a lone store on lane 0 only and puts at most one
  lane on a line per cycle. The lane order (lane 1 wins) is checked in the
  message model.
* The pipeline model carries data on byte 0 only, and its second byte serves
  the full-line close.
* The idle timeout is a close at any time in the message model and is left out
  of the pipeline model, which closes entries by fence, full line and threshold.
* The drain stages after the array read are one stage in the pipeline model,
  because every slice has the same latency and later stages hold no protocol
  state. Parity, SEC-DED, the register port and resets are not modeled.
* Deadlock is checked as the two invariants above. A Rumur liveness property
  ("the buffer can always drain") was tried and its proof did not finish at
  these sizes (about 150 states proved per second over 2.1 million states).
