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
     - eight ports with their replay buffers, the coalescer, slice registers
     - 26,000 / 26,418
     - 8 x ``fakeregfile_128x64``
   * - ``mre_top``
     - ingress, group table, issue, decrement merge, four count banks,
       register port
     - 14,000 / 16,278 (top logic)
     - 1 x ``fakeram_256x128``, 4 x ``fakeregfile_128x64``
   * - engine
     - top and four slices
     - 118,000 / 121,950
     - 37

The synthesized counts are those of the placement runs ``slice_place_09``
and ``top_place_01`` in the runs table. Of the top's cells, the decrement
merge takes about 10,900 and each count bank about 700. The ports,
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
link. The link partner acknowledges cumulatively. Each acknowledged entry is
retired once, in order, and yields one decrement of its handle. The coalescer
merges equal handles from the eight ports and sends at most two decrements a
cycle to the top.

At the top, the decrement merge takes the eight decrement links of the four
slices, merges equal handles and queues each decrement by bank. A count bank
performs one update a cycle. An update that brings a count to zero pushes the
handle into the bank's free queue, which drives one of the four free links.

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
     - ``mre_dec_merge``
     - buffers of the eight decrement links, ``dec_ready``, merge by
       handle, four bank queues of two halves each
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
     - pointers, replay write, handle window, read arbiter, prefetch,
       decode, egress, acknowledge, retry, retirement
   * - slice
     - ``mre_coalescer``
     - lane queues, retirement merge, pool, two decrement links
   * - slice
     - ``mre_slice_regs``
     - per-port counters, error injection, poison log
   * - both
     - ``mre_secded_enc``, ``mre_secded_dec``, ``mre_clock_gate``,
       ``mre_sync``, ``mre_reset_sync``, SRAM wrappers
     - shared cells and wrappers

Sizes are set in the package ``mre_pkg``: ``DESC_W`` 57, ``HANDLE_W`` 12,
``GROUP_W`` 10, ``SEQ_W`` 8, ``CODE_W`` 64, ``PORTS`` 8, ``SLICES`` 4,
``ENGINE_PORTS`` 32, ``WINDOW`` 16, ``PREFETCH_DEPTH`` 2, ``COUNT_W`` 6,
``DEC_COUNT_W`` 4, ``RETIRE_QUEUE_DEPTH`` 3, ``COALESCE_DEPTH`` 16,
``DEC_BUFFER_DEPTH`` 4, ``MERGE_DEPTH`` 16, ``MERGE_AGE`` 16 and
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
``mre_sram_1rw_256x128`` or ``mre_sram_1r1w_128x64``. Both clock pins of the
register file are tied to ``clk`` and its write mask is all ones. Read data is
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

Each port keeps five 8-bit sequence pointers. The 8-bit space is twice the
128-entry buffer, so an in-window comparison modulo 256 is unambiguous.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Pointer
     - Meaning
   * - ``wr_ptr``
     - next sequence number to write
   * - ``send_ptr``
     - next sequence number to send
   * - ``high_ptr``
     - one past the highest sequence number sent since reset
   * - ``ack_ptr``
     - oldest unacknowledged entry
   * - ``ret_ptr``
     - next entry to retire, at most ``ack_ptr``

The occupancy ``wr_ptr - ret_ptr`` is at most 128.

Issue and egress
----------------

A member's copy is written at ``wr_ptr`` as one codeword, and its handle is
also written into the handle window, a flop array of 16 handles indexed by
``seq[3:0]``. The egress register takes the descriptor by bypass at edge 6
when ``send_ptr`` equals the issued sequence number, the prefetch buffer is
empty, no read is in flight, no restart is pending and the egress register
is empty or departing. A newly issued entry that is next in line but cannot
bypass enters the prefetch buffer straight from the issue register. Any
other entry is read later through the read port.

Besides ``send_ptr``, the port keeps a fetch pointer, the next entry to be
taken into the prefetch buffer. It runs at most ``PREFETCH_DEPTH`` entries
ahead of ``send_ptr``.

