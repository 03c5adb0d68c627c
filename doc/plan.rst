===========================
Sabalpalm-STB Specification
===========================

Sabalpalm-STB is the coalescing write-combining store buffer that sits
between the store queue and the L1 data cache of one core of a 96-core server
processor. Retired stores merge into 64-byte line entries, closed lines drain
to the eight L1 banks, and store fences order the drain by epoch. The block
is built in ASAP7 at 1.2 GHz as two levels, the top ``stb_top`` and one
hardened slice ``stb_slice`` placed four times as ``u_slice0`` to
``u_slice3``. Slice s holds the lines with ``addr[7:6]`` equal to s, and a
line goes to L1 bank ``addr[2:0]``, so every slice drains to every bank
through a 4x8 crossbar. The ports, registers and every outcome that you can
see from outside are given in *Sabalpalm-STB Interface*.

.. list-table::
   :header-rows: 1
   :widths: 14 56 16 14

   * - Level
     - Contains
     - Placed cells (plan)
     - Copies
   * - ``stb_slice``
     - Lookup, entry state, mask register file, age matrix, thirteen data
       macros, drain datapath
     - 52,500
     - 4
   * - ``stb_top``
     - Retire steering, epoch tracker, bank arbiter, drain crossbar, L1
       output stage, register block and bridge, clock and reset roots
     - 45,000
     - 1

The planned total is 255,000 placed cells and 52 macros of type
``fakeregfile_32x46``. The cell counts are placed counts, because placement
adds port buffers, repeaters on the lane and drain buses and hold buffers on
the macro inputs to what synthesis gives.

Parameters come from ``stb_pkg``. The slice is a hardened block and is
instantiated without parameter overrides.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Parameter
     - Value
     - Meaning
   * - ``ENTRIES``
     - 32
     - Line entries per slice, set as given in `Sizing`_.
   * - ``CREDIT_RESERVE``
     - 4
     - Credit reserve R of `Credits`_.
   * - ``EPOCHS``
     - 4
     - Epochs in flight, with a 2-bit epoch number.
   * - ``SLICE_CHAINS``
     - 16
     - Scan chains per slice (S).
   * - ``TOP_CHAINS``
     - 24
     - Scan chains of the top (T).

Function
========

Each slice holds ``ENTRIES`` entries. An entry has a valid bit, an open bit,
a ready bit, a 2-bit epoch, a 40-bit line address in the CAM, a 64-bit byte
mask in the mask register file, its share of the age matrix and an 8-bit idle
tick counter. Line data and byte parity sit in the thirteen macros at the
word whose address is the entry index.

The top sorts the stores of both retire ports to their slices and issues at
most one line per slice per cycle. Two lanes that are valid for one slice in
one cycle always carry one line, so the slice merges them in its lookup input
register. The line takes the address of lane 0 (lane 1 when it comes alone),
the or of both masks and, byte by byte, the data of lane 1 where its mask bit
is set, because lane 1 is the younger store. Each lookup then compares one
40-bit address against every entry and updates one mask. The line merges into
the open entry of its address, or allocates the free entry, which was chosen
one cycle ahead. The new mask is the old mask or-ed with the line mask. The
CAM, the masks and the matrix are flops written at the end of the lookup, so
the lookup sees the entry allocated in the cycle before.

The free entry takes the line's address, mask, epoch and age row in every
lookup, and stays invalid when the line merges into another entry. Its load
enables therefore never wait for the compare result. The next free entry is
chosen from the entries that are neither valid nor the free entry of this
cycle, so an allocation always hands over to a different entry.

The age matrix tells, for each entry e, which entries j are older than e.
Only the lower triangle is stored, one flop for each pair of entries, because
for two valid entries "j older than e" is the complement of "e older than j".
On allocation the new entry becomes younger than every other entry, and a
pair with an entry that is not valid is set again when that entry is
allocated. A store to a line whose entry is closed therefore allocates an
entry that is ordered behind the old one.

The ready bit is a register, loaded in every cycle with valid, closed, of the
draining epoch and not freed in this cycle. It replaces a write-pending and a
granted bit. The array write lands on the edge after the lookup that closes
the entry, the ready bit is set on that same edge at the earliest, and the
first read of the line comes three edges later. A granted entry is freed on
the edge that ends the cycle in which the slice sees the grant, and in that
cycle the request logic leaves it out. The oldest ready line is the ready
entry with no older ready entry.

Retire pipeline
---------------

Cycle 0 is the cycle in which the store transfers at the retire port, and
each step below ends at the clock edge that closes its cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Cycle
     - Place
     - Work
   * - 0
     - Top, south end of the spine
     - Retire and fence input registers take the transfer.
   * - 1
     - Top, lower spine
     - Steering finds the slice of each store and compares the two lines.
       Credits are checked and spent. The issue register takes both lanes,
       which go to every slice, a valid per lane and slice, and the fence
       token.
   * - 2
     - Slice
     - Lookup input register, which merges the two lanes into one line.
   * - 3
     - Slice
     - The line is looked up against every entry. The slice merges or
       allocates, updates masks, matrix and close state, and loads the write
       register.
   * - 4
     - Slice
     - The thirteen macros are written, masked by byte, with byte parity.

Stores issue in order, at most two per cycle, and a younger store never
issues before an older one that still waits. Two stores to different lines of
one slice take two cycles. The ready is a register, so it can only fall one
cycle after such a conflict, and two pairs can be accepted before it falls.
The worst case is two pairs in successive cycles with four different lines of
one slice:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - Store
     - Transfer
     - Issue
     - Lookup
     - Array write
     - Latency
   * - A0
     - 0
     - 1
     - 3
     - 4
     - 4
   * - A1
     - 0
     - 2
     - 4
     - 5
     - 5
   * - B0
     - 1
     - 3
     - 5
     - 6
     - 5
   * - B1
     - 1
     - 4
     - 6
     - 7
     - 6

The ready is high in cycles 0 and 1, low in cycles 2 to 4 while stores are
left over, and high again in cycle 5. The issue stage therefore holds up to
three stores beyond those issued in a cycle. The ready for cycle t + 1 is
high only if nothing is left over after the issue of cycle t, every slice
holds at least R credits after the spend of cycle t, and every slice is out
of reset.

