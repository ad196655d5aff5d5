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
     - Cells
     - SRAMs
   * - ``mre_slice``
     - eight ports with their replay buffers, the coalescer, slice registers
     - 26,000
     - 8 x ``fakeregfile_128x64``
   * - ``mre_top``
     - ingress, group table, issue, decrement merge, four count banks,
       register port
     - 14,000 (top logic)
     - 1 x ``fakeram_256x128``, 4 x ``fakeregfile_128x64``
   * - engine
     - top and four slices
     - 118,000
     - 37

Cell counts are planning estimates until the first synthesis. The ports,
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
handle into the bank's free FIFO, which drives one of the four free links.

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
       here.
   * - 5
     - slice
     - Port issue register: sequence number, SEC-DED encode and replay
       write.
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
     - ingress register, ``in_ready`` register
   * - top
     - ``mre_group_table``
     - group SRAM, word select, register read and read-modify-write
   * - top
     - ``mre_issue``
     - population count, set to the bank, per-slice copies
   * - top
     - ``mre_dec_merge``
     - input registers and buffers of the eight decrement links,
       ``dec_ready``, merge by handle, four bank queues
   * - top
     - ``mre_count_bank`` x 4
     - update loop with row bypass, free FIFO and free link
   * - top
     - ``mre_reg_port``
     - register handshake on ``reg_clk``, crossing, register decode, status
       and counters, slice register bus
   * - slice
     - ``mre_slice_in``
     - input register, ``ds_ready``, broadcast to the ports
   * - slice
     - ``mre_port`` x 8
     - pointers, issue and encode, handle window, read arbiter, prefetch,
       decode, egress, acknowledge, retry, retirement
   * - slice
     - ``mre_coalescer``
     - retirement merge, two decrement links
   * - slice
     - ``mre_slice_regs``
     - per-port counters, error injection, poison log
   * - both
     - ``mre_secded_enc``, ``mre_secded_dec``, ``mre_clock_gate``,
       ``mre_sync``, ``mre_reset_sync``, SRAM wrappers
     - shared cells and wrappers

Sizes are set in the package ``mre_pkg``: ``DESC_W`` 57, ``HANDLE_W`` 12,
``GROUP_W`` 10, ``SEQ_W`` 8, ``CODE_W`` 64, ``PORTS`` 8, ``SLICES`` 4,
``ENGINE_PORTS`` 32, ``WINDOW`` 16, ``PREFETCH_DEPTH`` 2, ``COUNT_W`` 6 and
``DEC_COUNT_W`` 4.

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
empty, no read is in flight, no retry is pending and the egress register is
empty or departing. Otherwise the entry is read later through the read port.

The prefetch buffer holds ``PREFETCH_DEPTH`` decoded and corrected entries,
from which the egress register loads. With the planned depth of 2 the egress
departure is credited in the same cycle (``eg_ready`` enters the read
decision), so a retry or backlog streams one descriptor a cycle across the
read latency. Depth 1 cannot do this and is not used. Depth 3 also streams,
with a registered room check. Of the depths that stream, the one whose slice
cell count comes nearest 26,000 at the first synthesis is kept.

Read port
---------

Sending reads (backlog and retry) and retirement reads share the replay
buffer's read port. Sending has priority while the prefetch buffer has room,
counting reads in flight, and retirement takes the idle cycles. An entry is
readable from the cycle after its write.

Acknowledgement, retry and retirement
-------------------------------------

The acknowledge word is registered at the south pins. An ``ack_seq`` is acted
on only when ``(ack_seq - ack_ptr) mod 256 <= (high_ptr - ack_ptr) mod 256``.
It then moves ``ack_ptr`` to ``ack_seq``. With ``ack_retry`` set it also moves
``send_ptr`` to ``ack_seq`` and discards the prefetch buffer and reads in
flight. The word already in the egress register leaves first, and the entries
from ``ack_seq`` on are then sent again. An acknowledgement outside the window
is dropped and counted.

Entries from ``ret_ptr`` up to ``ack_ptr - 1`` retire one a cycle, in order,
when the coalescer has room for the port. An entry among the newest 16
written, ``(wr_ptr - seq) mod 256 <= 16``, takes its handle from the handle
window. An older one is read from the replay buffer and decoded. A double
error found on that read sends no decrement, and the entry still retires.

The handle window exists because the replay read port alone cannot carry the
load. In the sustained run a port sends about 0.5 descriptors a cycle, each
retired by one read, and one retry in twenty cycles resends four to six
entries and adds about ten backlog reads. Without the window that is 1.0 to
1.2 reads a cycle on one port. With it, retirement reads only the entries
that aged out, and the budget is at most 0.85 reads a cycle.