The prefetch buffer holds ``PREFETCH_DEPTH`` decoded and corrected entries,
from which the egress register loads. With depth 2 the egress departure is
credited in the same cycle (``eg_ready`` enters the read decision), so a
retry or backlog streams one descriptor a cycle across the read latency.
Depth 1 cannot do this and is not used. Depth 3 also streams, with a
registered room check. Of the depths that stream, the one whose slice cell
count comes nearest 26,000 is kept. Synthesized from the same RTL, depth 2
gave 25,918 cells and depth 3 gave 27,367, so ``PREFETCH_DEPTH`` is 2. The
``retry`` testbench run measures 1.000 resent descriptors a cycle.

Read port
---------

Sending reads (backlog and retry) and retirement reads share the replay
buffer's read port. Sending has priority while the prefetch buffer has room,
counting reads in flight, and retirement takes the idle cycles. An entry is
readable from the cycle after its write. ``eg_ready`` arrives late in the
cycle, so the retirement read does not wait for it. The read decision
assumes that an egress stall of the previous cycle goes on, and when the
stall ends in that cycle one sending read can be lost to retirement.

Acknowledgement, retry and retirement
-------------------------------------

The acknowledge word is registered at the south pins. An ``ack_seq`` is acted
on only when ``(ack_seq - ack_ptr) mod 256 <= (high_ptr - ack_ptr) mod 256``.
It then moves ``ack_ptr`` to ``ack_seq``. An acknowledgement outside the
window is dropped and counted.

A restart moves ``send_ptr`` and the fetch pointer to ``ack_seq`` and
discards the prefetch buffer and reads in flight. An acknowledgement in the
window asks for one when it carries ``ack_retry``, or when ``ack_seq`` lies
past the fetch pointer. The second case is the send restart found by the
link model (see Model checking). It is not counted as a retry. The restart
acts one edge after the acknowledgement register, with no read started in
between, so the window arithmetic stays off the pointer update. From the
cycle a retry sits in the acknowledgement register until the restart, the
egress register loads nothing, so only the word already in it leaves before
the entries from ``ack_seq``. A restart without ``ack_retry`` lets one more
word load first.

Entries from ``ret_ptr`` up to ``ack_ptr - 1`` retire one a cycle, in order,
when the coalescer has room for the port. An entry among the newest 16
written, ``(wr_ptr - seq) mod 256 <= 16``, takes its handle from the handle
window. An older one is read from the replay buffer and decoded, and its
retirement holds the port's retirement stage for the cycle of the read. A
double error found on that read sends no decrement, and the entry still
retires.

The handle window exists because the replay read port alone cannot carry the
load. In the sustained run a port sends about 0.5 descriptors a cycle, each
retired by one read, and one retry in twenty cycles resends four to six
entries and adds about ten backlog reads. Without the window that is 1.0 to
1.2 reads a cycle on one port. With it, retirement reads only the entries
that aged out, and the budget is at most 0.85 reads a cycle.

Coalescer and decrement merge
=============================

The coalescer takes up to eight retired handles a cycle, one from each port,
into per-port lane queues of ``RETIRE_QUEUE_DEPTH`` (3) entries. A port
holds a credit for each free place in its lane and retires only with a
credit in hand. The credit returns as a one-cycle pulse when the handle
leaves the lane, or at once for a poisoned retirement, which sends nothing.

Behind the lanes lies a shared pool of ``COALESCE_DEPTH`` (16) entries. The
heads of the lanes are compared with each other and with the pool. Equal
heads form a group led by the lowest lane, a group that matches an open
pool entry merges into it, and any other group takes a free entry. An entry
is open for merges until it is first sent and while its count is below 8.
The pool sends at most two entries a cycle, oldest first, on the two
decrement links. The two are chosen a cycle ahead among the entries that
stay, which keeps the age search off the merge path, so a new entry waits
at least one cycle. Entries wait only while both links are busy, so merging
grows with load.

A count above 8 can build up only when a handle is reissued before it is
freed. It goes out as 8 on link 0 and the rest on link 1, or as 8 alone with
the rest kept when only one link may send. The ``dec_`` outputs and the
captured ``dec_ready`` are registers, which gives the two-cycle advance
notice of *Bise-MRE interface, Link rules*.

