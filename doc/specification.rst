==========================
Bise-MRE specification
==========================

Bise-MRE is the multicast replication engine for one half of a 64-port
scale-up Ethernet switch. It accepts one 57-bit multicast write descriptor
per cycle, looks up the 32-port member bitmap of the descriptor's group, sets
a reference count for the payload handle and sends the descriptor to each
member port over a go-back-N link with a replay buffer. When all members have
acknowledged the descriptor, the handle's count reaches zero and the handle
is returned to the buffer manager. The switch carries two engines, one for
each group of 32 ports.

The engine is built in ASAP7 at 1.125 GHz as two levels. The slice
``mre_slice`` is hardened once and placed four times as ``u_slice0`` to
``u_slice3``, west to east. The engine top ``mre_top`` holds the rest.
Engine port ``p`` is port ``p % 8`` of slice ``p / 8``.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Level
     - Contents
     - Cells, planned / synthesized
     - SRAMs
   * - ``mre_slice``
     - eight ports with their replay buffers, the slice order FIFO and its
       retirement, slice registers
     - 26,000 / 23,256
     - 8 x ``fakeregfile_128x64``
   * - ``mre_top``
     - ingress, group table, issue, top order FIFO and its retirement, four
       count banks, register port
     - 14,000 / 15,553 (top logic)
     - 1 x ``fakeram_256x128``, 4 x ``fakeregfile_128x64``
   * - engine
     - top and four slices
     - 118,000 / 108,577
     - 37

The synthesized counts are those of the second architecture (runs
``slice_route_07`` and ``top_route_06`` in the runs table). The slice order
FIFO adds 2,048 flops to each slice and the top order FIFO 5,632 to the top,
in place of the handle windows, the coalescers and the decrement merge; the
first architecture synthesized to 26,418 and 16,278 cells. The ports,
registers, link rules and reset behaviour seen from outside are specified in
*Bise-MRE interface*.

Data flow
=========

A write is captured by the ingress register and its group addresses the
group table, which holds four 32-bit bitmaps in each 128-bit row. The selected
bitmap's population count is written to the count bank of the handle as a
set, and a copy of the descriptor with eight member bits is registered for
each slice. The copies cross to the slices in one cycle.

In a slice, each member port writes the descriptor with SEC-DED check bits
into its replay buffer at its next sequence number and sends it on its egress
link. The link partner acknowledges cumulatively, and an acknowledged entry is
freed at once. The slice keeps the member mask of every write it took in its
order FIFO, and retires the oldest write once each of its member ports has
acknowledged it, up to two writes a cycle, always in the order it took them.
Each retirement is one pulse on the slice's ``dec_valid``.

At the top, the order FIFO keeps the handle, member count and slice mask of
every write that was issued with members. Its oldest write retires once every
slice in its mask has retired it. That merges the write's decrements from the
four slices into one, a decrement of the full count, which goes to the count
bank of the handle. A count bank performs one update a cycle. An update that
brings a count to zero pushes the handle into the bank's free queue, which
drives one of the four free links. Handles of writes with members therefore
reach the bank queues in the order the writes were taken. A write without
members is freed by its set, ahead of older writes.

Pipeline
========

Cycle ``n`` is the interval after clock edge ``n``. Edge 0 is the edge at
which the ingress register captures a write (``in_valid`` and ``in_ready``
both high in cycle -1).

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Edge
     - Level
     - Register and action
   * - 0
     - top
     - Ingress register. Drives the group-table address ``group[9:2]``.
   * - 1
     - top
     - Group table read (the SRAM's internal address register). The row is
       valid in cycle 1.
   * - 2
     - top
     - Member register takes the 32-bit word selected by ``group[1:0]``.
   * - 3
     - top
     - Issue register. The population count goes to bank ``handle[1:0]`` as
       a set. For each slice, a descriptor copy and its eight member bits are
       registered, with ``ds_valid`` set when any of them is set. These
       registers drive the slices' ``ds_`` pins.
   * - 4
     - slice
     - Slice input register at the north pins. The engine crossing ends
       here. One SEC-DED encoder after it serves all eight ports.
   * - 5
     - slice
     - Replay write at the port's sequence number, and the port's issue
       register, which holds the descriptor for the bypass.
   * - 6
     - slice
     - Egress register, loaded by bypass when the port has no backlog and
       no retry. ``eg_valid`` is high in cycle 6.

The uncontended latency is therefore 6 cycles from the ingress-register edge
to ``eg_valid``, three cycles inside the 9-cycle budget of the requirements.
The three spare cycles are kept in reserve and are spent only where a timing
report shows a path that cannot close otherwise. Any such change alters this
table and the latency figure.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Level
     - Unit
     - Function
   * - top
     - ``mre_ingress``
     - ingress register, ``in_ready`` register, count-bank clear counter
   * - top
     - ``mre_group_table``
     - group SRAM, word select, register read and read-modify-write
   * - top
     - ``mre_issue``
     - population count, set to the bank, per-slice copies
   * - top
     - ``mre_top_retire``
     - top order FIFO, capture of the slices' ``dec_valid``, per-slice
       retired counts, in-order retirement, four bank queues
   * - top
     - ``mre_count_bank`` x 4
     - update loop with row register, free queue, free link and the free
       reservation
   * - top
     - ``mre_reg_port``
     - register handshake on ``reg_clk``, crossing, register decode, status
       and counters, slice register bus
   * - slice
     - ``mre_slice_in``
     - input register, SEC-DED encoder, ``ds_ready``, broadcast to the ports
   * - slice
     - ``mre_port`` x 8
     - pointers, replay write, read arbiter, prefetch, decode, egress,
       acknowledge, retry
   * - slice
     - ``mre_slice_retire``
     - slice order FIFO, per-port acknowledged counts, in-order retirement,
       ``dec_valid``
   * - slice
     - ``mre_slice_regs``
     - per-port counters, error injection, poison log
   * - both
     - ``mre_secded_enc``, ``mre_secded_dec``, ``mre_clock_gate``,
       ``mre_sync``, ``mre_reset_sync``, SRAM wrappers
     - shared cells and wrappers

Sizes are set in the package ``mre_pkg``: ``DESC_W`` 57, ``HANDLE_W`` 12,
``GROUP_W`` 10, ``SEQ_W`` 8, ``CODE_W`` 64, ``PORTS`` 8, ``SLICES`` 4,
``ENGINE_PORTS`` 32, ``PREFETCH_DEPTH`` 2, ``COUNT_W`` 6,
``SLICE_ORDER_DEPTH`` 256, ``TOP_ORDER_DEPTH`` 256, ``BANK_QUEUE_DEPTH`` 2 and
``FREE_DEPTH`` 8.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Use
     - Macro
     - Organisation
   * - group table (top)
     - ``fakeram_256x128``, 1RW, 16.72 x 84.0 um
     - four bitmaps a row, row ``group[9:2]``, word ``group[1:0]``, bit
       ``p`` of a bitmap is engine port ``p``
   * - count bank 0 to 3 (top)
     - ``fakeregfile_128x64``, 1R1W, 8.36 x 33.6 um
     - bank ``handle[1:0]``, row ``handle[11:5]``, slot ``handle[4:2]``. Slot
       ``s`` holds the count in bits ``8s+5:8s``. Bits ``8s+7:8s+6`` are
       written 0.
   * - replay buffer 0 to 7 (slice)
     - ``fakeregfile_128x64``
     - entry ``seq[6:0]``, one 64-bit codeword

The RTL reaches a macro only through its wrapper,
``mre_sram_1rw_256x128`` or ``mre_sram_1r1w_128x64``. In releases 1.0 and
1.1 both clock pins of the register file are tied to ``clk``. From release
1.2 the count banks' clock pins, the group table's and the replay buffers'
write clock pins each have a gate of their own (see Power). The write mask is
all ones. Read data is
valid in the cycle after the read edge and holds until the next read. The
project's own model of the register file returns X for a read of the row
written at the same edge, and the RTL does not rely on such a read. The
group-table model replaces the whole word on a write.

Both macros have a typical-only view with a read delay of 218 ps and an input
setup of 50 ps. Sign-off derates them by 10%, which gives 240 ps, and figures
that rest on these views are estimates.

SEC-DED code
------------

Each replay entry is the 57-bit descriptor with a 7-bit code, an extended
Hamming (64,57) code that fills the 64-bit word.

* Codeword bit 0 is the overall parity, even over all 64 bits.
* Bits 1 to 63 are Hamming positions 1 to 63. The parity bits are at
  positions 1, 2, 4, 8, 16 and 32, and each makes the parity even over all
  positions whose index has that bit set.
* Data bits ``d[0]`` to ``d[56]`` fill the remaining positions 3, 5, 6, 7, 9
  and so on up to 63, in increasing order.

On decode, a zero syndrome with even overall parity is clean. Odd overall
parity is a single error at the syndrome's position (position 0 is the
overall parity bit) and is corrected. A non-zero syndrome with even overall
parity is a double error and is not corrected.

Ports
=====

Each port keeps four 8-bit sequence pointers, and a fetch pointer (see Issue
and egress). The 8-bit space is twice the
128-entry buffer, so an in-window comparison modulo 256 is unambiguous.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Pointer
     - Meaning
   * - ``wr_ptr``
     - next sequence number to write
   * - ``send_ptr``
     - next sequence number to send. A descriptor counts as sent from the
       edge that loads it into the egress register, before it is transferred.
   * - ``high_ptr``
     - one past the highest sequence number sent since the reset or the
       return to service
   * - ``ack_ptr``
     - oldest unacknowledged entry

An entry is freed when it is acknowledged, so the occupancy ``wr_ptr -
ack_ptr`` is at most 128. The replay buffer holds an entry only for a resend,
and no handle is read back from it.

Issue and egress
----------------

A member's copy is written at ``wr_ptr`` as one codeword, and the issue
register keeps the descriptor and its sequence number for the next cycle.
The egress register takes it by bypass at edge 6 when ``send_ptr`` and the
fetch pointer both equal the issued sequence number, no read is landing and
the egress register is empty or departing. A newly issued entry that is next
in line but cannot bypass enters the prefetch buffer straight from the issue
register. Any other entry is read through the read port.

