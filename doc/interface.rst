=======================
Sabalpalm-STB Interface
=======================

Sabalpalm-STB sits between the store queue of a core and its L1 data cache.
You hand it retired stores on two retire ports and store fences on a
sideband. It merges the stores into 64-byte lines and writes closed lines to
the eight L1 banks, older epochs first. A register port on its own clock
gives you configuration, status and counters. This document gives what you
see at the pins of ``stb_top``. How the block does it is in *Sabalpalm-STB
Specification*.

Every address at the retire and L1 ports is a 40-bit line address, which is
bits [45:6] of the byte address. Byte k of a line is bits [8k+7:8k] of a data
bus, and bit k of a mask enables it. A line belongs to L1 bank
``addr[2:0]``.

Ports
=====

In the table, p is 0 or 1 and b is 0 to 7. Every port except the register
port, ``reg_clk`` and ``reg_rst_n`` belongs to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.2 GHz (833 ps).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to both clocks.
   * - ``retire{p}_valid``
     - in
     - 1
     - A store is presented on port p.
   * - ``retire{p}_ready``
     - out
     - 1
     - The block takes a store on port p in this cycle. Both readies are one
       register.
   * - ``retire{p}_addr``
     - in
     - 40
     - Line address of the store.
   * - ``retire{p}_data``
     - in
     - 512
     - Store data, placed at its byte positions in the line.
   * - ``retire{p}_mask``
     - in
     - 64
     - Bytes written by the store.
   * - ``fence_valid``
     - in
     - 1
     - A store fence is presented.
   * - ``fence_ready``
     - out
     - 1
     - The block takes the fence in this cycle.
   * - ``l1_bank{b}_valid``
     - out
     - 1
     - A line write to bank b, high for one cycle per line.
   * - ``l1_bank{b}_ready``
     - in
     - 1
     - Bank b allows one more grant in this cycle.
   * - ``l1_bank{b}_addr``
     - out
     - 40
     - Line address of the write.
   * - ``l1_bank{b}_data``
     - out
     - 512
     - Line data. Bytes whose mask bit is 0 are driven as 0.
   * - ``l1_bank{b}_mask``
     - out
     - 64
     - Bytes of the line that hold store data.
   * - ``l1_bank{b}_check``
     - out
     - 64
     - SEC-DED check byte of each 64-bit word, byte w for data bits
       [64w+63:64w].
   * - ``reg_clk``
     - in
     - 1
     - Register clock, 250 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - Register-port reset, active low, asynchronous to both clocks.
   * - ``reg_req``
     - in
     - 1
     - Register request.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - Byte address of a 32-bit register.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - Register acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock-gate test enable. Hold at 0 in
       functional mode.
   * - ``scan_mode``
     - in
     - 1
     - Scan mode. Takes both resets straight from their pins. Hold at 0 in
       functional mode.
   * - ``scan_in``
     - in
     - 88
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 88
     - Scan chain outputs.

Timing at the pins
------------------

Inputs are sampled at the rising edge of their clock. Outputs leave
registers and change only just after a rising edge of their own clock. An
output that is low from the nth edge after an event is low as you sample it
at that edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Timing
   * - ``retire{p}_valid``, ``_addr``, ``_data``, ``_mask``, ``fence_valid``
     - Valid 330 ps after the rising edge of ``clk``.
   * - ``l1_bank{b}_ready``
     - Valid 415 ps after the rising edge of ``clk``.
   * - ``retire{p}_ready``, ``fence_ready``, every ``l1_bank{b}`` output
     - Valid 375 ps before the next rising edge of ``clk``.
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - Valid 2 ns after the rising edge of ``reg_clk``.
   * - ``reg_ack``, ``reg_rdata``
     - Valid 2 ns before the next rising edge of ``reg_clk``.

Retire ports
============

A store transfers on port p at a rising edge of ``clk`` at which both
``retire{p}_valid`` and ``retire{p}_ready`` are high. The block samples
address, data and mask only at a transfer. Ready is a register and never
depends on the valids of the same cycle, so you may raise, hold or withdraw a
store in any cycle.