Coalescer and decrement merge
=============================

The coalescer takes up to eight retired handles a cycle, one from each port.
It merges equal handles within the cycle and into entries it already holds,
and sends at most two decrements a cycle, each with a count from 1 to 8.
Entries wait only while both decrement links are busy, so merging grows with
load. A port retires in a cycle only when the pool can take its handle.

The decrement merge registers the eight links into a buffer of four words
each, merges equal handles across the buffers' heads, and puts each
decrement into the queue of bank ``handle[1:0]``. A later
decrement of a handle that is still waiting merges into the waiting entry.
Merged counts reach at most 32.

Count banks
===========

Each bank performs one update a cycle. A set from the issue register has
priority over the bank's queue, so the ingress does not wait for a bank, and a
bank receives on average 0.25 sets a cycle. A set is also a read-modify-write
of the row, because the register file has no write mask in use.

An update presented in cycle ``n-1`` reads its row at edge ``n``. In cycle
``n`` the row is selected, the slot is taken, the count is set or
decremented and the row is rebuilt. The row is written at edge ``n+1``, and a
64-bit bypass register takes the same row at the same edge. When the next
update is to the same row, whatever its slot, it takes the bypass register in
place of the SRAM data, because the SRAM's output for a row written at the
same edge is undefined. Updates two or more cycles apart read the SRAM.

The loop is the tightest path of the top. Of the 888.8 ps period, 30 ps go to
uncertainty, 240 ps to the derated read and 50 ps to the write setup, which
leaves about 570 ps, before OCV and skew, for the bypass select, the slot
select, the subtraction, the zero test and the row rebuild.

A result of zero from a decrement, or a set of zero, pushes the handle into
the bank's free FIFO. A set that finds a non-zero count overwrites it. A
decrement larger than the count leaves zero and frees nothing. Both are
counted. The free FIFO keeps room for all sets that can still reach the
bank after ``in_ready`` falls, that is, for each write between the ingress
pins and the bank's write stage. A decrement is taken from the queue only
when the FIFO has room beyond that reserve.

After each core reset the four banks write zero to all 128 rows, one row a
cycle, and ``in_ready`` stays low for those 128 cycles.

Flow control and queue sizes
============================

Backpressure runs from the outputs back to the ingress, and each queue holds
room for the words that can arrive after it stops its sender.

* A stalled free link fills its free FIFO. The bank then stops taking
  decrements, its queue fills, the link buffers stop draining, and
  ``dec_ready`` falls.
* With ``dec_ready`` low the coalescer pool fills and the ports stop retiring.
* A stalled egress link or stopped retirement fills the replay buffer, and
  ``ds_ready`` falls.
* ``in_ready`` falls when any slice's captured ``ds_ready`` is low, or when a
  free FIFO cannot keep its reserve.

``ds_ready`` and ``dec_ready`` are advance notice (*Bise-MRE interface, Link
rules*). Up to six descriptors can reach a slice after ``ds_ready`` reads low,
and up to two words can reach the top on each decrement link after
``dec_ready`` reads low. The replay buffers serve as the slice's skid, so
there is no separate input FIFO. A port's reserve is ten entries: the six
words that can arrive after ``ds_ready`` falls, two for the registers that
carry the port's room to ``ds_ready``, and two for the edges from the pins to
the replay write. At the top, each decrement link has its own buffer of four
words. Its ``dec_ready`` is high only while the buffer can take the words
that the last three ready cycles allowed (two after ``dec_ready`` falls and
one on the wire), so the bank queues need no reserve of their own.

The working sizes of the queues come from the reference model's sustained
run (groups of 16 members on average, link
partners acknowledging 2 to 8 cycles after arrival, one descriptor in ten
retried). That run reports each port's egress and read-port load, the rate of
retirement reads, and the depth reached by each queue. The planned values
stand in the table below until the measured figures are entered.

.. list-table:: Queue sizes, planned until the sustained run is entered
   :header-rows: 1
   :widths: 40 15 20 25

   * - Queue
     - Planned
     - Reserve
     - Sustained run, measured
   * - coalescer pool (``COALESCE_DEPTH``), per slice
     - 16
     - one entry per retiring port
     - not yet measured
   * - bank queue (``MERGE_DEPTH``), per bank
     - 16
     - none
     - not yet measured
   * - decrement link buffer (``DEC_BUFFER_DEPTH``), per link
     - 4
     - 3 (``dec_`` advance notice)
     - not yet measured
   * - free FIFO (``FREE_DEPTH``), per bank
     - 8
     - sets in the ingress pipeline
     - not yet measured
   * - replay buffer, per port
     - 128
     - 10 (``ds_`` advance notice)
     - not yet measured
   * - replay read port load, per port
     - at most 0.85 a cycle
     - none
     - not yet measured