At the top, each decrement link ends in a buffer of ``DEC_BUFFER_DEPTH`` (4)
words, which also serves as the capture register of the crossing. Each
bank's queue of ``MERGE_DEPTH`` (16) entries is split into two halves of 8
by handle bit 2, so a link head belongs to exactly one half. Each half takes
up to two link heads a cycle, in rotating link order, into an insert stage.
There a word merges into a waiting entry of the same handle, or takes a free
place, or waits in the stage until one frees. The head entry of a half takes
no merges, because the bank may take it in that cycle. Every other entry
holds a distinct handle.

A half offers its head to the bank only when it is half full, or when
``MERGE_AGE`` (16) cycles have passed since its last pop, so that later
decrements of a handle can still merge into the waiting entry. When both
halves are ready they take turns. Merged counts reach at most 32 in correct
use.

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
  decrements, its queue fills, the link buffers stop draining, and
  ``dec_ready`` falls.
* With ``dec_ready`` low the coalescer pool and lanes fill, the credits run
  out and the ports stop retiring.
* A stalled egress link or stopped retirement fills the replay buffer, and
  ``ds_ready`` falls.
* ``in_ready`` falls when any slice's captured ``ds_ready`` is low, or when a
  free queue cannot keep its reserve.

``ds_ready`` and ``dec_ready`` are advance notice (*Bise-MRE interface, Link
rules*). Up to six descriptors can reach a slice after ``ds_ready`` reads low,
and up to two words can reach the top on each decrement link after
``dec_ready`` reads low. The replay buffers serve as the slice's skid, so
there is no separate input FIFO. A port's reserve is ten entries: the six
words that can arrive after ``ds_ready`` falls, two for the registers that
carry the port's room to ``ds_ready``, and two for the edges from the pins to
the replay write. ``ds_ready`` therefore requires every port's occupancy to
be at most 128 - 10 = 118. At the top, each decrement link has its own
buffer of four words. Its ``dec_ready`` is high only while the buffer can
take the words that the last three ready cycles allowed (two after
``dec_ready`` falls and one on the wire), so the bank queues need no reserve
of their own.

The figures below come from the performance model ``mre_perf`` (seed 1,
2,000 cycles of warm-up and 20,000 measured, groups of 16 members on
average, partners ready 90% of cycles and acknowledging 2 to 8 cycles after
arrival). It models the pool and each bank queue as one queue without the
lanes, halves or age hold, so its depths show the demand on the RTL's
queues rather than their occupancy. The model's ``dec_ready`` reserves 32
entries in each bank queue, where the RTL uses the link buffers, so it
deadlocks at the RTL's depths of 16 and the runs use larger ones. The three
runs are:

* C, no retries (``+retry_per_mille=0 +coalesce_depth=24 +merge_depth=40``),
  1.000 writes a cycle.
* D, one retry in fifty first transmissions (``+retry_per_mille=20
  +coalesce_depth=96 +merge_depth=64``), 1.000 writes a cycle.
* B, one retry in ten as in the sustained run (``+coalesce_depth=500
  +merge_depth=500``), 0.715 writes a cycle.

.. list-table:: Queue sizes and measured depths (maximum / 99.9th percentile)
   :header-rows: 1
   :widths: 30 10 18 14 14 14

   * - Queue
     - Size
     - Reserve
     - Run C
     - Run D
     - Run B
   * - lane queue (``RETIRE_QUEUE_DEPTH``), per port
     - 3
     - credits
     - not modelled
     - not modelled
     - not modelled
   * - coalescer pool (``COALESCE_DEPTH``), per slice
     - 16
     - none, a lane head waits for a free entry
     - 14 / 12
     - 89 / 77
     - 147 / 136
   * - bank queue (``MERGE_DEPTH``), per bank
     - 16
     - none
     - 7 / 5
     - 34 / 30
     - 61 / 56
   * - decrement link buffer (``DEC_BUFFER_DEPTH``), per link
     - 4
     - 3 (``dec_`` advance notice)
     - not modelled
     - not modelled
     - not modelled
   * - free queue (``FREE_DEPTH`` and output register), per bank
     - 9
     - frees in the pipeline
     - free links always ready
     - free links always ready
     - free links always ready
   * - replay buffer, entries outstanding, per port
     - 128
     - 10 (``ds_`` advance notice)
     - 14
     - 119
     - 127
   * - replay read port load, per port (maximum, mean)
     - at most 0.85 a cycle
     - none
     - 0.209, 0.164
     - 0.457, 0.324
     - 0.772, 0.618