Port 0 carries the older store of a pair. You must not raise
``retire1_valid`` in a cycle in which ``retire0_valid`` is low. Because both
readies are the same register, the two stores of a pair always transfer
together.

The block merges every store into the open entry of its line, or opens a new
entry for it. What the L1 receives obeys two rules:

* Each byte of an L1 write holds the value of the youngest store to that byte
  among the stores merged into the write.
* Two writes of the same line reach its bank in the order of the stores they
  hold.

So the L1 image after the buffer drains equals the stores applied one by one
in program order. Every store is held in exactly one L1 write, and a byte
that a younger store in the same write overwrote does not appear with its
older value. A store with an all-zero mask is taken like any other. It adds
no bytes, and the line that holds it can reach the L1 with an all-zero mask.

The ready falls when the buffer cannot take two more cycles of pairs. That
happens when any slice has fewer than four entries that are neither in use
nor claimed by a store already taken, when two stores
of one cycle go to two different lines of one slice, or during and after a
reset. While the ready is low you keep presenting your stores, and no
accepted store is ever lost or reordered.

The block sustains two stores per cycle when the stream is spread over the
slices, which means that the two stores of each pair go to two different
slices (``addr[7:6]``) or to one line, and that each slice receives about a
quarter of the lines, either with the slices of each pair drawn at random or
with no slice receiving a new line in more than nine cycles in a row.

Fence sideband
==============

A fence transfers at a rising edge of ``clk`` at which ``fence_valid`` and
``fence_ready`` are both high. It is younger than every store that transfers
at the same edge and older than every store that transfers later. You must
not present a store younger than a fence until that fence has transferred.
You may present a fence with or without stores.

``fence_ready`` is the retire ready and-ed with a free epoch. An epoch is in
use from the fence that opens it (the reset opens the first) until its last
line has been granted to the L1, and at most four are in use. The block sees
the end of an epoch five cycles after that grant, so ``fence_ready`` rises
five cycles after the grant at the earliest. The block sees the end of an
epoch that holds no line seven cycles after the fence that closes it
transfers. If it sees the end of the epoch ahead of it later than that, it
sees this end one cycle after it.
``fence_ready`` is therefore low whenever the retire ready is low, and also
while four epochs are in use. In a cycle in which the retire ready is high and
``fence_ready`` is low, the stores you present with the fence transfer and
the fence waits.

The fence orders the L1 writes. Every line that holds a store older than the
fence appears at its bank port in an earlier cycle than any line that holds a
store younger than the fence, across all eight banks.

L1 bank ports
=============

A write to bank b is one cycle with ``l1_bank{b}_valid`` high, and address,
data, mask and check bits valid in that cycle. Bank b receives only lines
with ``addr[2:0]`` equal to b. The data of bytes with mask bit 0 is zero. The
check byte w is the (72,64) SEC-DED code of data bits [64w+63:64w] as driven,
with the matrix given in *Sabalpalm-STB Specification*, section "Error
codes". A parity error inverts check bits 0 and 1 of the word that holds it
(see `Where requests meet`_). The address, data, mask and check outputs are
undefined while the valid is low.

Bank ready
----------

``l1_bank{b}_ready`` high in cycle t allows the block one grant to bank b in
cycle t. The granted line appears on the port in cycle t + 6. The port never waits, so the bank must take
every write granted while its ready was high. The rule for the bank is:
lower ready while you can still take six more writes. A bank that lowers its
ready in cycle t then receives at most six writes, in cycles t to t + 5, and
none after them until it raises ready again. Ready may rise and fall in any
cycle and has no other handshake with the valid.

Drain order
-----------

Each slice offers one line per cycle to the arbiter, the oldest of its lines
that are closed, written and in the draining epoch. In the cycle after a
grant it offers the next one. Each bank with its ready high takes at most one
offered line per cycle. Where several slices offer one bank, the grant goes by
a rotating priority, in which the slice last granted that bank drops to the
lowest place. After slice s is granted bank b, the priority for bank b is
s + 1, s + 2, s + 3 and s (modulo 4). The priority at the first conflict
after a reset is free. A slice whose oldest line waits for its bank offers
nothing else in that cycle.