Besides ``send_ptr``, the port keeps a fetch pointer, the next entry to be
taken for sending. The entries from ``send_ptr`` up to the fetch pointer are
in the prefetch buffer or in the read in flight, at most ``PREFETCH_DEPTH``
of them.

The egress register loads the oldest entry taken, from the head of the
prefetch buffer, the read landing in this cycle or the issue register. A
landing read goes straight into the egress register when the prefetch
buffer is empty and the egress register is empty or departing, and enters
the prefetch buffer otherwise. The select comes from registers, so the
decoded read data passes one multiplexer on its way to the egress register.
The prefetch buffer holds ``PREFETCH_DEPTH`` (2) decoded and corrected
entries and fills only while the egress register is stalled, so that a
stream resumes without a gap after a stall.

Read port
---------

The replay buffer's read port serves sending only: the retry read first, then
sending reads for backlog and restart. An entry is readable from the cycle
after its write, so the fetch pointer never reads at ``wr_ptr``. A sending
read starts when its data finds a place even if the egress register stalls in
the next cycle. Counting the prefetch entries and the read in flight, that is
one free place, or two when the egress register departs in this cycle.
``eg_ready`` arrives late, so both cases are decided and ``eg_ready``
selects. A backlog therefore streams one descriptor a cycle. Every descriptor
that is not sent by bypass is read once, and entries taken before a restart
are read again after it, so the read load follows the egress load (see
Sustained throughput).

Acknowledgement and restart
---------------------------

The acknowledge word is registered at the south pins. An ``ack_seq`` is acted
on only when ``(ack_seq - ack_ptr) mod 256 <= (high_ptr - ack_ptr) mod 256``.
It then moves ``ack_ptr`` to ``ack_seq`` and frees the entries before it, and
the registered ``ack_advance`` carries their number to the slice's
retirement for one cycle. An acknowledgement outside the window is dropped
and counted.

A restart moves ``send_ptr`` and the fetch pointer to ``ack_seq`` and
discards the prefetch buffer and reads in flight. An acknowledgement in the
window asks for one when it carries ``ack_retry``, or when ``ack_seq`` lies
past the fetch pointer. The second case is the send restart found by the
link model (see Model checking) and is not counted as a retry. While a
restart is pending, any advance asks for another.

The retry turnaround, from a retry on the ``ack_`` pins to the resent entry
on the ``eg_`` pins, is 2 cycles when the egress register is free and no
restart is pending. A retry that meets a pending restart without retry may
take longer, with the same order of resent entries. A retry reads its first entry at the next
edge. In cycle ``c``, when ``ack_valid``, ``ack_ready`` and ``ack_retry`` are
high, the read address is ``ack_seq[6:0]`` from the pins, and the read takes
the read port at edge ``c + 1`` ahead of every other read and before the
window check. Only the enable gate and the 2:1 address multiplexer lie
between the pins and the replay buffer. A sending read that would have
started at that edge starts later.

The read is not used when ``ack_seq`` equals ``wr_ptr`` or when its row is
written at edge ``c + 1``. That is decided from the pins into a register
beside the read, so the read still reaches the replay buffer, and its data,
undefined when the row is being written, is discarded. This is the one read
that may meet a write of its row, and it relies on the register file
corrupting only the read data in that case. When the row is being written,
the entry is in the issue register in cycle ``c + 1`` and is taken from there.

In cycle ``c + 1`` the acknowledgement register holds the word, the window
is checked and the read data is available. For a retry in the window the
egress register takes the decoded first entry at edge ``c + 2`` when it is
empty or its descriptor departs, so the entry is on the ``eg_`` pins in cycle
``c + 2``. Otherwise the entry waits in the prefetch buffer behind the
descriptor in the egress register. The read of ``ack_seq + 1`` starts in
cycle ``c + 1``, and the restart acts at edge ``c + 2`` with ``send_ptr`` and
the fetch pointer past the entries already taken, so the resent entries
leave one a cycle from cycle ``c + 2`` while ``eg_ready`` is high. Apart from
the first resent entry, the egress register loads nothing while a retry is
in the acknowledgement register.

A retry on the pins takes the read port over every other read, a
restart's read of ``ack_seq + 1`` included. The fetch pointer follows the
reads actually made, and a displaced read goes at a later edge, so two
retries in consecutive cycles stream one a cycle only from the second one's
resend on.

A retry outside the window is dropped and counted in ``ACK_DROP``. Its read
data and the read of ``ack_seq + 1`` are discarded, and the egress register
and prefetch buffer keep their contents. It costs the read port at most one
sending read, and the egress one cycle, or two when the port was streaming
from the replay buffer with an empty prefetch buffer, since the early read
displaces a sending read and no read starts while the retry is in the
acknowledgement register. A restart without ``ack_retry`` has
no early read and acts in the cycle after the acknowledgement register, so
its first entry is on the ``eg_`` pins in cycle ``c + 3`` at the earliest. The
window arithmetic stays off the pointers and the clock-gate enables.

Retirement in issue order
=========================

A write leaves the engine's books once every member port has acknowledged
it. Retirement follows the order in which the writes were taken, first in
each slice and then at the top, so that the four slices' decrements of one
write always meet and merge into one before the banks.

In a slice, each write taken on the ``ds_`` link pushes its 8-bit member
mask into the slice order FIFO, which holds ``SLICE_ORDER_DEPTH`` (256) writes
in its store, beside the two in its head stage of two registers, where the two
oldest writes are held. Each port adds its ``ack_advance`` to a count of
acknowledged entries not yet retired. The oldest retires when every one of its
member ports has a count of at least one, and the next retires in the same cycle when the counts also cover
it (two for a port that is a member of both). A count is 9 bits wide. It can
reach 258, when one port is a member of every write in the FIFO and has
acknowledged them all while another member of the oldest has not. A retirement takes one from
the count of each member port, and each cycle's retirements leave as
``dec_valid[1:0]``, registered and thermometer coded. The decision reads
registers only. The FIFO keeps its entries in flops, even and odd entries
apart, so the two oldest come from one read of each half.

At the top, the issue register pushes the handle, member count and slice
mask of every write with a non-zero count into the top order FIFO, which
holds ``TOP_ORDER_DEPTH`` (256) writes in its store, beside the two in its head
stage, where the two oldest writes are held. A write with no member is freed
by its set and pushes nothing. Each slice's ``dec_valid`` is captured at the
crossing and added to a count of that slice's retired writes. The oldest
retires when every slice in its mask has a count of at least one and the bank queue of its handle has room,
the next one in the same cycle when the counts and the queues also cover it.
A retirement takes one from the count of each slice in its mask and puts one
decrement of the write's full count into the queue of its bank, one of four
queues of ``BANK_QUEUE_DEPTH`` (2) entries. The slice counts are 9 bits wide,
for the same reason as the ports' counts.

The slice's retirement is the coalescer of the requirements: it merges the
retirements of one write by its member ports into one and returns up to two
a cycle. It needs no handle and no replay read, because the top order FIFO
keeps the handle, so retirement no longer shares the replay buffer's read
port with retry, as the requirements' plan of the slice has it. The read
port serves sending alone, and the load it would have carried for
retirement reads is left to resends.

In-order retirement ties the engine's progress to its slowest member. A
port whose egress stalls holds the oldest write that it is a member of, and
within about 250 writes the slice and top order FIFOs fill behind it and
``in_ready`` falls for all ports, where the first architecture went on with
the other ports. A stalled free link stops ``in_ready`` sooner, once its
bank holds the free queue's reserve (see Count banks), and its bank queue
then fills, so that the next write of that bank at the head of the top order
FIFO holds the other banks' retirements too.

The slice's counts can't run past its FIFO, because a port acknowledges only
entries of writes that the FIFO still holds, and the top's counts can't run
past its FIFO for the same reason, so neither needs a ready signal. Each
order FIFO keeps a reserve for the writes still on the way when its room
reads low: ten places in the slice, as in the replay buffers, and seven at
the top, whose push comes four edges after the ingress register and whose
room flag is registered once more on its way to ``in_ready``.

Count banks
===========

Each bank performs one update a cycle. A set from the issue register has
priority over the bank's queue, so the ingress does not wait for a bank, and a
bank receives on average 0.25 sets a cycle. A set is also a read-modify-write
of the row, because the register file has no write mask in use.

An update presented in cycle ``n-1`` reads its row at edge ``n``. In cycle
``n`` the row is selected, the slot is taken, the count is set or
decremented and the row is rebuilt. The row is written at edge ``n+1``, and a
48-bit row register takes the eight 6-bit counts of the same row at the same
edge. The two upper bits of each 8-bit slot are always written 0, so they
need no place in it. When the next update is to the same row, whatever its
slot, it takes the row register in place of the SRAM data, because the
SRAM's output for a row written at the same edge is undefined. Updates two
or more cycles apart read the SRAM.

The loop is the tightest path of the top. Of the 888.8 ps period, 30 ps go to
uncertainty, 240 ps to the derated read and 50 ps to the write setup, which
leaves about 570 ps, before OCV and skew, for the bypass select, the slot
select, the subtraction, the zero test and the row rebuild.

A result of zero from a decrement, or a set of zero, pushes the handle into
the bank's free queue. A set that finds a non-zero count overwrites it. A
decrement larger than the count leaves zero and frees nothing. Both are
counted.

The free queue holds ``FREE_DEPTH`` (8) handles, and the ``fr_`` output
register a ninth. Frees that may still come are reserved: the handle being
pushed, an update in the bank that may free, each write between the ingress
register and the bank that may free (one that may be accepted in the current
cycle included), and the handles already held. A decrement starts only if
that total plus one is at most 9. The bank lets ``in_ready`` rise only if
the total plus two is at most 9, one place for the next accepted write and
one for a decrement started beside it.

After each core reset the four banks write zero to all 128 rows, one row a
cycle, from one clear counter in ``mre_ingress``. ``in_ready`` stays low for
those 128 cycles.

Flow control and queue sizes
============================

Backpressure runs from the outputs back to the ingress, and each queue holds
room for the words that can arrive after it stops its sender.