The link buffers and free queues are sized by their reserve rules rather
than by measurement. The ``backpressure`` testbench run stalls a port and the
free links and checks that no word is lost. The pool and bank-queue depths
reached in run C fit in the RTL's 16, and those of run D do not. With one retry in ten no size
sustains one write a cycle (see Sustained throughput).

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

All paths between the two domains are bounded by a maximum delay of one
``clk`` period (0.889 ns) with no hold check. A staged field therefore
settles before the second synchronizer edge that lets the core capture it.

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

Clock gates
-----------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells instantiated through
``mre_clock_gate``, with the test enable ``scan_en | test_mode``. They gate
the wide enabled registers: prefetch entries, egress data, handle windows,
coalescer and bank-queue entries and register staging. A gate's enable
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

.. list-table:: Slice port budgets (func)
   :header-rows: 1
   :widths: 44 12 12 32

   * - Ports
     - Input
     - Output
     - Reason
   * - ``eg_*``, ``ack_*`` (south)
     - 420 ps
     - 420 ps
     - the engine's 400 ps plus 20 ps for the top's wire from engine pin to
       slice pin
   * - ``ds_*``, ``rg_valid``, ``rg_write``, ``rg_addr``, ``rg_wdata``,
       ``dec_ready``, ``rst_n`` (north)
     - 500 ps
     -
     - top register clock-to-output and about 200 um of buffered wire
   * - ``ds_ready``, ``dec_*``, ``rg_done``, ``rg_rdata`` (north)
     -
     - 500 ps
     - top capture register about 200 um away
   * - ``scan_in``, ``scan_out`` (shift)
     - 40%
     - 40%
     - as the engine's scan ports

For the engine crossing, the top's launch (clock-to-output and wire to the
slice pin) gets at most 500 ps. The slice's part, from pin to register
including setup, gets 888.8 - 30 - 500 = 358.8 ps, and the same holds in the
other direction. The outer slices' ``ds_`` and ``dec_`` buses cross about
200 um in this cycle. The budgets are recorded per port and per instance in
the budget record and are rebudgeted once from the first flat timing with
extracted parasitics across both levels.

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
At an aspect ratio of 1.3 its core gives about 129.6 x 99.7 um. The width
is set to an odd multiple of 0.024 um and the height to whole rows of
0.27 um, with a margin of one row of taps at the south and north edges,
which gives the outline of 130.440 x 102.330 um (5,435 x 0.024 um by 379
rows) and a utilization of 52.6% at placement. Cells then fill about 42% of
the area outside the macros, which leaves room for the growth that the
clock tree and repair add.

The replay buffers' signal pins are all on one side edge (M4), and rotation
is not legal. They stand in one row across the middle of the slice as four
pairs. In pair ``i``, the buffer of port ``2i`` is placed R0 east of a channel
of about 13 um and that of port ``2i+1`` is placed MY west of it, so both pin
edges face the channel. Adjacent pairs stand back to back. Four pairs take
about 119 um of the width. Each channel holds its pair's encode, decode,
prefetch and handle windows, and each pair spans the link pins of its two
ports. The rest of the port logic lies between the SRAM row and the south
edge, and the input stage, coalescer and registers lie between the SRAM row
and the north edge, about 30 um each.

Port links are on the south edge in port order, port 0 at the west end, 79
pins a port. Top links are on the north edge over the east half, with
``clk`` at the middle of the north edge. Edge pins are on M5 only. The south
edge carries 632 pins on 2,717 M5 tracks and the north edge 188 pins on about
1,358 tracks, about one pin in four and one in seven.

The slice routes signals on M2 to M6. M1 and M2 carry the rails and M5 the
straps over the macros, whose supply pins are on M4. M6 straps are the
slice's supply pins.

Engine
------

The engine is 553.80 x 206.82 um, wider than the 520 x 195 um of the plan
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
M6 in a band. A slice of 102.33 um holds 22 bands, and its M6 supply straps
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
     - at most 0.85 reads a cycle a port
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

The ``latency`` run measures 6 cycles. The sustained-throughput target is
not met: the ``workload`` run measures 0.478 writes a cycle (see Sustained
throughput).