Each bank receives its lines in grant order. The order between lines of
different slices is free, apart from the fence order above and the order of
two writes of the same line. Every line reaches the L1 exactly once.

A bank that holds its ready low stops the slices whose oldest line is for
that bank. Once that slice runs short of entries, the retire ready falls for
every slice until the bank takes lines again.

Register port
=============

The register port is a four-phase handshake on ``reg_clk``:

1. You raise ``reg_req`` with ``reg_addr``, ``reg_write`` and, for a write,
   ``reg_wdata``, and hold them stable while ``reg_req`` is high.
2. The block raises ``reg_ack`` when the access is done. After a read,
   ``reg_rdata`` is valid for as long as ``reg_ack`` is high.
3. You lower ``reg_req``, at any time after ``reg_ack`` rises, also across
   a reset.
4. The block lowers ``reg_ack``. You raise ``reg_req`` again only after
   ``reg_ack`` is low.

Outside resets, ``reg_ack`` rises within 8 ``reg_clk`` cycles of the edge at
which the block first samples ``reg_req`` high, and falls within 8
``reg_clk`` cycles of the edge at which it first samples ``reg_req`` low.
The access itself takes place in the ``clk`` domain, where the registers
are, and a written register holds its new value before ``reg_ack`` rises.

Register map
------------

Registers are 32 bits wide at byte addresses. An address that is not listed,
which includes every address with bits [1:0] not zero, reads 0 and ignores
writes. Bits not named in a register read 0 and ignore writes, and a write
to a read-only register is ignored. No read has a side effect. Every register
is in the ``clk`` domain and takes its reset value on ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x53544231
     - Constant.
   * - 0x04
     - CONTROL
     - RW
     - 0x00000003
     - [0] idle close enable. [1] event counter enable.
   * - 0x08
     - CLOSE_THRESHOLD
     - RW
     - 0x00000010
     - [5:0] free-entry threshold. The slices use the larger of this value
       and 4. Values of 16 and above keep two stores per cycle on a spread
       stream of partial lines. Longer runs of new partial lines to one
       slice can need a larger value. On the testbench's stream, 20 kept
       runs of 32 cycles at two stores per cycle.
   * - 0x0C
     - IDLE_TIMEOUT
     - RW
     - 0x00000004
     - [7:0] idle timeout in ticks of 16 ``clk`` cycles. 0 means never.
   * - 0x10
     - EPOCH_STATUS
     - RO
     - 0x00000010
     - [1:0] draining epoch. [3:2] retire epoch. [6:4] epochs in use, 1 to
       4. The fields come from one ``clk`` cycle.
   * - 0x20, 0x24, 0x28, 0x2C
     - SLICE_STATUS0 to SLICE_STATUS3
     - RO
     - 0x00000000
     - [5:0] valid entries. [13:8] open entries. [17:16] slice epoch.
       [23:20] epochs with entries pending (bit e for epoch e).
   * - 0x40
     - STORE_COUNT
     - RW
     - 0x00000000
     - Stores taken at the retire ports. A write clears it.
   * - 0x44
     - MERGE_COUNT
     - RW
     - 0x00000000
     - Stores that merged into an entry without allocating one. A write
       clears it.
   * - 0x48
     - DRAIN_COUNT
     - RW
     - 0x00000000
     - Lines written to the L1 ports. A write clears it.
   * - 0x4C
     - PARITY_ERROR_COUNT
     - RW
     - 0x00000000
     - Drained lines with at least one parity error. A write clears it.
   * - 0x50
     - FIRST_ERROR_STATUS
     - RW
     - 0x00000000
     - [0] valid. [5:4] slice of the first parity error. A write clears
       valid and leaves the slice field as it was.
   * - 0x54
     - FIRST_ERROR_ADDR_LO
     - RO
     - 0x00000000
     - Line address [31:0] of the first parity error.
   * - 0x58
     - FIRST_ERROR_ADDR_HI
     - RO
     - 0x00000000
     - [7:0] line address [39:32] of the first parity error.