* A stalled free link fills its free queue. The bank then stops taking
  decrements, its bank queue fills, and the top's retirement stops.
* With the top's retirement stopped, the top order FIFO fills and
  ``in_ready`` falls. The slices go on retiring into their counts.
* A stalled egress link fills the replay buffer, its port stops
  acknowledging, the slice order FIFO fills behind the oldest write, and
  ``ds_ready`` falls on either.
* ``in_ready`` falls when any slice's captured ``ds_ready`` is low, when the
  top order FIFO has no room, or when a free queue cannot keep its reserve.

``ds_ready`` is advance notice (*Bise-MRE interface, Link rules*). Up to six
descriptors can reach a slice after ``ds_ready`` reads low. The replay
buffers serve as the slice's skid, so there is no separate input FIFO. A
port's reserve is ten entries: the six words that can arrive after
``ds_ready`` falls, two for the registers that carry the port's room to
``ds_ready``, and two for the edges from the pins to the replay write.
``ds_ready`` therefore requires every port's occupancy to be at most 128 -
10 = 118, and the slice order FIFO's store to hold at most 256 - 10 = 246.

The sizes come from the performance model ``mre_perf`` in its second mode
(``+architecture=2``) under the sustained workload, with a retry turnaround
of 2 cycles (``runs/throughput_02.rst``). Over 100,000 cycles and five
seeds, order FIFOs of 256 held one write a cycle on every seed, with at most
226 writes in a slice order FIFO, 230 in the top order FIFO and 118 entries
in a replay buffer, while FIFOs of 192 and 144 fell short by 0.01% and
0.05% on their worst seed. The bank queues never held more than two
decrements, and 2 takes two retirements for one bank in one cycle.

.. list-table:: Queue sizes
   :header-rows: 1
   :widths: 36 12 26 26

   * - Queue
     - Size
     - Reserve
     - Model, largest seen
   * - replay buffer, entries outstanding, per port
     - 128
     - 10 (``ds_`` advance notice)
     - 118
   * - slice order FIFO (``SLICE_ORDER_DEPTH``)
     - 256 writes in its store, beside the two in its head stage
     - 10 (``ds_`` advance notice)
     - 226
   * - top order FIFO (``TOP_ORDER_DEPTH``)
     - 256 writes in its store, beside the two in its head stage
     - 7 (``in_ready`` advance)
     - 230
   * - bank queue (``BANK_QUEUE_DEPTH``), per bank
     - 2
     - none, retirement waits for room
     - 2
   * - free queue (``FREE_DEPTH`` and output register), per bank
     - 9
     - frees in the pipeline
     - free links always ready

The replay buffer just reaches its reserve in the longest run, so the
margin of the sustained run is thin, and the figures rest on five seeds
of 100,000 cycles. The ``backpressure`` testbench run stalls a port and the
free links and checks that no word is lost.

Ports out of service
====================

In-order retirement holds every write behind the oldest one that a port
has not acknowledged, so a port whose link is down would stop the engine
within about 250 writes. Release 1.1 adds a way to take a port out of
service. The function is visible at the pins and registers as given in
*Bise-MRE interface, Ports out of service*, and is built as follows.

The slice register ``PORT_DOWN`` (slice address 0x22) holds one bit for
each of the slice's ports, reset by the core reset. Its bit drives the
port's ``down`` input from a register, so the port acts on it one edge
after the write takes effect.

While ``down`` is high, the port's pointers and its control state (issue
register valid bit, acknowledgement register, ``eg_valid``, ``ack_ready``,
the read in flight, the restart and its first-entry flags and the prefetch
count) take their reset values, as if ``rst_n`` were low. The replay
buffer, the prefetch entries and the egress data registers are left as
they are. Nothing can then be sent or acknowledged, and the port leaves
this state empty when ``down`` falls, with every pointer at 0. The flag
that marks a retry read started from the ``ack_`` pins keeps the slice
reset alone. It follows the pins every cycle and is used only together
with the acknowledgement register, which is held empty, and this keeps
the late ``ack_seq`` inputs free of one more gate on their way to it.

The port's room flag, its ``ack_advance`` and its event flags keep the
slice reset alone. While ``down`` is high, ``ack_advance`` carries
``(wr_ptr - ack_ptr) + issue`` in place of an acknowledgement, where
``issue`` is the replay write of the same cycle. In the first cycle that
is every entry held plus the descriptor that arrives, at most 128 because
of the ten-entry reserve, and in
each later cycle only the descriptor that arrives, because the pointers
are then 0. The slice's retirement adds it to the port's count of
acknowledged entries as usual, so it needs no change. Each entry of the
port is counted exactly once, either by an acknowledgement or as
discarded, and the count remains correct when the port is brought back
before the writes that it discarded have retired. A registered copy of
``down`` marks these advances, and the slice registers add them to the
port's 16-bit saturating ``DISCARD`` counter (slice addresses 0x28 to
0x2F).

The room flag is computed from the pointers, so it is high again from
edge ``W + 2``, and ``ds_ready`` from edge ``W + 3``. The top
is unchanged: it passes every slice address to the slice and takes its
read data as before.

In release 1.1 this logic was added to the routed release 1.0 slice as an
ECO, which is described in the README and the run records.

Power
=====

Sign-off measures power at the typical corner on the ``workload`` run of
the testbench (61,620 cycles at 0.8888 ns), over the whole run up to
release 1.2 and over its traffic window from release 1.3 (Line rate). The run programs all
1,024 groups over the register port before it offers traffic for 4,400
cycles and then drains, so the memories are enabled in only 3 to 10% of
its cycles. Each macro's Liberty view charges 1.345 pJ for every edge on a
clock pin, whether or not the port is enabled, and sign-off adds a fixed
4.0 mW for each register file and 6.0 mW for the group-table RAM. Power
figures that rest on these views are estimates.

The engine's figure counts each slice with the power of the slice's own
sign-off run; the slice's timing view carries no power. The engine's
figure is therefore four slice figures plus the top's own, and a saving in
the slice is counted four times at the engine and never twice.

Line rate
---------

From release 1.3 the goals and the IR-drop check bind the power at line
rate: the ``workload`` run's traffic window, from its ``window_start_ns`` to its
``window_end_ns`` figure (46,568.5 to 50,120.5 ns, 3,996 cycles), in which the
engine takes one write a cycle, groups average 16 members and one
descriptor in ten is retried. The whole-run figures are given beside them.
Release 1.2, measured in both windows (run record ``power_02``):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Slice, whole run
     - Slice, line rate
     - Engine, whole run
     - Engine, line rate
   * - power
     - 63.34 mW
     - 84.27 mW
     - 281.39 mW
     - 386.78 mW
   * - current per rail at 0.7 V
     - 90.5 mA
     - 120.4 mA
     - 402.0 mA
     - 552.5 mA
   * - static IR drop, worst rail
     - 2.02 mV, 0.29%
     - 2.45 mV, 0.35%
     - 10.34 mV, 1.48%
     - 13.75 mV, 1.96%
   * - share of the drop
     - 0.6%
     - 0.6%
     - 2.4%
     - 2.4%

A static drop grows in proportion to the currents that cause it. The
engine's worst point is on VSS over the slice row, where the slices' current
dominates, so its drop scales with the slice's power: 10.33 mV x 84.27 /
63.34 = 13.74 mV at line rate, against 13.75 mV measured. Within the slice
the memories' fixed 32 mW is the same in both windows and only the rest
grows, so the slice's own drop grows by 21%, less than its power. Both stay
within their shares, and the grid is unchanged. Under traffic the memory
clock gates save 12.1 mW a slice and 12.1 mW in the engine's own memories,
about half of their saving over the whole run, because the replay buffers
and count banks are enabled in about half of the window's cycles and the
group table in every one.

Release 1.3's goals at line rate are release 1.2's figures in the same
window plus what the spares add. Their own leakage is 0.04 uW a slice and
0.14 uW in the engine's area (Spare cells, Cost), and their inputs never
switch. Their tie wires, though, lie beside other nets, whose switched
capacitance their coupling raises: 49.9 fF a slice and 34.7 fF in the
engine by sign-off's extraction, which at 0.7 V and 1.125 GHz would cost at
most 27.5 and 19.1 uW if every neighbour switched as a clock does. The
goals are release 1.2's line-rate figure, the leakage and that bound:
84.2727 + 0.00004 + 0.0275 = 84.3002 mW a slice, set at 84.301, and
386.7811 + 4 x (0.00004 + 0.0275) + 0.00014 + 0.0191 = 386.9105 mW for the
engine, set at 386.911. Without
the coupling the bounds would be 84.2728 and 386.7817 mW, which release
1.3's figures exceed by 3.0 and 11 uW (run record ``release_13``).

Where the power goes
--------------------

Release 1.1, from the sign-off power runs of its release run, in mW. The
breakdown by unit, threshold and clock gate is in the run record
``power_01``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - Slice
     - Engine
   * - memories, Liberty (clock pins 98%)
     - 49.52
     - 27.92
   * - memories, added by sign-off
     - 32.00
     - 22.00
   * - slices, their own runs
     - \-
     - 347.44
   * - clock network with its gates
     - 2.30
     - 2.42
   * - registers
     - 2.57
     - 1.41
   * - combinational logic
     - 0.46
     - 0.36
   * - link buffers
     - \-
     - 0.10
   * - total
     - 86.86
     - 401.62

Leakage is 1.1 mW in the slice, of which the eight register files take
1.03 mW. The cells' leakage at the typical corner is 74 uW, 62 uW of it in
SLVT cells. Of the slice's flip-flops, 4,107 are behind a clock gate and
1,684 are on the free tree, most of them the slice registers' counters
and the ports' pointers. Every gate's enable is high in less than 8% of
the run's cycles.

Memory clocks
-------------