The issue stage holds those three stores in the two retire input registers
and one hold register for lane 1. Lane 0 always carries the port-0 input
register. Lane 1 carries the hold register when it is full, and the port-1
input register otherwise. While the ready is low, a store that was left over
stays in its input register. While the ready is high, the input registers
take the next pair at the same edge, so a port-1 store that was left over
moves to the hold register instead. The held store is older than the pair
behind it, and it always issues in the next cycle. When the held store and
the port-0 store go to one slice, the port-0 store waits a cycle, even for
one line, because the younger store of one line must come on lane 1.

A fence that transfers with a pair whose port-1 store is left over waits
beside the held store and goes out as the token in its issue cycle. No store
issues beside a held fence, because every store behind it is younger. A
fence that waits, like a store that waits, holds the ready low.

The retire latency is counted in ``clk`` edges from the edge at which the
store transfers to the edge at which the macro takes the write. It is 4
nominal and at most 6, which is the bound, so the worst conflict uses the
whole of it.

Drain pipeline
--------------

Cycle 0 is the cycle in which the arbiter grants the line.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Cycle
     - Place
     - Work
   * - 0
     - Top, north end of the spine
     - The arbiter matches each slice's offered line to its bank, gated by
       bank ready, and loads the grant register.
   * - 1
     - Slice
     - The slice sees ``drain_grant``, picks the entry from its copy of the
       request it presented in cycle 0, and drives read address and enable
       to the thirteen macros. The entry is freed.
   * - 2
     - Slice
     - Address and mask of the entry are read from the CAM and the mask
       file and registered beside the read data, on the spine side.
   * - 3
     - Slice
     - Parity check, zeroing of invalid bytes, SEC-DED generation and
       poisoning. Slice output register.
   * - 4
     - Top, spine
     - Spine register of each slice's drain bus, at the north end of the
       spine.
   * - 5
     - Top, north band
     - Crossbar. It takes, for each bank, the slice granted five cycles
       before. L1 output register under the bank's pins.
   * - 6
     - Port
     - ``l1_bank{b}_valid`` is high with the line.