The four counters are 32 bits wide, wrap, and count only while CONTROL[1] is
set. A pair of stores to one line that has no open entry counts as two stores
and one merge, because the second store merges into the entry that the first
one opens. The first-error fields load on a parity error while
FIRST_ERROR_STATUS[0] is 0 and then hold until you clear it. Counters and
status registers show an event at most 10 ``clk`` cycles after it is seen at
the ports. SLICE_STATUS and EPOCH_STATUS can show a granted line as gone up
to 4 cycles before it reaches its port. EPOCH_STATUS reads
0x00000010 after reset because the retire epoch is itself in use.

A change of CONTROL, CLOSE_THRESHOLD or IDLE_TIMEOUT reaches the slices a few
``clk`` cycles after the write and applies from then on. A threshold above
the number of entries closes the oldest open entry in every cycle.

Resets
======

Each clock domain has its own reset, and either may start at any time,
asynchronously to both clocks. Each must stay low for at least its minimum
length. Both can be low at once, in any overlap.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 40 ``clk`` cycles (33.3 ns)
     - The whole buffer and every register of the map.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (32 ns)
     - The register side of the register port.

Either reset also returns the register port to idle, so the other domain
needs no reset of its own to recover from a transfer that a reset cut short.

Core reset
----------

A core reset empties the buffer. Every store it holds is lost, including
lines already granted and on their way to the L1. From the second ``clk``
edge after ``rst_n`` falls, ``retire{p}_ready``, ``fence_ready`` and every
``l1_bank{b}_valid`` are low. At the first edge they can still show their
last value, and a store, fence or line write that you see at that edge is
lost with the rest. They stay low while ``rst_n`` is low. The ready is
high, as sampled, by the 16th ``clk`` edge after ``rst_n`` rises. Apart
from that first edge, no store is taken and no line is written while any
part of the buffer is in reset.

``reg_ack`` is low from the fourth ``reg_clk`` edge after ``rst_n`` falls,
and a register access waits until the reset is over, as described below.
After the reset, every register holds its reset value, and a write made
before the reset is lost unless its request is still held at the fifth
``reg_clk`` edge after the reset ends.

Register-port reset
-------------------

``reg_rst_n`` alone leaves the buffer, its traffic and every register of the
map running unchanged. ``reg_ack`` is low from the second ``reg_clk`` edge
after ``reg_rst_n`` falls and stays low until the reset ends.

Register access and resets
--------------------------

The port acknowledges nothing while either domain is in reset, as seen
through its synchronizers. An access that was not acknowledged when a reset
started is performed after the reset ends, provided you still hold
``reg_req`` high. It may then be performed twice, which does no harm because
no register has a read side effect and a repeated write stores the same
value. If you lower ``reg_req`` during the reset or before the fifth
``reg_clk`` edge after it ends, the access may have been performed once or
not at all.

An acknowledge that was already high when a reset started falls as given
above. ``reg_ack`` and ``reg_rdata`` change only just after a ``reg_clk``
edge, so a value you sampled while ``reg_ack`` was high is valid. If you had
not yet seen the acknowledge, keep ``reg_req`` high and the access completes
after the reset.