From release 1.2 a memory clock pin can take ``clk`` through a clock gate of
its own, enabled by that port's enable: ``rd_en`` for the read clock and
``wr_en`` for the write clock of a register file, and ``en`` for the
group-table RAM. A port that is not enabled does nothing at an edge, and an
idle read port holds its data, so a gate changes nothing that the memory or
the logic around it can see. The gates are ``mre_clock_gate`` instances in
the wrappers: ``u_write_gate`` and ``g_read_gate.u_read_gate`` in
``mre_sram_1r1w_128x64`` and ``u_gate`` in ``mre_sram_1rw_256x128``. They take
the test enable of every other gate, so in scan every memory is clocked at
every edge, as in release 1.1. No memory is on a scan chain.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Memory
     - Gated pins
     - Gate's clock
   * - replay buffers (slice)
     - ``wclk``
     - the tree net ahead of the memory's clock buffer
   * - count banks (top)
     - ``rclk``, ``wclk``
     - the memory's clock buffer
   * - group table (top)
     - ``clk``
     - the memory's clock buffer

The replay buffers keep a free read clock (parameter ``READ_GATE`` of the
register-file wrapper is 0 in ``mre_port``). Their read address and enable
come from the ``ack_`` pins, whose timing window at the engine has no room
for a gate. A gate after the memory's clock buffer delays the clock by 18 ps
at the fast corner, and the hold buffers that then keep the memory's inputs
narrow the window by more than they return. A gate in the buffer's place
keeps the memory's clock but leaves its enable 20 ps short of setup. Both
were laid out and timed in release 1.2's first rounds, and are recorded in
the run record ``power_eco_01``.

The write gate of a replay buffer takes its clock from the tree net ahead of
the memory's clock buffer, since the write enable has over 360 ps of setup
to spare, so the write clock arrives as before. The buffer then drives the
read pin alone and is resized, from ``BUFx12`` to the buffer whose arrival
at the read pin is closest to the earlier one, within 2 ps at both corners.

In the top each gate follows the memory's clock buffer and delays its
memory's clock by about 22 ps at the slow corner and 11 ps at the fast one
at the count banks, and 33 and 17 ps at the group table. Each memory input
whose hold slack fell gets buffers in front of its own pin until it has the
hold slack that it had before, up to 20 ps, where its setup slack can pay
for them.

Thresholds
----------

Also from release 1.2, each LVT or SLVT cell that is not on the clock
network or on a path of a port goes back to RVT, or from SLVT to LVT,
where every path through it and through the cells that drive it keeps the
level's worst setup slack, and at least 10 ps, on sign-off's parasitics at
the slow corner. The paths of a port keep their cells, because the level
above times them against the timing view and uses their slack. No cell or
wire moves. At the top, each link buffer whose path falls under 10 ps of
setup against the release 1.2 slice's views goes to the SLVT buffer of the
same size first, as in release 1.1.

Recovery goal
-------------

Each cause below is estimated from release 1.1's runs, in mW at the typical
corner over the ``workload`` run. The memory clocks are estimated from each
pin's share of the memory's internal power and its enable's duty. The rest
were timed with release 1.1's activity on the release 1.2 layouts.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Cause
     - Slice
     - Engine, own
     - Means
   * - memory clock pins toggle in cycles that neither read nor write
     - 23.37
     - 26.06
     - clock gates (release 1.2)
   * - memory clock buffers drive two memory pins
     - 0.11
     - 0.09
     - clock gates (release 1.2)
   * - LVT and SLVT cells on paths with slack
     - 0.03
     - 0.03
     - thresholds (release 1.2)
   * - replay buffers' read clocks toggle in cycles without a read
     - 23.32
     - \-
     - not taken: no room in the ``ack_`` timing window (see Memory clocks)
   * - counters and pointers on the free tree
     - 0.8
     - 0.3
     - not taken: new gates would regroup the clock leaves
   * - cells larger than their paths need
     - under 0.05
     - under 0.05
     - not taken: a smaller cell has another outline, so cells move and wires change
   * - buffers that no path needs
     - under 0.1
     - under 0.1
     - not taken: nearly all are hold buffers
   * - power that sign-off adds to each memory
     - 32.0
     - 22.0
     - fixed

The taken causes sum to 23.51 mW in each slice and 26.18 mW in the top's
own logic, so the engine's saving is 4 x 23.51 + 26.18 = 120.2 mW, 29.9% of
release 1.1's 401.62 mW, which is over the tenth that the release asks for.
The goals are therefore at most 63.4 mW for the slice (86.86 - 23.51 =
63.35) and at most 281.5 mW for the engine (401.62 - 120.2 = 281.4). The
estimates leave out the gates' own clock pins (about 1 uW each) and the
hold buffers, which switch only when their memory is written.

Over the 4,400 cycles of traffic alone, where each replay buffer is written
in about half of the cycles, the write gates would save about half of the
write clocks' power, not 96%.

Register port
=============

The register port runs on ``reg_clk`` with a four-phase request and
acknowledge. On the ``reg_clk`` side, ``reg_write``, ``reg_addr`` and
``reg_wdata`` are staged in registers that have no reset, and only the
request state is reset, so that a register-port reset cannot change fields
that the core may be capturing. Three levels cross between the domains,
each through ``mre_sync``:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Direction
     - Meaning
   * - request
     - ``reg_clk`` to ``clk``
     - a staged access waits
   * - acknowledge
     - ``clk`` to ``reg_clk``
     - the access is done and the read data is held
   * - busy
     - ``clk`` to ``reg_clk``
     - the core has taken an access and not yet returned to idle

The core captures the staged fields once it sees the request, performs the
access, holds the read data in a register and raises the acknowledge. The
``reg_clk`` side drives ``reg_ack`` and ``reg_rdata`` from registers. It
starts a new request only while both acknowledge and busy read low. After a
reset of the ``reg_clk`` side alone the core may still be finishing the
access it lost, and without the busy level a new request could be answered
with that access's data. The clock gates of the register port have no reset
term, since a reset on one side must not change a value that the other side
may be sampling.

In func all paths between the two domains are bounded by a maximum delay of
one ``clk`` period (0.889 ns) with no hold check. A staged field therefore
settles before the second synchronizer edge that lets the core capture it.
In shift the two pins carry one clock (see Clocking and reset).

Group-table accesses use the SRAM's single port. A write is a
read-modify-write of the row and takes the SRAM for two cycles. ``in_ready``
falls from a registered decision early enough that no accepted write's lookup
meets the access. Slice registers are reached over the ``rg_`` bus, one
access at a time.

Clocking and reset
==================

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Clock
     - Pin
     - Period
     - Mode
   * - ``clk``
     - ``clk``
     - 0.8888 ns (1.125 GHz)
     - func
   * - ``reg_clk``
     - ``reg_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - func
   * - shift
     - ``clk`` and ``reg_clk``
     - 10.0 ns (100 MHz)
     - shift

Both levels have the modes func and shift. ``scan_en`` and ``test_mode`` are
held at 0 in func and at 1 in shift by case analysis. The slice has ``clk``
only. Scan is full scan. The slice has four chains, and the top has four
chains of its own beside the sixteen of the slices. Chains are stitched
after placement and do not end on a synchronizer's first stage.

In shift both pins carry the one clock shift, so every path between ``clk``
and ``reg_clk`` registers is timed as a path of that clock. Only the D pins
that the functional register-port crossing reaches from ``reg_clk`` are
left out of the hold check: with ``scan_en`` at 1 no scan flip-flop takes
its D pin. The top's chain 16 runs from its first core flip-flop through the
85 ``reg_clk`` flip-flops and back into core flip-flops. The ``reg_clk``
tree ends about 200 ps (fast corner) to 290 ps (slow) before the core
registers' clock, so where the chain goes back to ``clk`` it has a lock-up
latch, ``u_lockup_scan16`` (``DLLx1_ASAP7_75t_R``), on the launching
flip-flop's clock and open while that clock is low. It holds the bit for
half a shift period and adds no shift cycle. The change from the first core
flip-flop to the first ``reg_clk`` one launches on the later clock and
needs none.

Clock gates
-----------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells instantiated through
``mre_clock_gate``, with the test enable ``scan_en | test_mode``. They gate
the wide enabled registers: issue registers, prefetch entries, egress data,
order FIFO entries, bank-queue entries and register staging. A gate's enable
includes reset (``enable | ~rst_n``), so gated registers can be cleared.
The register port's gates are the exception (see Register port). Valid
bits, pointers and state machines are never behind a gate, to avoid a valid
bit that keeps its power-up value through a reset.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and
asynchronous at the engine's pins. Each is synchronized in its own domain by
``mre_reset_sync``, which is two asynchronous-reset flops followed by two
plain flops without reset. Its output asserts two edges after the pin falls
and deasserts four edges after the pin rises, always on a clock edge. Every
functional reset of the domain is taken from that output as an ordinary timed
path. The plain flops keep an asynchronous assertion out of the synchronously
reset registers, which could otherwise see the reset arrive partway through a
cycle and corrupt state such as a group-table write. The two
asynchronous-reset flops of each synchronizer are the only such flops in the
design and are left off the scan chains.

All functional registers use synchronous reset, since no ASAP7 scan flop has
an asynchronous reset. Wide data registers whose valid bit is reset have no
reset of their own. The top drives each slice's ``rst_n`` from one register
fed by its synchronized core reset, so inside a slice the reset is a plain
timed input. Control state in the slice uses it directly. Registers behind
clock gates, and the gates' enables, take a registered copy one cycle later.
``ack_ready`` is the slice
reset delayed by one cycle. The release sequence seen at the pins is given
in *Bise-MRE interface, Resets*.

Clock tree
----------

The slice's clock pin is at the middle of its north edge. Insertion delay is
budgeted at the slow corner as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Segment
     - Budget
   * - slice clock pin to any slice flop
     - 350 ps
   * - engine clock pin to each slice clock pin
     - 245 ps
   * - engine clock pin to any flop
     - 595 ps

The top's registers are balanced to the same arrival as the slices'
registers, so the engine crossings and the port budgets count from one mean
arrival. The SRAMs' clock pins are balanced with the registers around them.
The tree builder takes each slice's clock pin as a sink with the internal
latency that the slice's timing view gives (about 226 ps at SS), so the
pins are clocked about that much ahead of the top's registers.