The drain latency is counted from the edge that loads the grant register to
the edge at which the L1 takes the write. It is 6, the bound. The spine
register takes the spare cycle of the architecture for all four slices, so
that every slice has the same latency and each bank sees its lines in grant
order. It was added once the first global route of the top showed the wire
from a slice's drain pins through the crossbar to the far banks at 276 ps
over the cycle (see the run record of the top's band). Its 2,724 flops are
counted in the top's scan chains.

Request and grant form a two-cycle loop. A slice builds its request in one
cycle, and the arbiter sees it registered in the next. Each request carries
two candidates with their entry indices: the oldest ready line and the next
oldest. A request built in cycle t leaves out every entry named by a grant
that the slice has seen up to cycle t, so it can still name the line granted
in the arbiter's previous cycle, and only that one. The arbiter takes
candidate 0 unless its index equals the entry it granted that slice in the
previous cycle, and then takes candidate 1. ``drain_grant`` tells the slice
which one was taken. A line that becomes ready while older than both
candidates is offered first in the next request. No line is granted twice,
and a slice can drain one line in every cycle.

The ranking in cycle t works from the ready bits of cycle t - 1, so it has
not yet seen the grant that arrives in cycle t. The slice therefore ranks the
three oldest ready lines, and ``drain_grant`` removes the granted one from
them at the last multiplexer in front of the request register. The remaining
two form the request. The third candidate is used only when one of the first
two is removed.

The address and mask of a granted entry are read in cycle 2, one cycle after
the entry is freed. They cannot have been overwritten by then, because the
free entries of the lookups in cycles 1 and 2 were chosen while the granted
entry was still valid.

Each bank with its ready high takes at most one offered line per cycle, by a
rotating priority in which the slice last granted that bank drops to the
lowest place. After a reset every bank names slice 0 as the last granted, so
slice 1 leads at the first conflict. Bank ready arrives 415 ps into the
cycle, so it enters only the AND-OR over the eight banks in front of each
grant flop and the select of each bank's pointer.

Close policy
------------

An open entry closes on the first of these conditions, which are evaluated in
every cycle:

1. Its mask is full after the update of this cycle.
2. A fence token arrives. Every open entry closes, including one allocated or
   merged in the same lookup, and the slice epoch advances by one after that
   lookup.
3. The free entries are at most the larger of ``cfg_close_threshold`` and
   R. The oldest open entry then closes, one per cycle. The test is
   registered, so it uses the entry count of the cycle before.
4. Idle close is enabled and the entry has counted at least
   ``cfg_idle_timeout`` ticks. A tick comes every 16 cycles from one counter
   for the slice. The entry clears its count at the end of its allocation
   lookup and of every merge, and the count saturates at 255. For a timeout
   of T the entry closes at an edge 16(T - 1) + 2 to 16T + 1 cycles after
   the edge that ends the lookup of its last store. A timeout of 0 never
   closes.

The threshold has a hardware floor equal to R. Without it, a slice could fill
with open entries and hold fewer than R credits, and the retire ready would
stay low with nothing left to close.

Epochs
------

The top keeps the retire epoch, which new stores take and which advances when
a fence is accepted, and the draining epoch ``drain_epoch``. A fence token
goes to all four slices in the issue cycle of the youngest store older than
the fence, or alone when the fence came without stores. The lanes of that
cycle are older than the token.

Each slice reports ``slice_epoch`` (the epoch it gives to new entries) and
``epoch_pending``, in which bit e is set while a valid entry has epoch e. Both
outputs are registered from the same entry state, in the same cycle. The
entries that the fence lookup allocates take the old epoch, and the slice
epoch advances at the same edge, so the tracker never sees a slice past epoch
e before it sees every entry of e that the slice holds.

The tracker registers both outputs of every slice once, and from these
registers it moves ``drain_epoch`` from e to e + 1 when every slice reports a
``slice_epoch`` other than e and none reports ``epoch_pending[e]``. No
settling time is needed beyond that register, because both outputs of a
slice always come from one cycle. The slice registers ``drain_epoch`` again
before its ready bits use it, so a new draining epoch takes effect on
readiness two cycles after the tracker moves it. Only lines of
``drain_epoch`` are ready, which holds every younger epoch back until the
older one has drained from every slice. Because the drain latency is the
same for every slice, each line of epoch e reaches its port before any line
of e + 1. The entry of the last line of an epoch is freed at the edge after
its grant register loads, the slice and the tracker register that at the
next two edges, and the fence ready register follows at the edge after. So
``fence_ready`` can rise in the fifth cycle after the grant of the last line
of the oldest epoch.

An epoch is in use from ``drain_epoch`` up to the retire epoch, both
included, and a fence needs a free epoch, so at most four are in use.
``fence_ready`` for cycle t + 1 is the retire ready and-ed with a free epoch,
computed from the epoch state after any fence accepted at the end of cycle
t. It is therefore low in the cycle after a fence that took the last free
epoch.

Credits
-------

The top issues a line to a slice only against an entry credit. It keeps a
counter for each slice, reset to ``ENTRIES``, and spends one credit for each
line it issues to that slice. ``credit_return`` gives credits back, one for
each bit set:

* bit 0: the line looked up in the previous cycle merged into an existing
  entry and took none,
* bit 1: an entry was freed in the previous cycle, when its drain read was
  issued.

A line issued with a credit always finds a free entry or an open entry of its
line, so no accepted store ever waits for an entry.

The credit reserve R is the number of lines that can be accepted after the
ready decision and before the ready can fall. The ready for cycle t + 1 is
decided at the end of cycle t, when the pair taken at that edge has not yet
issued, and a second pair can transfer at the end of cycle t + 1. All four
stores can be different lines of one slice, so R = 4.

The credit loop L runs from the spend of a credit to its return to the
counter, for a line that fills at once and drains without waiting. Cycles
count from the issue.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Cycle
     - Place
     - Step
   * - 0
     - Top
     - The line issues and the credit is spent.
   * - 1
     - Slice
     - Lookup input register.
   * - 2
     - Slice
     - The lookup allocates, and the full mask closes the entry.
   * - 3
     - Slice
     - The array write is done, and the ready bit of the closed entry is
       set.
   * - 4
     - Slice
     - The entry is ranked and enters the request register.
   * - 5
     - Top
     - The arbiter grants the line.
   * - 6
     - Slice
     - The read issues and the entry is freed.
   * - 7
     - Top
     - ``credit_return[1]`` is seen, and the counter holds the credit again
       at the end of the cycle.

So L = 7 cycles, and more when the line waits for its bank. A merge returns
its credit 3 cycles after the spend.

Throughput floor
----------------

At two stores per cycle spread over four slices, each slice spends one credit
every second cycle on average. With a loop of L cycles it then has L / 2
credits away and must still hold R at every ready decision, so an even spread
needs R + L / 2 = 7.5 entries, which rounds to 8 and leaves no room. A
stream that is spread over the slices is not even over a few cycles. A slice
can receive a line in every cycle of one loop, which keeps L credits away
instead of L / 2 and needs R + L = 11 entries. A bank conflict at that moment
holds the oldest line of the slice for at least one more cycle, and the
rotating priority bounds the wait to three cycles at a bank that four slices
want. One more entry covers a single conflict in that burst. The floor on
``ENTRIES`` is therefore 12 entries per slice. ``ENTRIES`` is never set below
it, and the sustained workload of the testbench shows the figure at the size
chosen.

A line that does not fill closes only by the threshold or by the idle
timeout, and the timeout is far longer than a loop. The threshold test is
registered and the oldest open entry closes in the cycle after it, so a line
closed by the threshold sets its ready bit two cycles later than a full one.
Counted from the spend of the credit that brings the free entries down to the
threshold, its credit is back after L\ :sub:`T` = L + 2 = 9 cycles. A run of
new lines to one slice, one in every cycle, spends a credit in each cycle of
that loop and gets none back, so the threshold must keep R + L\ :sub:`T` = 13
entries free, and three more cover the longest wait at a bank that four
slices want. The reset value of ``cfg_close_threshold`` is therefore
R + L\ :sub:`T` + 3 = 16, and every value from 16 up keeps two stores per
cycle on a spread stream of partial lines. The derivation covers runs of new
lines to one slice of at most L\ :sub:`T` = 9 cycles, the bound that the
interface sets on a stream sent to each slice in turn; longer such runs keep
more credits away and can need a larger threshold. A stream whose pairs draw
their slices at random holds two stores per cycle from 16 up. The idle
timeout alone never keeps up with such a stream. The sustained workload of the testbench begins with
such a stream and one of nine-cycle runs to each slice in turn, both at the
reset configuration.

Slice ports
===========

Every slice output leaves a register and every slice input comes from a top
register, so each crossing of the boundary is a plain register-to-register
path split by the budgets of `Port budgets`_. Cycle numbers in the table
refer to the pipelines above.

.. list-table::
   :header-rows: 1
   :widths: 30 7 63

   * - Ports
     - Dir
     - Protocol and timing
   * - ``clk``
     - in
     - Trunk tap at the middle of the spine-side edge.
   * - ``rst_n``
     - in
     - Last register of the top's reset pipeline. Every slice flop resets
       synchronously while it is low.
   * - ``lookup{p}_valid``, ``lookup{p}_addr[39:0]``, ``lookup{p}_data[511:0]``,
       ``lookup{p}_mask[63:0]``
     - in
     - Issue register, retire cycle 1. The valid is for this slice alone,
       while address, data and mask go to all slices. With both valids high
       both lanes carry one line and lane 1 is younger. A lone store can come
       on either lane.
   * - ``lookup_fence``
     - in
     - Fence token with the same timing, younger than the lanes of its
       cycle.
   * - ``credit_return[1:0]``
     - out
     - High for one cycle after the merge (bit 0) or the free (bit 1). The
       top adds the bits set in the cycle it sees them.
   * - ``slice_epoch[1:0]``, ``epoch_pending[3:0]``
     - out
     - Registered from one entry state, as given in `Epochs`_.
   * - ``drain_epoch[1:0]``
     - in
     - Tracker register. The slice registers it again, so it reaches the
       ready bits two cycles after it changes.
   * - ``drain_req_valid[1:0]``, ``drain_req_entry0``, ``drain_req_entry1``,
       ``drain_req_bank0[2:0]``, ``drain_req_bank1[2:0]``
     - out
     - Request register, built one cycle before the arbiter uses it.
       Candidate 0 is the oldest ready line and candidate 1 the next, each
       with its entry index and bank.
   * - ``drain_grant[1:0]``
     - in
     - Grant register, high in drain cycle 1. One-hot for the candidate
       taken from the request that the arbiter saw in cycle 0, 00 for none.
   * - ``drain_valid``, ``drain_addr[39:0]``, ``drain_data[511:0]``,
       ``drain_mask[63:0]``, ``drain_check[63:0]``
     - out
     - Slice output register, loaded in drain cycle 3. The valid is high for
       one cycle per line.
   * - ``cfg_close_threshold[5:0]``, ``cfg_idle_timeout[7:0]``,
       ``cfg_idle_enable``
     - in
     - Register block. They change only after a register write.
   * - ``event_merge[1:0]``, ``event_drain``, ``event_parity_error``,
       ``event_error_addr[39:0]``
     - out
     - One-cycle events. ``event_merge`` has a bit per lane for a store that
       merged without allocating. Bit 1 is also set for lane 1 of a pair that
       opens a new entry, because that store merges into the entry that lane
       0 opens. ``event_drain`` and the parity error come with
       ``drain_valid``, the error with the line address.
   * - ``event_valid_count``, ``event_open_count``
     - out
     - Valid and open entries, registered from the entry state, for
       SLICE_STATUS.
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan, as given in `Scan`_.

Data layout
===========

Line data and byte parity take 576 bits, held in the thirteen 46-bit macros
at one word per entry. Byte k lies in macro k / 5 (integer division) with
j = k mod 5, its data at bits [9j+7:9j] and its parity at bit 9j+8. Writes
are masked per byte, with all nine bits of a byte enabled by its mask bit, so
a merge needs no read. Read and write addresses are the entry index.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Macro
     - Bytes
     - Bits written
     - Never written
   * - 0 to 11
     - 5m to 5m + 4
     - [44:0]
     - [45]
   * - 12
     - 60 to 63
     - [35:0]
     - [45:36]

The 22 bits that are never written have a write mask of 0.

Error codes
===========

The parity bit of a byte is the exclusive or of its eight data bits, so the
nine stored bits have even parity. On drain the slice checks every byte whose
mask bit is set. A byte with odd parity is a parity error. Bytes whose mask
bit is clear are driven as zero and not checked, and the mask leaves as
stored.

Each 64-bit word w (data bits [64w+63:64w]) gets a (72,64) Hsiao SEC-DED
code in check byte w, computed over the data as driven, zeroed bytes
included. Check bit j is the exclusive or of the data bits i whose column
has bit j set. The columns follow one rule:

* Data bits 0 to 55 take the 56 three-bit subsets of {0, ..., 7} in
  lexicographic order, from {0, 1, 2}, {0, 1, 3} up to {5, 6, 7}.
* Data bit 56 + k, for k = 0 to 7, takes the five-bit subset that leaves out
  k, k + 1 and k + 2 (modulo 8).

Every column is distinct and of odd weight, and every check bit covers 26
data bits. The table gives each column as a hexadecimal byte, bit j for check
bit j.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Data bits
     - Columns, lowest data bit first
   * - 0 to 7
     - 07 0b 13 23 43 83 0d 15
   * - 8 to 15
     - 25 45 85 19 29 49 89 31
   * - 16 to 23
     - 51 91 61 a1 c1 0e 16 26
   * - 24 to 31
     - 46 86 1a 2a 4a 8a 32 52
   * - 32 to 39
     - 92 62 a2 c2 1c 2c 4c 8c
   * - 40 to 47
     - 34 54 94 64 a4 c4 38 58
   * - 48 to 55
     - 98 68 a8 c8 70 b0 d0 e0
   * - 56 to 63
     - f8 f1 e3 c7 8f 1f 3e 7c

A word with at least one parity error leaves with check bits 0 and 1 of its
check byte inverted. The syndrome at the L1 is then of weight 2, which the
code reports as uncorrectable. The slice raises ``event_parity_error`` with
the line address when the line leaves its output register, and the top
counts it and records the first one.

Register bridge and resets
==========================

``reg_clk`` clocks only the port side of the register bridge, and the
registers themselves are in the ``clk`` domain. The port side takes address,
write flag and write data into hold registers when an access starts from
idle, and raises a request flag. Only write data [7:0] is held, because no
writable field is wider. The flag crosses to ``clk`` through a two-flop
synchronizer. The ``clk`` side performs the access once for each rising
request, takes read data into a hold register and raises an acknowledge flag,
which crosses back the same way. When the port side sees the acknowledge, it
loads ``reg_rdata`` from the read hold register into a 32-flop register of
its own and raises ``reg_ack`` at the same edge, so both change only at
``reg_clk`` edges. The hold registers have no reset and load only while the
handshake is idle, so a reset never changes a value that the other domain
samples. The bridge is idle again once the port side has dropped its request
and seen the acknowledge fall.

The register block counts STORE_COUNT from a registered copy of the retire
transfers, two cycles after the transfer, and DRAIN_COUNT from
``event_drain``, in the cycle in which the line is at its port. A write that clears a counter takes priority over
the events of that cycle, which are lost. When two slices report parity
errors in one cycle, the first-error fields record the lower-numbered slice.

Each domain has its own reset synchronizer, which asserts at once and
releases on the second edge. The core reset reaches the slices through a
short registered pipeline. Each domain sees the other's reset only through
a two-flop synchronizer on its own clock, which asserts and releases on that
clock. The reset of one domain therefore changes logic of the other only at
the other's own clock edges. While a domain sees either reset, it holds its
half of the bridge idle, and ``reg_ack`` stays low. On the port side this
drops the request flag during a core reset as well, so that an access the
master gave up during the reset is not performed later and acknowledged to
its next request. The port side starts a request only once it sees both
domains out of reset through the synchronizers, up to four ``reg_clk``
edges after the reset ends, so a request still held at the fifth edge
starts again, even one that was acknowledged before the reset. If ``reg_req`` falls while
that access is in flight, the port side notes it in a flag and does not
raise ``reg_ack`` when the access completes. The flag clears when the next
access starts and on the register-port reset. The bridge then goes idle and
starts the master's next request, so an acknowledge of the old access never
meets it.

Minimum reset lengths
---------------------

A reset must last until it has reached every flop of its domain and the
other domain has seen it and cleared its half of the bridge. Only then does
the first view of the bridge after the reset find both halves idle, so that
no acknowledge of an old request meets a new one. A level that is sampled by
a synchronizer can wait up to one period for an edge that takes it cleanly.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step after ``rst_n`` falls
     - ``clk`` cycles
     - ``reg_clk`` cycles
   * - Core synchronizer output falls, top flops reset by the second edge
     - 2
     -
   * - Reset pipeline of up to 8 registers, then the slice flops
     - 9
     -
   * - Port side samples the level, two synchronizer stages, clears its half
     -
     - 4 (16 ns)
   * - Round trip, set by the port side
     -
     - 4 (16 ns)
   * - Minimum, twice the round trip
     - 40 (33.3 ns)
     - 8 (32 ns)

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step after ``reg_rst_n`` falls
     - ``clk`` cycles
     - ``reg_clk`` cycles
   * - Port-side synchronizer output falls, port flops reset by the second
       edge
     -
     - 2 (8 ns)
   * - ``clk`` side samples the level or the falling request flag, two
       stages, clears its half
     - 4 (3.3 ns)
     -
   * - Round trip
     -
     - about 3 (11.3 ns)
   * - Minimum
     -
     - 8 (32 ns)

The core side needs at most 11 ``clk`` cycles (9.2 ns) for its own flops,
well inside the 16 ns that the port side needs. Both minima come to about
32 ns, so one length of 33.3 ns meets both. After ``rst_n``
rises, the release takes 2 edges in the synchronizer, the pipeline and about
two more for the top's view of the slices and its ready register, so the
ready is high, as sampled, by the 16th ``clk`` edge after ``rst_n`` rises.
The clearing of the bridge by either reset is the fix recorded in
*Sabalpalm-STB Design Review*.

Every flop resets synchronously with an active-low reset, because the ASAP7
scan flops have no asynchronous reset. The two reset synchronizers are the
only exception. Wide datapath registers (data, mask, address) have no reset
and load only with a valid. The synchronizer output falls asynchronously, so
every flop of that domain takes its reset value at the first edge after a
reset starts, and an output of the domain is low as sampled at the second
edge. At the first edge the ports still show the values of the cycle before.
A reset that falls too close to an edge for the reset network to reach the
flops in time starts at the next edge. *Sabalpalm-STB Interface*, section
"Resets", gives what this means at the ports.

Scan
====

Every flop is on a scan chain, and clock gates are ICG cells whose test
enable is ``scan_en``. The four flops of the two reset synchronizers are the
exception, because the asynchronous-reset flop has no scan twin. A chain
holds at most 600 flops and stays within one slice or the top. S and T are
fixed at the first synthesis with 10% margin, which is at most 540 flops per
chain then. The top chains include the 2,724 flops of the spare drain stage
(four slice buses of 681 bits), so that the scan ports stay the same if that
stage is added. One top chain holds the ``reg_clk`` flops. Scan flops are
swapped in after the floorplan and stitched by location after the first
global placement. At the top, ``scan_en`` gets a buffer tree of its own
after global placement (at most 16 enable pins within 20 um a leaf buffer,
six buffers a parent, the root beside the port), and after routing a chain
of repeaters every 80 um on each branch over the slew limit, since the
functional constraints hold ``scan_en`` by case analysis and the flow's
repairs read no slew on it.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Flops at the first synthesis, ``ENTRIES`` = 32
     - Slice
     - Top, ``clk``
     - Top, ``reg_clk``
   * - Entry CAM, masks, age matrix (lower triangle) and state
     - 4,240
     -
     -
   * - Lookup input register (one merged line) and write register
     - 1,265
     -
     -
   * - Drain pipeline, read data and output registers
     - 1,363
     -
     -
   * - Requests, free entry, configuration, epochs, events and status
     - 91
     -
     -
   * - Retire input, hold and issue registers
     -
     - 3,098
     -
   * - L1 output registers
     -
     - 5,448
     -
   * - Arbiter, tracker, credits, register block, bridge and resets
     -
     - 474
     -
   * - Spare drain stage
     -
     - 2,724
     -
   * - Register bridge, port side
     -
     -
     - 63
   * - Total
     - 6,959
     - 11,744
     - 63
   * - Chains and flops per chain
     - 16 of 435
     - 23 of 511
     - 1 of 63

S = 16 chains per slice and T = 24 at the top, 23 on ``clk`` and one on
``reg_clk``, give 88 scan ports. The issue stage keeps its left-over stores in
the two retire input registers and one hold register, which is what the
chain count of the top was planned for, so T = 24 stands.

In scan shift, ``clk`` and ``reg_clk`` are both driven at 200 MHz, every
flop shifts on its own domain's clock, ``scan_mode`` bypasses the reset
synchronizers and ``scan_en`` enables every clock gate. In functional mode
both are held at 0.

Floorplan
=========

The block is a rectangle 1.3 times wider than tall with a vertical spine down
its center. The slices sit as two mirrored pairs, one on each side of the
spine, with every slice pin on the edge that faces the spine. The top cannot
route east to west over a slice, because its only signal layer above the
slice's M6 is M7, which is vertical. East-west traffic of the top therefore
uses a band along the north edge and the channels between slices.

Slice outline
-------------

The outline is sized from the synthesized slice. Synthesis at ``ENTRIES`` =
32 gives 5,391 um2 of cells and macros (LEF area, thirteen macros of 6.08 x
16.8 um included). Layout adds the scan twins, a buffer on every port, repair
and hold buffers, which the growth factor of 1.25 covers. The placed slice is
then sized for 62% utilization.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Quantity
     - Derivation
     - Value
   * - Synthesized area
     - cells and macros
     - 5,391 um2
   * - Placed area
     - 5,391 x 1.25
     - 6,739 um2
   * - Core area
     - 6,739 / 0.62
     - 10,869 um2
   * - Core height
     - five arrays and 2 um halos, rounded to two rows
     - 90.180 um
   * - Core width
     - 10,869 / 90.180, on the 0.432 um grid
     - 120.528 um
   * - Slice outline
     - core and a 1.08 um margin on every side
     - 122.688 x 92.340 um

The planned aspect of 148:110 gives a core 89.9 um high, which holds four
arrays in a column. The height is raised to the 90.0 um of five arrays, which
keeps the aspect within a tenth of the plan (1.34), so that thirteen arrays
fit in three columns. Sized from the synthesized area alone, the core would be
8,695 um2, and the routed slice would fill 75.6% of it.

The growth measured after routing is 1.22 (6,577 um2 over 5,391 um2), so the
routed slice fills 60.5% of the core, against the 62% target.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Cells
     - Area (um2)
     - Utilization
   * - Floorplan input
     - 27,381
     - 5,391
     - 49.6%
   * - Placed, scan flops and port buffers
     - 31,087
     - 6,281
     - 57.8%
   * - Clock tree and repair
     - 33,077
     - 6,525
     - 60.0%
   * - Routed
     - 33,377
     - 6,577
     - 60.5%

Cell counts leave out the 2,933 taps, and the areas include taps and
macros. The 92.340 um edge faces the spine. It carries 2,053 pins, and M4 and
M6 give 1,923 and 1,442 tracks along it, so the pins take 61% of all tracks
there. The lookup lanes, ``lookup_fence`` and ``rst_n`` take 1,236 pins below
``clk``, which sits at y = 46.14 um, and the other 816 pins lie above it.

Die regions
-----------

The die is derived from the slice outline. Its height is the south margin, two
slices, the channel and the north band. Its width is 1.3 times the height, and
the spine takes what the slices leave of it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Derivation
   * - Height
     - 5.184 + 2 x 92.340 + 8.076 + 130.110 = 328.050 um
   * - Width
     - 1.3 x 328.050 = 426.492 um
   * - Spine
     - 426.492 - 2 x 122.688 = 181.116 um, at least 95 um needed

The band was first 100 um. The global routes of the first placements
overflowed by 75,000 to 91,000 tracks, in the band over the spine, where the
crossbar gathers, and along the pin edges of the slices. With a 130 um band,
a 10 um strip free of cells along each pin edge and padded cells, the early
global route fell to 33,567 tracks. A 160 um band placed 123 ps short on the
bank ready paths, because the ready pins then lie farther from the arbiter.
The run record of the top's band gives every variant.

Coordinates are in um from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Region
     - Extent
     - Set by
   * - West slices
     - x 0 to 122.688
     - Slice outline
   * - Spine
     - x 122.688 to 303.804 (181.116 wide)
     - Aspect 1.3 once the slices and band are fixed
   * - East slices
     - x 303.804 to 426.492
     - Slice outline
   * - Pin edge strips
     - 10 um of the spine beside each column of slices, from the south
       slice's foot to the north slice's head, no cells
     - Pin escape of the slice pins
   * - South margin
     - y 0 to 5.184
     - Edge clearance of 5 um on the M4 track grid, because the retire pins lie
       within the spine
   * - South slices
     - y 5.184 to 97.524
     - Slice outline
   * - Channel
     - y 97.524 to 105.600 (8.076 high)
     - Plain, at most 10 um
   * - North slices
     - y 105.600 to 197.940
     - Slice outline
   * - North band
     - y 197.940 to 328.050 (130.110 high)
     - East-west wires and the crossbar, see above
   * - Die
     - 426.492 x 328.050
     - Aspect 1.300

``u_slice0`` is south-west, ``u_slice1`` north-west, ``u_slice2`` south-east
and ``u_slice3`` north-east, so even slices are the south ones. The east
slices are placed R0 and the west slices MY, so one abstract serves all four
with its pins on the spine side. MY keeps the height of every pin, so the
slice origins need only lie on the 0.192 um grid that the top's M4 and M6
tracks share, and the outline corners on the placement sites (0.054 x 0.270
um).

Routing capacity
----------------

Track counts use the ASAP7 pitches (M2 seven tracks per 0.27 um row, M3
0.036, M4 and M5 0.048, M6 and M7 0.064 um), the flow's 25% layer adjustment,
half of M2 and M3 where the region also holds cells, and two thirds of M7.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Crossing
     - Wires
     - Usable tracks
     - Used
   * - North band, west spine boundary (M2, M4, M6, 100 um)
     - 3,170: four slice drain buses of 681, configuration and status 250,
       scan 180, bank ready and crossbar selects 16
     - 3,707
     - 86%
   * - Same at 80 um
     - 3,170
     - 2,966
     - 107%
   * - Spine at mid-height (M3, M5, M7, 142 um)
     - 2,850: lanes to the north slices 1,237, drains of the south slices
       1,362, their requests, grants, epochs, configuration, events and scan
       250
     - 4,810
     - 59%

These counts are crossings of region boundaries, and they do not bind. The
crossbar over the spine sends about 2,700 bank outputs to each side and reads
the four drain buses across its whole width, so the horizontal demand inside
it is about twice what crosses the spine boundary. Packed at the placement
density, it filled about 70 um of the band's height, and the global route
overflowed there at every band height tried. The 130 um band with padded cells
lets it spread, and the global route of the top still overflows (see the run
record of the top's band), so the counts are not confirmed by routing.

The spine's own count hides where its wires run. Each lookup lane reaches the
same pin of all four slices, and its shortest tree runs along the slice edge
from the south slice's pins to the north slice's, so about 1,240 lane wires on
each side share the first 20 um of the spine with the south slice's drain bus.
A third of the global route's overflow lay there. Buffers that carry each lane
into the spine at its pin's height moved that overflow away, but the detailed
route then ended worse, with its violations at the north slices' corners where
the band meets the spine (see the run record of the bump pins and lane taps).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 20 16

   * - Edge
     - Pins
     - Count
     - Places
     - Used
   * - North
     - L1 banks 0 to 7, west to east, 682 each, ready at the end nearest the
       spine
     - 5,456
     - 10,445 on M3, 7,763 on M5
     - 30%
   * - South
     - Retire 0, fence, ``clk`` and ``rst_n`` at the center, retire 1, all
       within the spine
     - 1,240
     - 4,378 on M3, 3,291 on M5
     - 16%
   * - West
     - Register port, ``reg_clk``, ``reg_rst_n`` and scan, within the band
     - 263
     - 2,627 on M4, 1,971 on M6
     - 6%
   * - East
     - None
     - 0
     -
     -

Places are the tracks of the edge's two pin layers along the edge or the
stated part of it. The pins take the two layers in turn and spread evenly
over each layer's places. No pin is on M7. Pins on the north and south edges
keep 0.12 um clear of each M7 strap pair, and the places there leave those
tracks out, because the pair's via stacks reach down to the edge rails
there. A pin beside a stack
breaks the metal spacing rule, and where a pin stood in its way the grid
left the stack out, which starved the edge row of supply.

Layers
------

The slices route signals on M2 to M6, because M1 carries the rails and the
cells' pins, and have their supply pins on M6 straps. The slice clock is
routed from M4 up. The top routes signals on M1 to M7, with every third M7
track blocked over the whole die for core buses that cross the block. Of the
6,664 M7 tracks across the die, 2,222 are reserved. M8 and M9 carry power
only.

Placement of the logic
----------------------

The retire input registers sit at the south end of the spine by their pins,
and the steering and issue logic in the lower spine. Each slice's drain
spine registers sit in a region 20 um wide beside its drain pins, just past
the strip kept free of cells along the pin edge. Left free, the north
slices' spine registers were placed over the corner of the band above their
slice, and the drain wires that turned that corner left most of the routed
top's shorts. The arbiter and the
epoch tracker sit at the north end of the spine, near the bank-ready pins.
The crossbar and the output register of each bank lie in the band under that
bank's pins. The register bridge and register block sit at the west end of
the band. Grouping the crossbar cells per bank was tried at the first
placements and is not used, because it raised the early global-route overflow
from about 90,000 to 552,508 tracks.

In the slice, the lookup inputs sit on the lower half of the spine-side edge,
the drain request, grant and data and the configuration, event and scan pins
on the upper half, and the clock at the middle. A register strip of 27% of
the core width (32.5 um) lies along the pin edge. The macros stand behind it
in three columns parallel to that edge, R0 in the slice, so that their M4
pins face the spine side. The CAM, mask file and matrix lie beyond the
macros.

.. list-table::
   :header-rows: 1
   :widths: 16 14 34 36

   * - Column
     - Macros
     - x from the spine-side edge (um)
     - y (um)
   * - 1
     - 4
     - 33.642 to 39.722
     - 3.072 to 89.280, 6.336 apart
   * - 2
     - 4
     - 51.678 to 57.758
     - 3.072 to 89.280, 6.336 apart
   * - 3
     - 5
     - 69.768 to 75.848
     - 3.072 to 89.280, 0.576 apart

Coordinates are those of the slice outline, margin included. The column of
five stands farthest from the pins, because the wires to the far column and
beyond cross the columns in front of it through their gaps, and a column of
five leaves almost none. With the column of five in front, the first global
route overflowed by 2,038 tracks, and with it at the back by 56. Each macro
has a 2 um halo, and the channels of about 12 um between columns hold the
write path and the hold buffers of the column behind.

Clocking
========

``clk`` enters at the south center. The plan is a trunk up the middle of
the spine: a buffer beside the port drives it to a buffer midway between
the south and north slices' clock pins (y = 101.5 um), which drives one tap
buffer level with each pair of pins (y = 51.3 and 151.7 um). At each tap two
branch buffers drive the east and the west slice's pin through equal
branches of 90.6 um. The trunk's nets keep to M5 to M7, and the four
branches are routed to one length within 1 um, so that every slice pin lies
behind the same buffers and the same length of wire. The flow's tree builder
builds the top's own register tree alone: the slices' clock pins are taken
off ``clk`` before it runs and joined to the trunk after it.

The top's tree is balanced to the slices' insertion delay. Delay stages
between the port and the trunk's first buffer put the mean clock arrival at
the slices' registers (the arrival at the slice pins plus the slice's own
mean, which the slice writes with its views as a table by the transition at
its clock pin) on the mean arrival at the top's registers, at the slow
corner. The count is first chosen at the clock tree step on placement
estimates and set again on the routed, extracted top before the repair after
routing, because the estimates price the trunk's long nets about 20 ps slower
than they route. The port budgets count from the mean arrival at the top's
registers.

The slices' drain outputs leave registers with a short clock-to-output and
meet the spine's drain registers beside the pins, so with the means balanced
their hold at the fast corner can be the first to fail. Where it is negative
on the routed top, the balance adds one delay stage at a time while the paths
into the slices, which keep tens of ps of hold, stay above the repair's
margin by a stage. It stops once that hold is positive, because each stage
also moves the mean clock arrival of the flat layout, from which the port
budgets count in flat timing.

The line registers of banks 0 and 7, at the die's ends, capture drain data
that crosses the band from the spine and drive the L1 ports with over 150 ps
to spare. A register tree built without the slices clocks them about 10 ps
before the spine's drain registers, and the repair after routing could not
make up the long paths that follow. Delay stages after those two banks' line
clock gates, chosen at the clock tree step, put the mean arrival at their
line registers about 30 ps after the mean at the spine's drain registers, at
the slow corner. The port registers then still lie within the sign-off's 5%
of the period of their mean.

The flow builds the trunk unless ``TOP_CLOCK_TRUNK=0`` is given (that setting
leaves the whole top, slice pins included, to the tree builder). In the
layout of record (run 46) the project's clock check reads the four slice
pins at 166.7 to 170.0 ps at SS and the top's registers at 332.7 to 380.8 ps.
The balance on the routed top left the slices' registers 4.2 ps before the
top's by the means, and then added one stage for hold out of the slices
(-7.5 ps before it, +3.2 ps after it at FF), which leaves the slices'
registers 15.3 ps after the top's. See the run records *Top clock trunk,
trials* and *Top runs 44 to 46: register bridge and threshold*.

Inside the slice the macro clock pins hang on the register tree, next to the
registers that drive and capture them. Clock gating uses ICG cells through
the clock-gate wrapper.

``reg_clk`` enters on the west edge and has a small tree of its own in the
west end of the band, for about 60 flops. In scan shift both clocks run at
200 MHz.

Power grid
==========

The slice has M1 and M2 rails on its rows, M5 straps that also reach the M4
supply straps of the macros, and M6 straps, which are its supply pins. The
top has M7 straps off the reserved tracks down to the slices' M6 pins and to
its own rails, and an M8 and M9 mesh above. The chip's bumps feed the mesh,
VDD and VSS each on a 50 um pitch, in the same rows and offset by half a
pitch along them, which gives 63 VDD and 56 VSS bumps on the die as built. The analysis models each bump as a 16 um pad centred on an
M9 strap of its rail, and the block's supply pin at a bump is the part of the
pad that lies on the 4 um strap, so that every pin has metal under it.
Since a rail's M9 straps stand half a bump pitch from the other rail's, the
current into a slice runs up to 25 um along M8 to its rail's strap; the M8
straps are therefore of the technology's widest width, 2 um, a rail's every
6 um.

The static drop limit of 3% of the supply is split between the levels,
because their drops add. The top takes 2.0%, from the bumps to the slice
pins and its own cells, and each slice takes 1.0%, from its M6 pins to its
cells and macros. Each macro is taken at 1.2 mW, 15.6 mW per slice. This is
an estimate, because it rests on the abstract SRAM model, and so is every
drop computed with it.

Port budgets
============

Top ports take their delays from the environment and the 25 ps setup
uncertainty. Slice ports split each register-to-register path across the
boundary.

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - Path
     - Derivation (ps)
     - Budget
   * - Retire and fence pins to input registers
     - 833 - 330 - 25
     - 478 ps
   * - Registers to retire ready, fence ready and L1 outputs
     - 833 - 375 - 25
     - 433 ps
   * - Bank ready pin to grant register
     - 833 - 415 - 25
     - 393 ps, about 390 for wire and the last gate
   * - Top issue and grant registers to slice input pins
     - 40% of 833 at the floorplan; after the rebudget, lookup data 74%,
       mask 57%, address 51%, valid, fence and reset 41%, grant 35%, drain
       epoch 53%, configuration 61%
     - 333 ps at the floorplan; 616 ps for lookup data after the rebudget
   * - Slice input pins to slice registers
     - 833 - 333 - 25 at the floorplan; 833 - 616 - 25 for lookup data after
     - 475 ps; 192 ps for lookup data after the rebudget
   * - Slice registers to slice output pins
     - 35% of 833 at the floorplan, 33% after the rebudget
     - 292 ps; 275 ps after
   * - Slice output pins to top registers (spine and crossbar)
     - 833 - 292 - 25 at the floorplan; 67% of 833 after
     - 516 ps; 558 ps after the rebudget
   * - Register port
     - 4,000 - 2,000 - 25
     - 1,975 ps

The slice budgets started from the floorplan. They were set again once, from
flat timing of the routed top of run 19 (func mode at SS): each input group
takes the latest arrival at its slice pins, from the mean clock arrival and
rounded up to a whole percent of the period, and the outputs the share that
the top takes after them (66.4%, rounded to 67%). The lookup lanes' data
reach a south slice at 74% of the period, but go straight to the entry's
input register inside, so the rebudget moves slack from inside the slice to
the wire in the band rather than losing it. The slice's SDC gives each
group's figures with their derivation, and the run record of the top's
limits, supply and port rebudget gives the crossing slack before and after. Within the slice, the read from the farthest macro has 218 ps
from clock to output (an estimate from the abstract SRAM model) and about
560 ps for its wire to the read data register. SLVT cells are at most 28%
of the cells, and LVT is the main flavor.

Margins
=======

.. list-table::
   :header-rows: 1
   :widths: 36 24 20 20

   * - Quantity
     - Plan
     - Limit
     - Margin
   * - Retire latency
     - 4, worst 6
     - 6
     - none in the worst conflict
   * - Drain latency
     - 6
     - 6
     - none, the spine register takes the spare cycle
   * - Entries per slice
     - 32
     - floor 12
     - 20
   * - Slice utilization
     - 61.4%
     - 62%
     - 0.6 points
   * - Flops per chain, slice and top
     - 435 and 511
     - 600
     - 15%
   * - North band
     - 130 um
     - global route without overflow
     - not met (49,605 tracks in run 19), though the detailed route ends clean
   * - Spine tracks
     - 62%
     - 90%
     - 28 points
   * - North edge pin places
     - 81%
     - 100%
     - 19 points
   * - Static drop
     - see `Power grid`_
     - 2.0% top, 1.0% slice
     - measured at sign-off

Sizing
======

The plan gave 52,500 placed cells a slice and 45,000 to the top, 255,000 in
all. Cells were counted at the first synthesis and the first placement of
both levels, and again on the layout as built. Counts leave out taps,
endcaps and macros, and the top's counts include its port buffers and
repeaters.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Stage, ``ENTRIES`` = 32
     - Slice
     - Four slices
     - Top
     - Total
   * - Plan
     - 52,500
     - 210,000
     - 45,000
     - 255,000
   * - First synthesis
     - 27,504
     - 110,016
     - 31,428
     - 141,444 (55%)
   * - First placement
     - 31,131
     - 124,524
     - 56,849
     - 181,373 (71%)
   * - As built (slice routed, top after the clock tree)
     - 33,377
     - 133,508
     - 60,027
     - 193,535 (76%)
   * - As built (slice routed, top routed and repaired, run 19)
     - 33,377
     - 133,508
     - 77,708
     - 211,216 (83%)
   * - As built (rebudgeted slice, top of run 46, the layout of record)
     - 34,512
     - 138,048
     - 81,466
     - 219,514 (86%)

The slice places at 59% of its plan and the top at 126% of its plan, because
the repeaters on the lane and drain buses come to about 18,000 cells. The
slice's 2,933 taps and the top's 6,812 taps and endcaps are counted apart.

``ENTRIES`` stays at 32, the top of its range of 12 to 32. The design at full
size places well below the 255,000 of the plan, so a smaller value would only
move the count farther from it, and a larger one is outside the range. The
count is not brought nearer the plan by padding the design with cells or by
cutting function, because neither is allowed.

RTL freeze
==========

The RTL was frozen at commit ``581cfcc``. The routed top of run 19 is built from it
with no router violation, and the bench, coverage and mutant checks pass on it at both
levels in CI. An RTL change after it needs a reason from a report, a review or a
failing test. Commit ``5816949`` is the one such change. It adds the register
bridge's flag for a request that falls during a repeated access and sets the
threshold's reset value to 16 (see `Register bridge and resets`_ and `Throughput
floor`_). It touches only the top; the slice and the outline are as frozen.

The outline is fixed at freeze. The slice outline of 122.688 x 92.340 um follows from its
synthesized area at 62% utilization (see `Slice outline`_). Two slices and the 8.076 um
channel give the height below the band, 197.940 um, and the 130.110 um band above them
gives 328.050 um. The aspect of 1.3 then gives the width, 426.492 um, which leaves a
spine of 181.116 um between the slice columns. The die is 426.492 x 328.050 um, or
139,912 um2.