Sustained throughput
====================

The ``workload`` testbench run offers one write every cycle to groups that
take each port with probability one half, with partners always ready,
acknowledging 2 to 8 cycles after arrival and asking for a retry of one
first transmission in ten. Over 4,000 cycles after 400 of warm-up it
accepted 0.4783 writes a cycle (the simulator built by Verilator, seed 1).
The engine freed every handle once, and the ``retry`` run streams resent
descriptors at 1.000 a cycle, so the loss is in throughput alone.

The performance model reproduces the shortfall without the RTL's queue
limits. With the specified retries and pool and bank queues of 500, run B
above gives 0.715 writes a cycle at 90% partner readiness and 0.732 with
``+ready_percent=100``. Without retries it gives 1.000, and with one retry
in fifty (run D) 1.000.

The cause is the go-back-N retry. A retry resends five to seven entries on
its port, so that port's retirement lags the others by 10 to 40 cycles.
Equal handles then retire from the ports of a slice at different times and
merge poorly: 1.4 to 1.5 retirements per decrement word against the 2.0 that
two links need at one write a cycle, and about 4.5 bank updates per write
against the 3 that a bank can take beside its sets. The banks saturate and
the decrement path backs up to the replay buffers and ``ds_ready``.

One alternative was studied in the performance model and has not been
reviewed. Each slice keeps a FIFO of the member masks of the descriptors it
accepted, and its head retires once every member port has acknowledged it,
with one decrement per write and slice. Optionally the top retires in issue
order too, with one decrement of the full count per write.

.. list-table:: Retirement in slice order, performance model, spec workload
   :header-rows: 1
   :widths: 55 15 15

   * - Configuration (``mre_perf`` plusargs)
     - 100% ready
     - 90% ready
   * - retirement by port, pools of 500 (run B)
     - 0.732
     - 0.715
   * - slice order: ``+slice_inorder=1 +merge_depth=500``
     - 0.846
     - 0.832
   * - slice and top order: ``+slice_inorder=1 +top_inorder=1
       +slice_fifo=256 +top_fifo=256 +slice_queue=128 +bank_queue=2``
     - 0.856
     - 0.858
   * - slice and top order, handle kept in the slice FIFO:
       ``+slice_inorder=1 +top_inorder=1 +fifo_handle_kept=1 +slice_fifo=512
       +top_fifo=512 +slice_queue=256 +bank_queue=64``
     - 0.922
     - 0.871
   * - the slice and top order row with ``+fifo_handle_kept=1`` and the
       retry requested 2 cycles after arrival (``+retry_min=2
       +retry_max=2``), outside the specified workload
     - 1.000
     - 0.9998

Retirement in slice order ends the bank saturation (two bank updates per
write) but needs a replay read or a stored handle per retirement. Under the
specified retry timing the best figure is held by egress capacity after the
go-back-N resends, about six a retry, and no configuration of the model
reaches one write a cycle. The change alters the slice, the top and their
links and is a proposal for review, not part of this design. Reaching the
target needs that review and either a faster retry request from the link
partner or fewer retries than the sustained run specifies.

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

The go-back-N link and the count-bank pipeline are model-checked with
``make model``, outside CI, by two Murphi models in ``model/murphi``. Each
verifier is compiled with ``-O2 -mcx16`` and run on four threads under a
limit of five minutes, and the whole target takes about 170 s.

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
     - 1,919,136
     - 149 s
     - no error, safety and liveness
   * - ``count_bank``
     - pass
     - 130,496
     - 14 s
     - no error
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

The two expected failures are the count-bank model with the bypass matched
on handle instead of row, once with undefined SRAM data flagged and once
with it taken as a free value. The target requires both the failure and its
message.

Link model
----------

The link model holds one port cycle by cycle, with the partner acting
between clock edges. It contains the issue register and replay write, a
replay buffer of 4 entries in a sequence space of 8 values, a read port of
one cycle shared by sending and retirement reads, a handle window of 2
entries, the prefetch buffer of depth 2, the bypass, the egress register,
the acknowledgement register, the five pointers, one retirement register
toward the coalescer with a free room signal, a descriptor link and an
acknowledgement link of one word each, foreign acknowledgements and the
partner. Each copy carries its entry's sequence number modulo 16 in place of
a handle, so a stale, aliased or misplaced copy differs from the right one.