The engine's port links each pass one buffer in the link strip, which the
repairs leave as it is, so their hold is met by that buffer and the slice's
clock. After the tree is built, each slice's clock pin gets the buffer, of
fifteen sizes and thresholds, or none, that best evens out the hold of its
links at both corners while their setup keeps 20 ps.

Timing budgets
==============

Setup is checked at SS, 0.63 V, 100 C with 5% OCV and 30 ps of uncertainty,
and hold at SS and FF with 10 ps. External delays are counted at the pin from
the mean clock arrival at the registers. Minimum delays are 0. All ports are
driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table:: Engine port budgets (func)
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Input delay
     - Output delay
   * - ``in_*``, ``fr_*``
     - 445 ps
     - 445 ps
   * - ``eg_*``, ``ack_*``
     - 400 ps
     - 400 ps
   * - ``reg_*``
     - 2.0 ns (40% of 5 ns)
     - 2.0 ns
   * - scan ports (shift)
     - 4.0 ns (40% of 10 ns)
     - 4.0 ns
   * - ``scan_in``, ``scan_out`` (func)
     - 200 ps
     - 200 ps

The scan data pins carry nothing in functional operation, and their wires
run about 100 um from the north edge to each slice, so their functional
bound leaves that wire its time. The resets count from the ideal clock edge,
so that their bounds hold their wires alone.

The slice budgets are derived from the engine's and from one cycle for each
crossing between top and slice, and hold in all four placed contexts with one
constraint set.

The first budgets were derived from the engine's: the south links got the
engine's 400 ps plus 20 ps for the top's wire to the slice pin, and the
north links 500 ps for the top's register and about 200 um of buffered wire,
which left the slice 358.8 ps of its own for each crossing. They were
rebudgeted once, from the first flat timing with extracted parasitics of the
design with the link strip and the second architecture (run ``flat_02``,
``runs/budget_record_02.txt``). Each budget now covers the worst flat figure
of its group over the four instances, with a margin for the top's own
variation between layouts.

.. list-table:: Slice port budgets (func), in ps after the mean clock arrival
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - Ports
     - Before
     - Worst in ``flat_02``
     - Budget
     - Reason
   * - ``eg_ready``, ``ack_*`` inputs (south)
     - 420
     - 436.3
     - 445
     - the engine's 400 ps, the link buffer and wire (about 25 ps at SS),
       the slice's clock offset, and 9 ps for the top
   * - ``eg_*``, ``ack_ready`` outputs (south)
     - 420
     - 466.1
     - 490
     - the same terms the other way; the slices' clock offsets, chosen
       again on every layout, moved the figure by 11 ps during the rebudget
   * - ``ds_*``, ``rg_valid``, ``rg_write``, ``rg_addr``, ``rg_wdata``,
       ``rst_n`` inputs (north)
     - 500
     - 454.0
     - 500
     - unchanged, 46 ps above the worst figure
   * - ``ds_ready``, ``dec_valid``, ``rg_done``, ``rg_rdata`` outputs (north)
     - 500
     - 523.0
     - 580
     - the top's register read bus runs from ``u_slice3`` to the register
       port west of the group table, and moved by 36 ps between layouts
   * - every input and output, hold
     - 0
     - 9.0
     - 5
     - the link buffer gives each south link at least 9 ps at FF
   * - ``scan_in``, ``scan_out`` (shift)
     - 40%
     - 
     - 40%
     - as the engine's scan ports

A larger budget is a smaller share for the slice. The south inputs leave the
slice 888.8 - 30 - 445 = 413.8 ps from pin to register, which the retry
read's path from the ``ack_`` pins to the replay buffer's address takes
most of, and the south outputs 368.8 ps from the clock to the pin. The
budgets were first set at 475 ps for the south outputs and 530 ps for the
north outputs, with about 9 ps above the worst figure of ``flat_02``. The
re-closed design exceeded both (``eg_seq[57]`` of ``u_slice1`` at 476.9 ps,
``rg_rdata[10]`` of ``u_slice3`` at 558.7 ps), so both were raised within
the same rebudget, before any sign-off of the rebudgeted set. The record
after the rebudget (run ``flat_03``, ``runs/budget_record_03.txt``) has every
flat figure within its budget.

Floorplan
=========

Slice
-----

The slice outline follows from its area at 53% utilization.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Planned
     - Placed
   * - standard cells and taps
     - 3,800 um2
     - 4,607 um2
   * - 8 x ``fakeregfile_128x64`` (8.36 x 33.6 um each)
     - 2,247 um2
     - 2,247 um2
   * - total
     - 6,047 um2
     - 6,854 um2
   * - core at 53%
     - 11,410 um2
     - 12,930 um2

The placed column is the first placement of the full-size slice (26,418
cells from synthesis, 29,073 after placement with scan flops and repair).
At an aspect ratio of 1.3 its core gave about 129.6 x 99.7 um. The width is
set to an odd multiple of 0.024 um and the height to whole rows of 0.27 um,
with a margin of one row of taps at the south and north edges, which gave
the first outline of 130.440 x 102.330 um at 52.6% at placement.

The utilization target of 53% is the placed figure: standard cells, taps and
memories over the core, after placement and before the clock tree and hold
repair. The second architecture's logic is smaller (4,153 um2 of cells and
taps), and in the first outline it placed at 49.4%, outside the floorplan
check's band of 3 points. The width stays, because it is set by the row of
replay buffer pairs, and the height was cut to 95.310 um (353 rows), which
places at 52.9% and routes at 55.3% after the tree and repair (run
``slice_route_07``). The outline is 130.440 x 95.310 um, 1.37:1.

The replay buffers' signal pins are all on one side edge (M4), and rotation
is not legal. They stand in one row across the middle of the slice as four
pairs. In pair ``i``, the buffer of port ``2i`` is placed R0 east of a channel
of about 13 um and that of port ``2i+1`` is placed MY west of it, so both pin
edges face the channel. Adjacent pairs stand back to back. Four pairs take
about 119 um of the width. Each channel holds its pair's encode, decode
and prefetch, and each pair spans the link pins of its two ports. The rest of
the port logic lies between the SRAM row and the south edge, and the input
stage, the order FIFO and its retirement and the registers lie between the
SRAM row and the north edge, about 30 um each.

Port links are on the south edge in port order, port 0 at the west end, 79
pins a port. Top links are on the north edge over the east half, with
``clk`` at the middle of the north edge. Edge pins are on M5 only. The south
edge carries 632 pins on 2,717 M5 tracks and the north edge 154 pins on about
1,358 tracks, about one pin in four and one in nine.

The slice routes signals on M2 to M6. M1 and M2 carry the rails and M5 the
straps over the macros, whose supply pins are on M4. M6 straps are the
slice's supply pins.

Engine
------

The engine is 553.80 x 199.80 um, wider than the 520 x 195 um of the plan
because the slice outline grew with its placed cell area. The four slices
sit in one row on the link strip along the die's south edge, and
``u_slice2`` and ``u_slice3`` are mirrored about the y axis (MY), so the top
links of all four slices face the centre. Each engine port pin lies on the
south edge on the track of its slice pin.

The channels between slices are planned at 5 um and are at most 10 um. The
slice pitch must be a multiple of 0.048 um, which sets the channel to
5.016 um and the pitch to 135.456 um (2,822 x 0.048 um). The first slice is
placed at x = 8.496 um (177 x 0.048 um), which puts the four slices at 8.496,
143.952, 279.408 and 414.864 um and leaves about 8.5 um between the outer
slices and the die's side edges. The floorplan script derives all of these
from the slice abstract.

The link strip is 12 rows (3.24 um) high and runs under the slice row from
the west end of the first slice's halo to the east end of the last one's.
Each of the 2,528 port links has its own ``BUFx2_ASAP7_75t_R`` there,
between the engine pin and the slice pin, so that every engine port has a
buffer and a routed wire of its own. A buffer is placed under its slice pin,
and neighbouring pins take rows 1 to 10 in turn. Pins stand at least 0.144
um apart and a buffer is 0.27 um wide, so the buffers of one row never
overlap and none moves more than two widths from its pin. Row 0 on the die's
edge and row 11 under the slices hold no cells. The buffers and both nets of
each link are kept from the repairs.

The strip's rails are fed by M5 pairs that stand in the gaps the slices
leave between their south pins above their own M5 straps, every 5.4 um, and
in the channels. An M6 pair across the strip, below the lowest switch bus
band, joins them to the slices' M7 straps, which continue down over the
strip. The core's own M5 straps stop at the strip, whose M5 tracks carry the
links.

The M5 tracks of both levels lie at 0.012 um plus a multiple of 0.048 um
from the origin. An R0 slice placed at a multiple of 0.048 um keeps its pins
on the top's tracks. A mirrored slice maps a pin at x to x0 + W - x, which
stays on a track only when W is congruent to 2 x 0.012 = 0.024 um modulo
0.048 um, that is, when the width is an odd multiple of 0.024 um. M3, at a
pitch of 0.036 um, cannot satisfy both orientations at once, so edge pins are
on M5 only.

The top strip, about 101 um high, lies north of the slices. Its height is set
by the group table, which stands 84 um tall. The group table and the count
banks are placed near the centre, the ingress pins above the group table, the
free links above the banks and the register port to the west of them. The
descriptor and decrement buses of the outer slices cross about 200 um
between registers at each end.

The top routes signals on M2 to M7. M7 straps land on the slices' M6 pins,
and M8 and M9 form the mesh that is fed at the bumps.

Switch buses on M6
------------------

A third of the M6 tracks is reserved for the switch's buses that cross the
engine. Counted from the slices' south edge, band ``k`` holds M6 tracks
``72k+48`` to ``72k+71``, the upper third of each period, and covers y =
4.608k + 3.072 um to 4.608(k+1) um. The engine draws the same bands at the
same heights over the slices, the channels, the top and the link strip,
where the band below the slices' first one starts 1.704 um above the die's
edge. Nothing of the engine, signal or power, is drawn on
M6 in a band. A slice of 95.31 um holds 21 bands, and its M6 supply straps
lie in the middle of the free stretch between two bands.

Power grid and IR drop
----------------------