Register port
=============

The register port runs on ``reg_clk`` with a four-phase request and
acknowledge. On the ``reg_clk`` side, ``reg_write``, ``reg_addr`` and
``reg_wdata`` are staged in registers that have no reset, and only the
request state is reset, so that a register-port reset cannot change fields
that the core may be capturing. The request level crosses into ``clk``
through ``mre_sync``. The core then captures the staged fields, which are
stable by then, performs the access, holds the read data in a register and
raises an acknowledge level, which crosses back through ``mre_sync``. The
``reg_clk`` side drives ``reg_ack`` and ``reg_rdata`` from registers.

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
Valid bits, pointers and state machines are never behind a gate, to avoid a
valid bit that keeps its power-up value through a reset.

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
timed input.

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
   :widths: 60 40

   * - Item
     - Area
   * - standard cells, planned
     - 3,800 um2
   * - 8 x ``fakeregfile_128x64`` (8.36 x 33.6 um each)
     - 2,247 um2
   * - total
     - 6,047 um2
   * - outline at 53%
     - 11,410 um2

At an aspect ratio of 1.3 this gives 121.8 x 93.7 um. The width is set to an
odd multiple of 0.024 um and the height to whole rows of 0.27 um, which gives
the planned outline of 121.992 x 93.96 um (5,083 x 0.024 um by 348 rows).
The outline is fixed from the first placed cell area by the same rule.
Cells then fill about 41% of the area outside the macros, which leaves room
for the 8 to 24% growth that scan, the clock tree and repair add.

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
edge carries 632 pins on 2,541 M5 tracks and the north edge 188 pins on about
1,270 tracks, about one pin in four and one in seven.

The slice routes signals on M2 to M6. M1 and M2 carry the rails and M5 the
straps over the macros, whose supply pins are on M4. M6 straps are the
slice's supply pins.

Engine
------

The engine is about 520 x 195 um. The four slices sit in one row flush with
the die's south edge, and ``u_slice2`` and ``u_slice3`` are mirrored about
the y axis (MY), so the top links of all four slices face the centre. Each
engine port pin lies on the track of its slice pin.

The channels between slices are planned at 5 um and are at most 10 um. The
slice pitch must be a multiple of 0.048 um, which sets the channel to
5.016 um and the pitch to 127.008 um (2,646 x 0.048 um). The first slice is
placed at x = 8.496 um (177 x 0.048 um), which puts the four slices at 8.496,
135.504, 262.512 and 389.520 um and leaves about 8.5 um between the outer
slices and the die's side edges.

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
engine. Counted from the die's south edge, band ``k`` holds M6 tracks
``72k+48`` to ``72k+71``, the upper third of each period, and covers y =
4.608k + 3.072 um to 4.608(k+1) um. Because the slices sit flush with the
south edge, the bands fall at the same heights in each slice, in the
channels and in the top. Nothing of the engine, signal or power, is drawn on
M6 in a band. A slice of 93.96 um holds 20 bands, and its M6 supply straps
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
offset from the VDD bumps by half a pitch in both directions. That gives 14
x 5 bump sites a rail over the engine. Each bump is a 16 um pad on M9, fed
at each strap of its rail that crosses the pad. The margin of 0.8 points
covers the cell allowance and the typical-only SRAM views. One source point
a bump would roughly double the drop to about 3.3% and is not used. A bump
over the slice row feeds about 1,300 um2, about 4.9 mW or 7 mA at 0.7 V, and
the engine draws about 0.2 W, or 0.3 A a rail, in all. The slice's own drop
is estimated at 0.3% against its 0.6%. All drop figures above are estimates
to be replaced by the sign-off IR runs of both levels.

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
``make model``, outside CI. The link model holds one port's replay pointers,
acknowledge window, handle window and prefetch buffer against a go-back-N
partner, and treats any message that a state does not expect as an error.
The count-bank model holds the update pipeline cycle by cycle with two rows
of two slots, the bypass register, the set priority and the bank queue. Both
check ownership, data, order and deadlock at the smallest size at which
requests collide.

The findings of the two models, the choices their writer had to make, and
what each model leaves out are to be entered here from their runs.