It checks that the partner takes only the expected number with the right
data, that no genuine acknowledgement is dropped and no foreign one taken,
that entries retire once, in order, only after the partner received them and
with the handle written, that no replay write lands on an unretired entry,
that no data read at the edge of its entry's write is used, that the prefetch
buffer never overflows, and the pointer order ``ret <= ack <= high <= wr``
with ``send_ptr`` and the partner's expected number between ``ack_ptr`` and
``high_ptr``. Liveness, that retirement always goes on, is checked as a
state from which retirement can always be reached, with every choice that is
enabled infinitely often assumed to be taken.

It leaves out SEC-DED, poison, error injection, the counters, the coalescer
beyond its room signal, the ``ds_ready`` notice, reset, more than one port
and the full sizes. With two words in flight on each link the safety search
finished clean at 17.7 million states in 439 s, but the liveness proof did
not end within ten minutes, so the model keeps one word a link.

The writer had to decide:

* A restart taken at an edge blocks the send read, the bypass and the load
  of the egress register at that edge.
* ``high_ptr`` advances when the send point passes it, not at egress
  departure.
* ``ret_ptr`` advances when a retirement starts, and the window is judged
  with ``wr_ptr`` before the edge's issue write.
* The window rule uses ``ack_ptr`` and ``high_ptr`` before the edge, with one
  acknowledgement a cycle.
* The replay depth must divide the sequence space, since a 3-entry model
  overwrites an unretired entry at the wrap.
* The partner follows the rules of *Bise-MRE interface, Egress and
  acknowledgement*, among them a retry request for every damaged or missing
  descriptor, because the port has no timer.
* Foreign acknowledgements lie 1 or 3 outside the window. One inside the
  window cannot be told from a genuine one, and only the reset rule covers
  it.

The first run found L1, a read of a retired entry. A partner asks twice for
a retry of entry ``s``, takes the resent ``s`` with ``s + 1`` and ``s + 2``
behind it, and acknowledges ``s + 3`` behind the second retry.
The second retry moves ``send_ptr`` back to ``s``, and the acknowledgement
then moves ``ack_ptr`` past it. The entries below ``s + 3`` retire while
``send_ptr`` still points into them, and the port reads a retired entry. At
full size it would then send another entry's data under the old number, or
X. The fix is the send restart on an acknowledgement past the fetch point
(see Acknowledgement, retry and retirement), and the model passes with it.
The ``retry`` testbench run repeats the case at full size and checks that
``eg_seq`` stays at ``s + 3`` or above after that acknowledgement, apart from
the old words allowed, that ``s`` to ``s + 2`` retire once each, that
``eg_desc`` is never X and that ``RETRY`` counts 2.

Count-bank model
----------------

The count-bank model holds one bank cycle by cycle with 2 rows of 2 slots:
the set input with priority and values 0 to 3, one decrement a cycle into a
3-entry queue with merging, the read at edge ``n``, the write at ``n + 1``,
the row register with its row match, undefined SRAM data for a row written
at the read edge, and the free on zero. It checks at every update that both
slots of the row equal the counts kept beside the model, that no undefined
data is used, that no decrement goes below zero, that a handle is freed only
while held, once, and with nothing owed, that no merge loses an update, and
that the queue always drains.

It leaves out the four banks and their interleaving, the free queue and its
reservation, the clear after reset, merging across links, the error counters,
the 6-bit width and two decrements into one queue in one cycle.

The writer had to decide that a decrement merges only into an entry that
stays in the queue at that edge, since merging into the leaving head would
lose it, that the row register is valid only in the cycle after a write,
that a set enters the read stage at once and the queue waits, that a free
follows a zero result or a set of zero, and that the environment makes no
count faults, so a set on a non-zero count and an underflow are asserted
never to happen.

Its two expected failures are finding R2 of *Bise-MRE design review*. The
``limits`` testbench run sends updates to handles 0x040 and 0x044 (bank 0,
row 2, slots 0 and 1) in consecutive cycles, and a set of 1 to 0x040, a set
of 0 to 0x044 and then the decrement of 0x040. It checks both counts, that
0x044 is freed at once and that 0x040 is freed once after its decrement.