The static IR-drop limit of 3% per rail at the typical supply of 0.7 V is
21 mV. It is shared out between the levels, since their drops add: 0.6%
(4.2 mV) in the slice from its M6 pins, and 2.4% (16.8 mV) at the top from
the bumps to the slices' pins and the top's cells. The top's sign-off
takes each slice's power from the slice's own run, so the slices' SRAM and
cell current flows in the top's mesh.

The SRAMs are taken at their specified power of 4 mW per
``fakeregfile_128x64`` and 6 mW per ``fakeram_256x128``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - SRAM power
     - Area
     - Density
   * - engine
     - 150 mW
     - 0.1014 mm2
     - 1.48 W/mm2
   * - one slice
     - 32 mW
     - 0.0115 mm2
     - 2.79 W/mm2
   * - top strip
     - 22 mW
     - 0.0525 mm2
     - 0.42 W/mm2

The SRAMs alone give about 1.5 W/mm2 over the engine, but the slice row is
denser. The bump pitch is sized for the slice row, with a planning allowance
of 1.0 W/mm2 for the cells (about 11.5 mW a slice), or 3.8 W/mm2 in all.

In this kit M9 is thin, about 0.4 ohm a square at sign-off, so the feed
under each bump matters. The drops recorded for an ASAP7 mesh up to M9 at
1.6 W/mm2, with each rail's bumps 50 um apart, were 2.7% with one source
point a bump and 1.3% with source points on each strap under a 16 um pad.
The drop of a uniformly loaded mesh fed at regular points grows with the
power density and with the square of the pitch, and the remaining
logarithmic term only falls at a smaller pitch, so scaling the 1.3% figure
in this way overestimates.

.. list-table:: Top drop at 3.8 W/mm2, feed under 16 um pads (estimate)
   :header-rows: 1
   :widths: 40 30 30

   * - Bump pitch per rail
     - Drop
     - Against 2.4%
   * - 50 um
     - 3.1%
     - fails
   * - 40 um
     - 2.0%
     - 0.4 points
   * - 36 um
     - 1.6%
     - 0.8 points
   * - 32 um
     - 1.3%
     - 1.1 points

The bump pitch is 36 um for each rail (450 M9 tracks), with the VSS bumps
offset from the VDD bumps by half a pitch in both directions. That gives 15
x 5 bump sites a rail over the engine. Each bump is a 16 um pad on M9, fed
at each strap of its rail that it covers at least half of. The margin of 0.8 points
covers the cell allowance and the typical-only SRAM views. One source point
a bump would roughly double the drop to about 3.3% and is not used. A bump
over the slice row feeds about 1,300 um2, about 4.9 mW or 7 mA at 0.7 V, and
the engine draws about 0.2 W, or 0.3 A a rail, in all. The slice's own drop
is estimated at 0.3% against its 0.6%. All drop figures above are estimates
to be replaced by the sign-off IR runs of both levels.

The first routed engine dropped 3.9% (VDD) and 4.2% (VSS) at the slices.
Each slice draws about 90 mW through its M6 strap pins, which are only
0.288 um wide, and with the core's M7 straps 10.8 um apart the current ran
up to 5 um along them to a via. The grid therefore has M7 straps 2.7 um
apart over the slices (10.8 um elsewhere), where M7 carries few signals,
own M5 straps at 2 um over each memory, and an M8 and M9 mesh of 2.0 um
straps, the widest these layers take, at a pitch of 7.2 um. The engine then
dropped 2.08% (14.5 mV) at sign-off, and the slice 0.39% from its pins.

Spare cells
===========

From release 1.3 both levels carry spare cells, so that a functional fix
after tape-out can be made in the metal layers alone. The spares stand in
islands, and every island holds what one fix of the planned size needs, so
a fix draws its cells from the island nearest the logic it changes. The
plan is the file ``eco/spare_plan.txt``, which the spare round and its check
both read.

Fix size and island mix
-----------------------

A fix is sized at about 40 gates and 8 flip-flops: a counter, a comparator
on a descriptor field, and a status bit with its read mux on the register
port. It is built from the kinds of cell that the design already uses, all
at RVT, with synchronous resets as in the rest of the design.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 8 8 8 8 8 10

   * - Part of the fix
     - flip-flops
     - XOR2
     - NAND2
     - NOR2
     - AOI22
     - OAI22
     - INV
     - BUF
   * - counter, 6 bits, with enable, clear and reset
     - 6
     - 6
     - 3
     - 9
     - \-
     - \-
     - 2
     - \-
   * - comparator of an 8-bit field with an existing register
     - \-
     - 8
     - 2
     - 5
     - \-
     - \-
     - \-
     - \-
   * - two status bits with reset and their read mux
     - 2
     - \-
     - 3
     - 2
     - 2
     - 2
     - 1
     - 1
   * - fix
     - 8
     - 14
     - 8
     - 16
     - 2
     - 2
     - 3
     - 1
   * - island
     - 8 + 2
     - 15
     - 9
     - 18
     - 2
     - 2
     - 4
     - 2

The counter takes one XOR2 a bit for its sum, a carry chain of alternating
NAND2 and NOR2 with two inverters, one NOR2 a bit for the clear and one NOR2
that joins the clear and the reset. The comparator takes one XOR2 a bit and a
tree of four NOR2, two NAND2 and one NOR2. Each status bit is set and held by
an OAI22 and cleared by a NOR2 on the reset, and each joins an existing
read-data bit through an AOI22 and a NAND2, with one NAND2 and one inverter
for the address decode. The buffer drives the read data across the register
port.

The island adds about one gate in ten to each kind that the fix uses eight
or more of, one inverter, one buffer for a long net such as a descriptor
tap, and two flip-flops with an asynchronous reset for a stage that must
clear at once on the raw reset, as the reset synchronizers do. That is 62
spares.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 44

   * - Kind
     - Cell
     - Count
     - Pins tied high
   * - ``sdff``
     - ``SDFHx1_ASAP7_75t_R``
     - 8
     - none (flip-flop without reset)
   * - ``rdff``
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - 2
     - ``SETN``, ``RESETN`` (flip-flop with reset)
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 15
     - none
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 9
     - none
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 18
     - none
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 2
     - none
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 2
     - none
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 4
     - none
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - 2
     - none

The spares have 142 inputs tied low and 4 tied high. No tie cell holds more
than 24 inputs, so an island has six tie-low cells and one tie-high cell, 69
cells in all, 36.77 um of row and 9.93 um2.

Reach
-----

Every logic cell of a unit must lie within 50 um of a spare of each kind,
measured between cell centres in x plus y. Cells of no unit are left out:
the clock tree, the port buffers and the repair buffers that the flow put
on long nets between units (``clkbuf``, ``clkload``, ``input_buffer``,
``output_buffer``, ``load_slew``, ``rebuffer``, ``wire`` and ``split``).

The reach comes from the weakest spare output at the slow corner. Between 6
and 12 fF every x1 gate of the mix rises by 6.3 to 6.4 ps per fF and the
flip-flops' outputs by 6.6 to 6.7 ps per fF (Liberty, 10 ps of input slew),
so the bound is taken at 6.74 ps per fF. A routed signal wire has 0.173 fF
and 32.3 ohm a micron, and an input 0.6 fF. A net of length L from a spare
to the logic it joins then adds about

    6.74 x 0.173 L + 0.0194 L + 0.0028 L\ :sup:`2` ps

to the driver's delay (load on the driver, wire resistance into the pin,
and the wire's own delay). Each such net is held to a tenth of the clock
period, 88.9 ps, so that a detour to an island and back costs at most a
fifth of the period. That gives L = 65 um of route, and the reach is set at
50 um of straight distance, which leaves 30% for the route's detours. A
longer net takes the island's buffer, whose output rises by 1.8 ps per fF.

The budget holds for the new paths of a fix. A fix that splices into an
existing path, or loads an existing net, spends that path's own slack: the
threshold recovery of release 1.2 left every path it touched at no less than
10 ps, and the ports' paths, the count banks' update loop and the register
port's read data have the least. The fix's own timing run checks its paths
at both corners, with flat timing of the four slices for a slice fix.

Islands
-------

Each island is a centre and a box that holds all its cells. The spare round
places them in free sites of the box, nearest the centre first, in places
that no other net's M1 wiring or M1-M2 via crosses, so that the router can
reach their pins. Cells with M2 shapes of their own (the flip-flops and
XOR2) also keep clear of other nets' M2 wiring. Every tie cell stands
beside the spares whose inputs it holds.

In the slice the islands form a grid of four columns and two rows. The
columns are those of the replay buffer pairs (x = 16.3, 48.9, 81.5 and
114.1 um), so that each port pair has an island in the port logic south of
the memory row (y = 16 um) and one in the input stage, order FIFO,
retirement and registers north of it (y = 80 um). The boxes are 10 x 10 um,
12 x 12 um for the two south-east islands and the north-east one, where the
logic leaves fewer free stretches long enough for a flip-flop. No spare lies on the pin
escapes, the 8 um along the south edge (port links) and along the north
edge over the east half (top links).

In the engine the top strip takes a grid of columns about 41 to 46 um apart
and three rows, at y = 116, 149 and 182 um, laid along the data flow. The
columns at the group table and count banks move into the channel between
the bank columns (x = 276.9 um) and east of the banks (x = 303 to 304 um).
The point at the south-west corner of the group table, where the ingress and
issue logic is densest, moves to the free rows at x = 218 um, and the point
south of the group table moves to (270, 110) um, beside the banks' south end.
Points with no unit cell within the reach are dropped, which leaves 21
islands from x = 105 to 483 um, most of them along the logic around the
group table, count banks and order FIFO, and those further out at the
register port's copies beside each slice's top links. Seven more lie along
the link strip, at x = 46 um to 508 um, 77 um apart, in rows 1 to 10 of the
strip, which hold the link buffers; rows 0 and 11 stay empty. The boxes are
10 x 10 um, larger where the logic leaves few free stretches: 18 x 14 um
beside the banks' south end, 10 x 16 um in the bank channel, 14 x 14 um at
two points east of the banks and 12 x 12 um at a third, and 16 um by the ten
rows in the link strip.