An access that was acknowledged and is still held at the fifth ``reg_clk``
edge after the reset ends is performed again, and ``reg_ack`` rises again if
you still hold ``reg_req`` when it completes. A write held that long is
therefore made again after a core reset. If you lower ``reg_req`` before
that edge, it may or may not be performed again, and if you lower it before
the repeat completes, the block gives no acknowledge for it. Your next request waits until the repeat is done and is
then performed and acknowledged with its own data.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Both retire ports store to one line in one cycle.
     - The stores merge into one entry in order. Where their masks overlap,
       port 1 wins.
   * - The two stores of a cycle go to two different lines of one slice.
     - Both are accepted and enter the slice in two successive cycles. The
       ready can still be high in the cycle after the transfer and is low in
       the cycle after that, for one cycle or more.
   * - A store goes to a line whose entry was allocated in the previous
       cycle.
     - It merges into that entry if it is still open.
   * - A store goes to a line whose entry is closed, full, granted or on its
       way to the L1.
     - The store opens a new entry. The bank receives the old line first and
       the new one after it.
   * - A store goes to a line whose entry closes by threshold or idle timeout
       in the same cycle.
     - Free. The store either joins the closing entry or opens a new one.
       Both rules of `Retire ports`_ hold either way.
   * - A fence transfers with stores.
     - The stores are older than the fence. Both transfer only when
       ``fence_ready`` is high. With the retire ready high and
       ``fence_ready`` low, the stores transfer and the fence waits.
   * - Fences in back-to-back cycles.
     - Each opens a new epoch, and an epoch may hold no lines. The fourth
       epoch in use drops ``fence_ready`` until the oldest has drained.
   * - Two or more slices offer lines to one bank in one cycle.
     - The rotating priority grants one, and the others wait. Their order at
       the bank is the grant order.
   * - A bank holds its ready low.
     - Lines for that bank wait, and so does every younger line of their
       slices. No line is dropped.
   * - A slice runs out of entries.
     - The retire ready is low for stores to every slice while any slice is
       short of entries, as given in `Retire ports`_.
   * - A drained byte has a parity error.
     - The line still drains with the data as read. Check bits 0 and 1 of
       the word that holds the byte are inverted, which the L1 decodes as an
       uncorrectable error. PARITY_ERROR_COUNT rises by one per line, and
       the first-error fields load if FIRST_ERROR_STATUS[0] is 0. A parity
       error in a byte whose mask bit is 0 is ignored.
   * - Two slices drain lines with parity errors in one cycle.
     - PARITY_ERROR_COUNT rises by two. If FIRST_ERROR_STATUS[0] is 0, the
       first-error fields record the lower-numbered slice.
   * - A register write clears a counter in a cycle in which the counter
       counts.
     - Free. The events of that ``clk`` cycle may be counted or lost.
   * - ``rst_n`` during traffic.
     - The buffer empties, as given in `Core reset`_.
   * - ``reg_rst_n`` during traffic.
     - No effect on stores, fences or L1 writes.
   * - Both resets together during traffic, in any overlap.
     - The buffer empties as for ``rst_n`` alone, and the register port
       acknowledges nothing until both have ended.
   * - Either reset, or both, during a register transfer.
     - As given in `Register access and resets`_.
   * - A store or fence in the first cycle after ``rst_n`` rises.
     - It waits, because the ready is low. It transfers when the ready
       rises. The ready is high, as sampled, by the 16th ``clk`` edge after
       ``rst_n`` rises.
   * - A register request in the first ``reg_clk`` cycle after either reset
       ends.
     - It completes normally, up to four ``reg_clk`` cycles later than
       usual. A read returns the value after the reset.
   * - ``l1_bank{b}_ready`` high in the first cycle after a reset.
     - Nothing is written, because the buffer is empty.

Scan
====

Scan uses ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out``. In
functional mode you hold ``scan_mode`` and ``scan_en`` at 0, and
``scan_out`` is undefined.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Chains
     - Contents
   * - 0 to 63
     - Slice s holds chains 16s to 16s + 15.
   * - 64 to 86
     - Top, ``clk`` domain.
   * - 87
     - Top, ``reg_clk`` domain.

Every chain holds at most 600 flops. In scan shift you set ``scan_mode`` and
``scan_en`` to 1 and drive ``clk`` and ``reg_clk`` at 200 MHz. Each flop
shifts on its own domain's clock, and chain n takes ``scan_in[n]`` and
drives ``scan_out[n]``. With ``scan_mode`` at 1 both resets act straight
from their pins, without the reset synchronizers.