On the release 1.2 placement, for every unit cell the distance to the
nearest island's centre plus that island's half width and half height is at
most 49.3 um in the slice and 49.9 um in the engine, so every place inside
the boxes keeps the reach. The spare check measures the reach again from the
spares as placed.

Ties, names and clocks
----------------------

Every input of a spare is on a tie net. The island's tie-low cells
(``TIELOx1_ASAP7_75t_R``, ``u_spare_iNN_tielo_K`` driving ``u_spare_iNN_low_K``)
each hold up to 24 inputs of neighbouring spares, and its tie-high cell
(``TIEHIx1_ASAP7_75t_R``, ``u_spare_iNN_tiehi`` driving ``u_spare_iNN_high``)
holds ``SETN`` and ``RESETN`` of the two ``rdff``. Every output is open. A spare
flip-flop has ``CLK``, ``D``, ``SE`` and ``SI`` tied low, so it is on no clock
net and no scan chain. Spares are named by island, kind and a number from 1
within the kind (``u_spare_i03_nand2_1``), and every spare, tie cell and tie
net is ``dont_touch`` in the final database, so that no repair takes them and
an ECO script finds them by name. A fix cuts an input from its tie net where
the wire reaches the pin, and leaves the rest of the tie net in place.

A flip-flop that a fix uses is joined to a leaf net of its own clock, ``clk``
(or ``reg_clk`` for a fix in the register port's domain), that a clock
buffer drives, with no clock gate ahead of it, and never to a net that
feeds a memory's clock pin. Where the fix's register belongs to a gated
group, its clock is taken from that group's gate instead. The ECO finds the
leaf by query, as the nearest net of that clock driven by a ``BUF`` of the
tree. The pin adds 0.45 fF and a wire of up to 10 um about 1.7 fF. The
tree's leaf buffers rise by about 0.44 ps per fF (``BUFx12`` at the slow
corner) and the smaller clock gates by about 0.9 ps per fF, so the leaf's
registers are clocked 1 to 2 ps later at the slow corner and less at the
fast one. In the link strip the nearest leaf is north of the slice row, so a
strip flip-flop is clocked through the buffer of the nearest island of the
top strip, which the leaf drives: the leaf then takes one buffer input, and
the flip-flop's clock arrives about 60 ps after the leaf's, which the fix's
timing run balances against its paths.

A used ``sdff`` is stitched into the nearest scan chain (``SI`` from the chain,
``SE`` on ``scan_en``) and the scan shift simulation is run again, so the
design stays fully scanned. An ``rdff`` has no scan input and stays outside
the chains, as the reset synchronizers do.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Slice
     - Engine
   * - islands
     - 8
     - 28
   * - spares and tie cells
     - 496 and 56
     - 1,736 and 196
   * - area
     - 79.4 um2
     - 278.0 um2
   * - leakage, TT
     - 0.04 uW
     - 0.14 uW
   * - leakage, SS
     - 0.55 uW
     - 1.91 uW
   * - sign-off's utilisation of the routed core
     - 57.32 to 57.97%
     - 52.54 to 52.79%

Leakage is the mean of each cell's Liberty states at RVT. Utilisation is
sign-off's figure for release 1.2 (cells, taps and memories over core areas
of 12,107 and 109,810 um2) with the spares' area added. The engine's figures
cover its own islands, without the four slices.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - Figure
     - Measured by
   * - uncontended latency
     - 6 cycles, at most 9
     - testbench ``latency``
   * - sustained throughput
     - 1.0 write a cycle
     - testbench ``workload``
   * - count bank
     - one update a cycle
     - reference model
   * - replay read port
     - below one read a cycle a port, with the egress load
     - reference model
   * - clock insertion, slow corner
     - 350 ps slice, 245 ps top, 595 ps total
     - project script
   * - SLVT
     - at most 28% of cells per level
     - project script
   * - slice utilization
     - 53%
     - project script
   * - static IR drop
     - 0.6% slice, 2.4% top
     - sign-off ``ir``

The ``latency`` run measures 6 cycles. The ``workload`` run's figure is
given under Sustained throughput.

Sustained throughput
====================

The ``workload`` testbench run offers one write every cycle to groups that
take each port with probability one half, with partners always ready,
acknowledging 2 to 8 cycles after arrival and asking for a retry of one
first transmission in ten. The target is one write a cycle, with every
handle freed exactly once.

The first architecture retired each port's entries on their own, merged
equal handles in a coalescer per slice and a decrement merge at the top, and
reached 0.478 writes a cycle (``runs/throughput_01.rst``). A retry puts its
port 10 to 40 cycles behind the others, so the retirements of one handle
arrived too far apart to merge, and a write cost about 4.5 count-bank
updates where the banks had room for 3.

The second architecture removes both limits that the performance model
found (``runs/throughput_02.rst``).

* Retirement in issue order (see Retirement in issue order) brings every
  write to one set and one decrement, 0.5 bank updates a cycle, whatever the
  skew between ports. The order FIFOs take the skew instead.
* Go-back-N resends take egress slots. A retry costs R slots, from the
  retried descriptor leaving the ``eg_`` pins to its resend leaving them:
  the partner's delay of 2 to 8 cycles (mean 5) plus the engine's turnaround
  T. With one first transmission in ten retried, a backlogged port needs
  0.5 x (1 + 0.1 R) of its link. At T = 3 (R = 8) that is 0.90, and the
  resend bursts drive a port to its room limit of 118 often enough to hold
  the model at 0.9978 writes a cycle on its worst seed, whatever the FIFO
  sizes. At T = 2 (R = 7) it is 0.85, and the model holds one write a cycle
  on every seed. The retry read from the pins gives T = 2 (see
  Acknowledgement and restart).

The replay read port carries every descriptor that is not sent by bypass, so
its load follows the egress load: the model measures 0.79 reads a cycle on
the busiest port and 0.59 on average at T = 2. The first architecture's
budget of 0.85 reads a cycle was set for retirement reads, which are gone.

The workload is read as follows, in the model and in the testbench alike.
Every one of the 1,024 groups is programmed with each port a member with
probability one half, and each write's group is drawn among all of them, so
that each port receives about half of the writes. Each descriptor is
acknowledged, cumulatively, after a delay of 2 to 8 cycles drawn on its own,
and the partner asks for a retry of one first transmission in ten: a draw
that falls on a first transmission that the partner discards while it waits
for a resend is kept for the next one that arrives in order. The retry
request follows the lost descriptor after a delay drawn in the same way. The
``workload`` run prints each of these figures (``runs/throughput_03.rst``):
with the RTL it accepts 1.0000 writes a cycle, with 0.1003 of first
transmissions retried, the busiest port receiving 0.5337 of the writes, and a
retry turnaround of 2 cycles.

Verification
============

The specification, a SystemVerilog reference model and two Murphi models
come before the RTL of the units they cover. One self-checking testbench of
the engine, written from the specification, tests both levels with the slice
in place as ``dut.u_slice0``. Its runs are ``workload``, ``latency``,
``retry``, ``ecc``, ``backpressure``, ``registers``, ``reset_core``,
``reset_reg`` and ``limits``. A short four-state simulation checks that no
control output is unknown after reset.

Model checking
==============

The go-back-N link, the retirement in issue order and the count-bank
pipeline are model-checked with ``make model``, outside CI, by three Murphi
models in ``model/murphi``. The link and order models also take ports out of
service through ``PORT_DOWN``. Each verifier is compiled with ``-O2 -mcx16``
and run on four threads under a limit of five minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 16 30

   * - Run
     - Expected
     - States
     - Time
     - Result
   * - ``link``
     - pass
     - 920,807
     - 169 s
     - no error, safety and liveness
   * - ``link_window``
     - fail
     - 15
     - 0 s
     - descriptor loaded with the wrong handle
   * - ``link_discard``
     - fail
     - 69
     - 0 s
     - every entry counted once, acknowledged or discarded
   * - ``link_withdraw``
     - fail
     - 357
     - 0 s
     - descriptor sent after it was discarded
   * - ``order``
     - pass
     - 878,927
     - 138 s
     - no error, safety
   * - ``order_live``
     - pass
     - 233,292
     - 103 s
     - no error, safety and liveness
   * - ``order_both``
     - fail
     - 7,309
     - 1 s
     - slice retired a write before every member acknowledged it
   * - ``order_bank``
     - fail
     - 80,970
     - 6 s
     - bank queue overflow
   * - ``order_discard``
     - fail
     - 33
     - 0 s
     - acknowledged counts match the acknowledgements
   * - ``count_bank``
     - pass
     - 50,880
     - 36 s
     - no error, safety and liveness
   * - ``count_bank_slots``
     - fail
     - 56
     - 0 s
     - update used undefined SRAM data
   * - ``count_bank_slots_value``
     - fail
     - 192
     - 0 s
     - count differs from sets minus decrements

Each expected failure is a variant of its model with one rule broken, made
by the target itself, and the target requires both the failure and its
message. The times were measured with the verifier held to six cores that
other jobs also used. The liveness pass at the end is single-threaded and
takes 100 s of the ``link`` run and 85 s of ``order_live``. The states of a
failing run vary from run to run, because the threads share the search.

Link model
----------

The link model holds one port cycle by cycle, with the partner acting
between clock edges, and follows the port's RTL signal for signal. It
contains the issue input and replay write, the issue register, a replay
buffer of 4 entries in a sequence space of 8 values, a read port of one cycle
shared by the retry read from the ``ack_`` pins, the read of ``ack_seq + 1``
and the sending reads, the prefetch buffer of depth 2 indexed by ``seq[0]``,
the bypass, the egress register, the acknowledgement register, and the
registered restart with its first-entry flags. Beside these it holds the
pointers, the registered ``ack_advance`` and ``ack_ready``, and the slice's
retirement for this port as a count with its place in an order FIFO of depth
4, a descriptor link and an acknowledgement link of one word each, foreign
retries and the partner. Each copy carries its entry's sequence number
modulo 16 in place of a descriptor, so a stale, aliased or misplaced copy
differs from the right one. A read of a row written at the same edge, or of
a freed entry, returns no value.

The port's ``PORT_DOWN`` bit may be set in any cycle. The edge that ends
such a cycle resets the link state, as ``link_rst_n`` does, and loads
``ack_advance`` with the entries held plus the one being written. The
writes that the FIFO took before the last link reset are counted apart from
the port's current entries, and other members may hold them at the head of
the FIFO, so that the port can come up, fill the FIFO and go down again
before they retire.

It checks that the partner takes only the expected number with the right
data and that the egress register loads only the right data for its number,
that no read data that met a write of its row is used, that no genuine
acknowledgement is dropped and no foreign one taken, and that entries are
freed once, at acknowledgement, and never overwritten before it. Every
entry must be counted exactly once, acknowledged or discarded, and retire in
order, and an acknowledged entry only after the partner received it. After
the edge that captures a restarting acknowledgement, at most one old
descriptor may leave with ``ack_retry`` and at most two without it, and the
descriptors on the ``eg_`` pins must then follow in order from ``ack_seq``.
No descriptor may leave after the edge that discarded it, and after the port
comes up the ``eg_`` pins and the partner must see the new entries in order
from 0. The prefetch buffer must never overflow, and with the read in flight
it must hold exactly the entries from ``send_ptr`` up to the fetch pointer.
Freedom from deadlock is checked as a state from which every written entry
can always be retired while ``PORT_DOWN`` stays at either value.

It leaves out SEC-DED, poison, error injection, the counters (``DISCARD``
among them), the ``ds_ready`` notice and the registered room flag, the core
reset, the other ports, the slice's head stage, the full sizes, and foreign
acknowledgements without ``ack_retry`` or inside the window. Loads of free
prefetch slots made without a push are not modelled. Other members never
hold a write of the port's current entries, which retire as soon as they are
counted, up to two an edge. The replay rows keep their data through a link
reset, and the model leaves them undefined, so a read of one is caught as a
read of a row never written.

The writer had to decide:

* The ``ack_`` pins of a cycle are chosen with the edge that captures them.
  A foreign retry lies 1 or 3 outside the window as it stands when the
  acknowledgement register is checked.
* A read at the edge that frees its entry returns the entry, because the
  free only moves ``ack_ptr``.
* An acknowledgement that does not restart may pass entries already taken,
  so ``send_ptr`` may lag ``ack_ptr``. Order is therefore checked on the
  ``eg_`` pins, not at the egress loads.
* The old descriptors allowed after a restart are the one transferred at the
  restart edge and the one left in the egress register after it.
* Registers that the restart overrides are cleared while a restart is
  pending, because they are never read: ``send_ptr``, the fetch pointer, the
  prefetch count and a sending read in flight. Outside a restart, the read
  of ``ack_seq + 1``, the first-entry flags and prefetch entries outside the
  buffer are cleared.
* Every state is stored with ``ack_ptr`` at 0, with all numbers shifted
  alike, because the port behaves the same under such a shift. Without this
  and the clearing above, the safety search took about 9.7 million states
  in 413 s on four threads and the liveness proof did not end within ten
  minutes.
* The replay depth must divide the sequence space. The partner asks for a
  retry for every damaged or missing descriptor. A foreign acknowledgement
  inside the window cannot be told from a genuine one.
* The link reset also clears the flag of a retry read started from the
  pins, which the RTL keeps (see Ports out of service). The flag acts only
  with the acknowledgement register, which the link reset empties, so the
  two behave alike at the pins.
* ``PORT_DOWN`` is read only by the edge that ends its cycle, so each edge
  chooses it. A state with the bit set between edges would double the
  states without adding a behaviour.
* In the cycle in which the bit is first set the port works normally at its
  pins. An acknowledgement in its acknowledgement register then changes
  nothing, and the entries it would free are counted among those held. A
  word on the ``ack_`` pins at an edge that resets the link leaves the same
  state as none, so the model offers none there.
* The partner is held in reset from the first edge that resets the link
  until the bit clears, which empties both links and leaves it expecting 0.
  A partner that ignores the link until it is reset at bring-up looks the
  same from the port, because ``eg_valid`` and ``ack_ready`` are low
  meanwhile.
* Liveness is judged only in states after which the bit is fixed at 0 or at
  1, so that a deadlock of a port in service cannot be left by taking it
  down. The bit is fixed at 1 only after an edge that reset the link, since
  every state with the bit set leads to one.

Its expected failures take the retry read's entry without the window check
(``link_window``), count only the descriptor being written at an edge that
resets the link (``link_discard``), and keep the egress register's
descriptor through the link reset (``link_withdraw``). In ``link_window``,
from reset, a foreign retry one behind ``ack_ptr`` reads a row that was
never written, and the egress register takes that data in the next cycle.
The port's egress valid bit, data select and prefetch keep use the
window-checked decision for that reason, while its clock-gate enable leaves
the window out. In both other variants entry 0 is written at edge 2, and the
bit is set in cycle 2. In ``link_discard`` the entry is then never counted.
In ``link_withdraw`` the bypass loads entry 0 into the egress register at
edge 3, which resets the link, and the entry leaves at edge 4 although it
was counted as acknowledged at edge 3.

The first model of the first architecture found L1, a read of a retired
entry after two retries of one entry and an acknowledgement past the resend
(*Bise-MRE design review*). The send restart that mends it (see
Acknowledgement and restart) is kept, and the ``retry`` testbench run repeats
the case at full size. The models with ``PORT_DOWN`` found no fault in the
port or in the retirement.

Order model
-----------

The order model holds slice 0 cycle by cycle with two ports: the input
register, a slice order FIFO of 2 entries behind its two-entry head stage,
the acknowledged count of each port fed by a registered ``ack_advance``, up
to two retirements a cycle and the ``dec_valid`` register. Slice 1 appears
only as its retirements, up to two a cycle of the writes it has taken. The
top contains the capture register, the retired count of each slice, a top
order FIFO of 2 entries with its head stage, up to two retirements a cycle
and one bank queue of 2 entries, popped at any edge. Each write carries its
issue order modulo 2 in place of its handle.

A port in service advances by 0 to 2 entries an edge. A port may be down at
any edge, and then takes no acknowledgement and advances by its
unacknowledged entries plus the write in the input register, whose replay
write falls at that edge, as the RTL's ``wr_ptr - ack_ptr`` and
``issue_valid`` do. After that edge it holds no unacknowledged entry, so
every later edge while it is down counts only the write being taken, and
after it comes up every later write needs an acknowledgement.

It checks that both FIFOs hold exactly the writes in flight, in issue order,
that a slice retires a write only after every member port acknowledged it or
discarded it and the top only after every slice in its mask retired it, that
the counts match the acknowledgements, discards and retirements and stay
within their widths, and that each bank queue returns its decrements in
order without overflow. Liveness, that every write retires and every bank
queue drains, is checked in the run ``order_live`` with both order FIFOs cut
to one entry, because the verifier's liveness pass runs on one thread.

The two ports of slice 0 are declared symmetric, as are the two tag values,
and the bank queue is rotated after every edge so that its head is entry 0.
A port is taken down at an edge only when it holds an unacknowledged entry
or one is being written, since it otherwise advances by 0 as in service.
None of these drops a behaviour. The model leaves out slices 2 and 3, ports
beyond two, the other three bank queues, the ``in_ready`` and room reserves,
the ``DISCARD`` counters, reset and the full sizes. Of the seven member masks
it keeps four: both ports of slice 0 alone, slice 1 alone, and each single
port of slice 0 together with slice 1. That keeps every slice pattern at the
top and every port pattern in slice 0, but not every pairing of the two. The
liveness run never has two entries in an order store, so it never refills
both head entries at one edge.

The writer had to decide:

* Both retirement decisions read registers only. The top judges bank queue
  room before the pops of the same edge.
* A slice's retirements reach the top's counts two edges later, through
  ``dec_valid`` and the capture register.
* A port acknowledges its oldest unacknowledged entries first, and only
  entries of writes that the slice order FIFO already holds.
* The slice's room counts the write still in its input register.
* The second head write of the top may retire into the same bank queue only
  when that queue has two free places.
* A port's ``PORT_DOWN`` bit is chosen with each edge, as in the link model.
  Liveness is judged only in states after which both bits are fixed, and a
  bit is fixed at 1 only when its port holds no unacknowledged entry, as
  after every edge at which it is down.

Its expected failures are the second retirement checking a count of one for
a port that is a member of both head writes (``order_both``), the second
retirement into the same bank checking room for one (``order_bank``), and a
port that goes down counting only the write being taken (``order_discard``).
In ``order_discard`` two writes to both ports of slice 0 are taken at edges
1 and 2, and one port is down at edge 3, where it holds the first and the
second is written. Its ``ack_advance`` of 1 then covers two discards.

Count-bank model
----------------

The count-bank model holds one bank cycle by cycle with 2 rows of 2 slots:
the set input with priority and values 0 to 3, a bank queue of 2 entries
that takes a first and a second decrement in one cycle, each of a write's
full count and without merging, the read at edge ``n``, the write at
``n + 1``, the row register with its row match, undefined SRAM data for a
row written at the read edge, and the free on zero. It checks at every
update that both slots of the row equal the counts kept beside the model,
that no undefined data is used, that no decrement goes below zero or is
lost, that a handle is freed only while held, once, and with nothing owed,
and that the queue always drains.

It leaves out the four banks and their interleaving, the free queue (whose
reservation is a hold on the queue), the clear after reset, the error
counters and the 6-bit width.

The writer had to decide that each handle is owed exactly one decrement of
its set value after a non-zero set, that the queue's room is judged before
that edge's pop and a second decrement in one cycle needs room for two, that
the row register is valid only in the cycle after a write, that a set enters
the read stage at once and the queue waits, that a free follows a zero
result or a set of zero, and that the environment makes no count faults, so
a set on a non-zero count and an underflow are asserted never to happen.

Its two expected failures are finding R2 of *Bise-MRE design review*. The
``limits`` testbench run sends updates to handles 0x040 and 0x044 (bank 0,
row 2, slots 0 and 1) in consecutive cycles, and a set of 1 to 0x040, a set
of 0 to 0x044 and then the decrement of 0x040. It checks both counts, that
0x044 is freed at once and that 0x040 is freed once after its decrement.
