===================
Bise-MRE interface
===================

The engine ``mre_top`` takes multicast write descriptors from the switch on
one ingress link, sends each to its member ports on 32 egress links, takes
the ports' acknowledgements and returns finished handles to the buffer
manager on four free links. A register port loads the group table and reads
status. The slice ``mre_slice`` carries eight of the engine's ports and
connects to the top over three internal links: descriptors in, retirements
out and the slice register bus.

All ports of both levels are synchronous to the rising edge of ``clk``,
except the register port of the engine, which is synchronous to ``reg_clk``,
and the two resets, which are asynchronous at the engine's pins.

Descriptor
==========

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - handle
     - the payload's single copy in the shared buffer
   * - 21:12
     - group
     - index into the group table
   * - 56:22
     - attributes
     - carried unchanged to the members

Engine ports
============

Engine port ``p`` (0 to 31) uses bit ``p`` of the one-bit-a-port buses,
``eg_desc[57p+56:57p]``, ``eg_seq[8p+7:8p]`` and ``ack_seq[8p+7:8p]``. Free
link ``b`` (0 to 3) uses ``fr_handle[12b+11:12b]`` and returns only handles
with ``handle[1:0] = b``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a descriptor is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the engine takes a descriptor in this cycle if offered
   * - ``in_desc``
     - in
     - 57
     - ``clk``
     - descriptor
   * - ``fr_valid``
     - out
     - 4
     - ``clk``
     - a free handle is offered on link ``b``
   * - ``fr_ready``
     - in
     - 4
     - ``clk``
     - the buffer manager takes it
   * - ``fr_handle``
     - out
     - 48
     - ``clk``
     - free handle, 12 bits a link
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - 32-bit word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``eg_valid``
     - out
     - 32
     - ``clk``
     - a descriptor is offered on port ``p``
   * - ``eg_ready``
     - in
     - 32
     - ``clk``
     - the link partner takes it
   * - ``eg_desc``
     - out
     - 1824
     - ``clk``
     - descriptor, 57 bits a port
   * - ``eg_seq``
     - out
     - 256
     - ``clk``
     - its sequence number, 8 bits a port
   * - ``eg_poison``
     - out
     - 32
     - ``clk``
     - the descriptor was read back with an uncorrectable error
   * - ``ack_valid``
     - in
     - 32
     - ``clk``
     - an acknowledgement is offered on port ``p``
   * - ``ack_ready``
     - out
     - 32
     - ``clk``
     - high whenever the port is out of reset and in service
   * - ``ack_seq``
     - in
     - 256
     - ``clk``
     - next sequence number the partner expects, 8 bits a port
   * - ``ack_retry``
     - in
     - 32
     - ``clk``
     - send again the entries from ``ack_seq`` on
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - shift
     - chain inputs. Bits ``4s`` to ``4s+3`` go to ``u_slice`` ``s``, bits 16
       to 19 to the top's own chains.
   * - ``scan_out``
     - out
     - 20
     - shift
     - chain outputs, numbered as ``scan_in``

Slice ports
===========

Slice port ``i`` (0 to 7) is engine port ``8s + i`` of slice ``s`` and uses
bit ``i`` of the one-bit-a-port buses, ``eg_desc[57i+56:57i]``,
``eg_seq[8i+7:8i]`` and ``ack_seq[8i+7:8i]``. The ``eg_`` and ``ack_``
ports behave as the engine's.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a top register
   * - ``ds_valid``
     - in
     - 1
     - a descriptor for this slice, set when any member bit is set
   * - ``ds_ready``
     - out
     - 1
     - advance notice that the slice can take descriptors (see Advance
       notice between top and slice)
   * - ``ds_desc``
     - in
     - 57
     - descriptor
   * - ``ds_members``
     - in
     - 8
     - bit ``i`` set when slice port ``i`` is a member
   * - ``dec_valid``
     - out
     - 2
     - writes retired by the slice in this cycle, thermometer coded: 01 for
       one, 11 for two
   * - ``rg_valid``
     - in
     - 1
     - one-cycle register request
   * - ``rg_write``
     - in
     - 1
     - 1 for a write
   * - ``rg_addr``
     - in
     - 6
     - slice register address
   * - ``rg_wdata``
     - in
     - 32
     - write data
   * - ``rg_done``
     - out
     - 1
     - one-cycle completion
   * - ``rg_rdata``
     - out
     - 32
     - read data in the ``rg_done`` cycle, 0 in other cycles
   * - ``eg_valid``, ``eg_ready``, ``eg_poison``
     - out, in, out
     - 8 each
     - egress link, as the engine's
   * - ``eg_desc``, ``eg_seq``
     - out
     - 456, 64
     - egress link, as the engine's
   * - ``ack_valid``, ``ack_ready``, ``ack_retry``
     - in, out, in
     - 8 each
     - acknowledge link, as the engine's
   * - ``ack_seq``
     - in
     - 64
     - acknowledge link, as the engine's
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as the engine's
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the slice's four chains

The ``ds_`` and ``rg_`` inputs come from top registers, and ``ds_ready``,
``dec_valid``, ``rg_done`` and ``rg_rdata`` from slice registers.
``scan_out`` is tied to 0 in the RTL, and the chains are stitched after
placement.

Link rules
==========

Valid and ready
---------------

The ``in_``, ``fr_``, ``eg_`` and ``ack_`` links use valid and ready. A word
is transferred at a rising edge of ``clk`` at which both are high. Once
valid is high, it stays high and the word stays unchanged until the
transfer, so no word is retracted. The engine keeps this rule on its
outputs, across a retry too, and expects it on its inputs. The one
exception is a port taken out of service (see Ports out of service). ``in_ready`` is
driven from a register and does not depend on ``in_valid``. ``ack_ready`` is
high from the end of the reset (see Resets) until the next reset, so an
acknowledgement is always taken, except while the port is out of service.

Latency and throughput
----------------------

A descriptor captured by the ingress register at edge 0 leaves on each
member port with ``eg_valid`` high in cycle 6, provided the port has no
backlog, no retry pending and its egress register is empty or departing. The
engine accepts one descriptor a cycle while ``in_ready`` is high, and
``in_ready`` falls only for the causes listed under Backpressure. A
descriptor whose group has no members is sent to no port. The free links
have no specified latency.

Egress and acknowledgement
--------------------------

Each port numbers its descriptors with 8-bit sequence numbers, from 0 after
each core reset and after each return to service, and modulo 256. A port holds at most 128 descriptors that are
sent or waiting and not yet acknowledged. An entry is freed when it is
acknowledged, and the replay buffer is read only to send.

The link partner is a go-back-N receiver, and the port relies on it as
follows.

* It accepts a descriptor only when ``eg_seq`` is the number it expects, and
  discards any other.
* Its acknowledgement carries in ``ack_seq`` the next number it expects, which
  acknowledges all earlier ones. Acknowledgements may be merged, and any of
  them may carry ``ack_retry``, which asks for the entries from ``ack_seq``
  on to be sent again.
* It asks for a retry for every descriptor that arrives damaged and for
  every one that is missing, which shows as a later number arriving first.
  It may leave out a request while an earlier one for the same number is
  still outstanding. The port has no timer, so a descriptor lost without a
  retry request stops the link for good.
* The wires between port and partner never lose, duplicate or reorder a
  word in either direction.
* It is reset with ``rst_n`` (see Resets), and expects sequence number 0
  again whenever its port is brought back into service (see Ports out of
  service).

The port keeps ``ack_ptr`` (oldest unacknowledged) and ``high_ptr`` (one past
the highest sequence number sent since the reset or the return to service). A
descriptor counts as sent from the edge that loads it into the egress register,
before it is transferred. An acknowledgement is in the window when
``(ack_seq - ack_ptr) mod 256 <= (high_ptr - ack_ptr) mod 256``.
In the window, it acknowledges and frees all entries before ``ack_seq``. An
acknowledgement outside the window is dropped, changes nothing, and counts in
``ACK_DROP``.

An acknowledgement in the window restarts sending at ``ack_seq`` in two
cases: it carries ``ack_retry``, or it acknowledges an entry that the port
has not yet taken for sending, that is, one that is neither in its egress
register nor in its prefetch buffer nor in a read in flight. Only the first
counts in ``RETRY``, and it counts whether or not there is anything to send
again. The second case arises after a retry, when the partner acknowledges
original copies that it received before the resent ones. Without it the
port would go on to send entries that have already been freed. An
acknowledgement in the window that does not restart sending leaves the
order unchanged, so acknowledged entries that the port had already taken
still leave and the partner discards them.

After the edge at which a restarting acknowledgement is transferred, at most
one descriptor of the old stream is transferred when it carries
``ack_retry``, and at most two when it does not. They leave in their old
order, the one in the egress register first. The entries from ``ack_seq`` on
then follow in order, one a cycle while ``eg_ready`` is high. A resent
descriptor keeps its sequence number and its data.

Retry
-----

A retry is an acknowledgement with ``ack_retry`` high. Let it be transferred
in cycle ``c`` (``ack_valid``, ``ack_ready`` and ``ack_retry`` high). The
port starts the read of entry ``ack_seq`` at the next edge, before it checks
the window. If the retry is in the window and the egress register is empty
in cycle ``c + 1`` or its descriptor is transferred at edge ``c + 2``, the
entry ``ack_seq`` is on the ``eg_`` pins in cycle ``c + 2``, a turnaround of
2 cycles. Otherwise the descriptor in the egress register stays until it is
transferred, and entry ``ack_seq`` follows it without a gap. The 2 cycles are
specified for a retry that meets no pending restart without ``ack_retry``. A
retry that meets such a restart may take longer, and its entries still
leave in the order given above. A retry whose ``ack_seq`` is the next number
still to be written resends nothing, and later descriptors leave as they
are issued.

Each retry restarts sending at its own ``ack_seq``, whether or not the
entries of an earlier retry are still being sent. A retry transferred in the
cycle after another takes the read port from the first one's second entry,
so the resent entries stream one a cycle only from the second retry's
first entry on. The first retry's first entry may then still leave, as the
one old descriptor allowed.

A retry outside the window is dropped and counted in ``ACK_DROP``. The read
that it started is discarded, the egress register keeps its descriptor and
loads nothing at edge ``c + 2``, and sending then goes on in order. The
sending read that the retry displaced is made again two edges later. A
dropped retry therefore costs the egress link one cycle, or two when the
port sends straight from replay reads with nothing waiting in its prefetch
buffer.

Retirement and frees
--------------------

A write with members retires once every member port has acknowledged its
descriptor, or discarded it while out of service, and every older write with members has retired, so writes retire
in the order in which the engine took them. Each retirement is one decrement
of the handle's count by the full member count, which brings it to zero and
frees the handle. A descriptor sent with ``eg_poison`` retires like any
other (see Errors). A write without members is freed by its set, as soon as
the count bank takes the set, and thus ahead of older writes that are
still outstanding.

A freed handle is offered on free link ``handle[1:0]``. On one link, handles
leave in the order in which their counts reached zero, which for writes with
members is the order in which the writes were taken. Across the four links
the order is free. Each handle accepted on ``in_`` is returned exactly once,
unless it was issued again before it was freed (see Errors) or it was lost
to a core reset.

Each bank holds up to nine freed handles, eight in a queue and one in the
``fr_`` output register. The bank reserves a place for every handle that may
still be freed: the handles it holds, those in its update stages, and those
of the writes between the ingress register and the bank, one write that may
be accepted in the current cycle included. It takes a decrement only when
the reserve plus one fits in these places, and it lets ``in_ready`` rise
only when the reserve plus two fits.

Backpressure
------------

``in_ready`` falls when any slice's ``ds_ready`` is low, when the top order
FIFO (256 writes in its store, beside the two in its head stage) has fewer
than seven places free in its store, when a count
bank cannot keep its reserve of frees, while a group-table access is in
progress, and during the count-bank clear after a core reset.

Retirement in order ties the engine's progress to its slowest member. A port
whose egress link stalls holds the oldest write of which it is a member. Its
replay buffer fills with its own later writes, and the slice order FIFO
fills behind that write. Either one lowers the slice's ``ds_ready``, so
``in_ready`` falls for all ports within about 250 writes, or sooner when the
stalled port is a member of most of them.

A free link whose ``fr_ready`` stays low fills its bank. The bank lowers
``in_ready`` for all ports when it holds about eight handles, before it
stops taking decrements, and its bank queue then fills. Retirement at the
top stops at the next write of that bank, which holds the other banks'
retirements behind it until the top order FIFO fills.

No word is lost in either case. Once the stalled link moves again, every
link resumes and the handles held back are returned.

Ports out of service
--------------------

A port whose link is down (the partner is reset, a cable is pulled, the
link retrains) would hold every write that it is a member of, and in-order
retirement would then stop the engine. Software takes such a port out of
service by setting its bit in the slice's ``PORT_DOWN`` register, and the
other ports go on at one write a cycle.

Let edge ``W`` be the edge at which the bit becomes 1, the edge that ends
the ``rg_done`` cycle of the write. It falls after ``reg_req`` rises and
before ``reg_ack`` rises. In cycle ``W`` the port still works as usual, so a
descriptor and an acknowledgement can still be transferred at edge
``W + 1``. At edge ``W + 1`` the port drops its link state to the
values it has after a reset and holds it there while the bit is 1.

* ``eg_valid`` and ``ack_ready`` are low from cycle ``W + 1`` on. A
  descriptor on the ``eg_`` pins that is not transferred at edge ``W + 1``
  is withdrawn, which is the one case in which a word is retracted.
  ``eg_desc``, ``eg_seq`` and ``eg_poison`` are not specified until the
  first descriptor after the port is back in service.
* ``wr_ptr``, ``ack_ptr``, ``send_ptr`` and ``high_ptr`` read 0 in
  ``PORT_STATUS``, and the prefetch buffer, a restart in progress and the
  acknowledgement register are emptied.
* Every entry that the port holds at edge ``W + 1``, and every descriptor
  whose replay write falls at edge ``W + 1`` or later while the bit is 1,
  counts as acknowledged. A word on the slice's ``ds_`` link in cycle ``t``
  is written to the replay buffers at edge ``t + 2``, and a write captured by
  the engine's ingress register at edge ``e`` at edge ``e + 5``. The entries held are those written up to edge
  ``W`` and not freed by an acknowledgement transferred before edge ``W``.
  The slice's retirement receives them all in cycle ``W + 1``, and each
  later descriptor in the cycle after its write, so the writes that the port
  is a member of retire in order and every handle is freed exactly once.
  ``DISCARD`` counts them.
* Acknowledgements transferred at edge ``W`` or ``W + 1`` change nothing,
  because their entries are counted as discarded. An acknowledgement in the
  port's acknowledgement register in cycle ``W`` is still counted in
  ``RETRY`` or ``ACK_DROP``, and a poisoned descriptor transferred at edge
  ``W + 1`` is logged as usual.
* The port's room is high again from edge ``W + 2``, so ``ds_ready`` and
  ``in_ready`` no longer wait on it.
* An error injection armed for the port is spent on the next descriptor
  that reaches it. That descriptor is discarded if the port is still out
  of service, and otherwise it is the first one kept and carries the
  error.

Let edge ``U`` be the edge at which the bit becomes 0. The port leaves its
reset values at edge ``U + 1``, empty: ``ack_ready`` rises at edge ``U + 1``,
and the descriptor whose replay write falls at edge ``U + 1`` is the first
one kept. It is sent with ``eg_seq`` 0 and the later ones follow from 1, as
after a core reset, so the partner must expect 0 when the port comes up.
Descriptors written before edge ``U + 1`` are discarded. Entries discarded
before the port came up have already been counted as acknowledged, so the
older writes retire without them and the new entries need the partner's
acknowledgements.

Each port of a slice has its own bit, and any number of ports can be out of
service at once. A write to ``PORT_DOWN`` that leaves a port's bit as it was
has no effect on that port. A core reset clears ``PORT_DOWN``, and a
register-port reset alone leaves it and ``DISCARD`` unchanged.

The engine cannot tell a stale acknowledgement from a new one, so the
partner's duties are part of the function.

* From edge ``W + 1`` every descriptor that the partner has received and
  not acknowledged is void, since its write may retire and its handle may
  be returned to the buffer manager from edge ``W + 3`` on. The partner must
  not act on it.
* Before the bit is cleared, the partner must be reset, so that it expects
  sequence number 0 and holds no acknowledgement of the old stream. An
  acknowledgement that it raised while ``ack_ready`` was low and still
  holds at edge ``U + 1`` would be taken as one of the new stream, and
  could free a new entry before it is sent.

Advance notice between top and slice
------------------------------------

``ds_ready`` is advance notice. The slice takes each word whose ``ds_valid``
is high, whatever the state of ``ds_ready``.

* The top puts a word on ``ds_`` in cycle ``t`` only if ``ds_ready`` was high
  in cycle ``t - 6``. Up to six words can therefore arrive after ``ds_ready``
  first reads low.
* ``ds_ready`` is high in cycle ``t`` only if, in cycle ``t - 2``, every port
  of the slice held at most 118 entries written and not acknowledged and the
  slice order FIFO held at most 246 writes in its store (256 writes in its
  store, beside the two in its head stage). The ten places left in each cover
  every word that can still arrive.

Every word on ``ds_`` enters the slice order FIFO, and its descriptor is
written into the replay buffer of each member port. The slice retires the
writes in the order in which it took them, each once every one of its member
ports has acknowledged it, up to two a cycle, and signals each retirement on
``dec_valid``. ``dec_valid`` has no ready. The top counts every pulse, and a
slice can retire only writes that the top order FIFO still holds.

Slice register bus
------------------

The top sends one access at a time on ``rg_``, as a one-cycle ``rg_valid``
with ``rg_write``, ``rg_addr`` and ``rg_wdata``. The slice answers with a
one-cycle ``rg_done`` two cycles after ``rg_valid``. For a read,
``rg_rdata`` holds in the ``rg_done`` cycle the register's value of the
cycle after ``rg_valid``. A write takes effect at the edge that ends the
``rg_done`` cycle. The next access starts after ``rg_done``.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``.

#. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It keeps them unchanged until ``reg_ack`` rises.
#. The engine performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
#. The master lowers ``reg_req``.
#. The engine lowers ``reg_ack``. The master raises the next request only
   after ``reg_ack`` is low.

Once high, ``reg_ack`` stays high until ``reg_req`` falls, and it falls at
the first ``reg_clk`` edge at which ``reg_req`` is sampled low. With both
domains out of reset and ``clk`` running, ``reg_ack`` rises within 16
``reg_clk`` cycles of ``reg_req`` rising. ``reg_rdata`` is not specified while
``reg_ack`` is low. ``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are
low.

Registers
=========

``reg_addr`` is a word address. Addresses not listed read 0 and ignore
writes. A register marked "write clears" is cleared by a write of any value.
Counters of 16 bits saturate at 0xFFFF, and events that fall in one cycle
are all counted. Events that fall in the cycle in which a clear takes effect
are counted after the clear. An engine counter then reads the number of
those events, up to four for ``SET_NONZERO`` and ``UNDERFLOW``, and a slice
counter reads 1, except ``DISCARD`` (see its row).

.. list-table:: Engine registers
   :header-rows: 1
   :widths: 16 16 14 54

   * - Address
     - Name
     - Access
     - Content
   * - 0x000 to 0x3FF
     - ``GROUP[g]``
     - RW
     - member bitmap of group ``g``, bit ``p`` = engine port ``p``
   * - 0x400
     - ``ID``
     - RO
     - 0x4D524531
   * - 0x401
     - ``STATUS``
     - RO
     - bit 0: count-bank clear in progress. Other bits read 0.
   * - 0x402
     - ``SET_NONZERO``
     - RO, write clears
     - sets that found a non-zero count, 16 bits
   * - 0x403
     - ``UNDERFLOW``
     - RO, write clears
     - decrements larger than the count, 16 bits
   * - 0x404
     - ``EMPTY_GROUP``
     - RO, write clears
     - writes whose group had no members, 16 bits
   * - 0x405
     - ``WRITES``
     - RO, write clears
     - accepted writes, 32 bits, wrapping
   * - 0x800 + 64s + a
     - slice ``s``, register ``a``
     -
     - see the slice registers, ``s`` 0 to 3, ``a`` 0 to 63

Slice registers are reached at ``rg_addr = a``. Port ``i`` of the slice uses
``a = 4i + k``, so the registers of engine port ``p`` lie at
``0x800 + 64 (p / 8) + 4 (p % 8) + k``.

.. list-table:: Slice registers
   :header-rows: 1
   :widths: 16 16 14 54

   * - a
     - Name
     - Access
     - Content
   * - 4i + 0
     - ``PORT_STATUS``
     - RO
     - [7:0] ``wr_ptr``, [15:8] ``ack_ptr``, [23:16] ``send_ptr``,
       [31:24] ``high_ptr``, taken in one cycle. ``wr_ptr - ack_ptr`` is the
       number of entries held. ``send_ptr`` and ``high_ptr`` count a
       descriptor as sent as in Egress and acknowledgement.
   * - 4i + 1
     - ``ACK_DROP``
     - RO, write clears
     - acknowledgements outside the window, 16 bits
   * - 4i + 2
     - ``RETRY``
     - RO, write clears
     - retry requests in the window, 16 bits
   * - 4i + 3
     - ``ECC``
     - RO, write clears
     - [15:0] corrected reads, [31:16] uncorrectable reads, 16 bits each,
       reads for sending only (see Errors)
   * - 0x20
     - ``ERR_INJECT``
     - RW
     - bit 0 arm (clears itself after the injection), [3:1] port, bit 4
       double, [10:5] bit position. Other bits read 0.
   * - 0x21
     - ``POISON_LOG``
     - RO, write clears
     - bit 31 valid, [18:16] port, [7:0] ``eg_seq`` of the most recent
       descriptor transferred with ``eg_poison`` high. Other bits read 0.
   * - 0x22
     - ``PORT_DOWN``
     - RW
     - bit ``i``: port ``i`` of the slice is out of service (see Ports out
       of service). Other bits read 0.
   * - 0x28 + i
     - ``DISCARD``
     - RO, write clears
     - entries discarded by port ``i`` while out of service, 16 bits. The
       count can rise by up to 128 in one cycle, and after a clear that
       meets discards it reads the number discarded in that cycle.

A poisoned descriptor transferred at the edge at which ``rg_done`` rises for
a write to ``POISON_LOG`` is logged, and the clear is lost. When ports of one
slice transfer poisoned descriptors at one edge, the lowest port is logged.

The group table is an SRAM. Its contents are unknown at power-up, so the
groups in use must be written before any descriptor names them, and they are
kept through either reset.

Errors
======

Errors are counted and do not stop traffic.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Condition
     - Outcome
     - Counted in
   * - set on a non-zero count
     - the count is overwritten with the new member count (see Handle
       issued twice)
     - ``SET_NONZERO``
   * - decrement larger than the count
     - the count is left at zero and nothing is freed
     - ``UNDERFLOW``
   * - group with no members
     - no port gets the descriptor, the handle is freed on its free link
     - ``EMPTY_GROUP``
   * - single-bit error on a replay read
     - corrected, the descriptor is sent as corrected
     - ``ECC`` [15:0] of the port
   * - double error on a replay read
     - sent with ``eg_poison`` high and ``eg_desc`` as read. The entry
       retires when it is acknowledged and the handle is freed as usual.
     - ``ECC`` [31:16] of the port, ``POISON_LOG`` when transferred
   * - acknowledgement outside the window, with or without ``ack_retry``
     - dropped
     - ``ACK_DROP`` of the port

The replay buffer is read only for sending. Retirement reads no replay data,
so a replay error never changes a count or a free. Each read whose data goes
to the egress register or the prefetch buffer and finds an error is counted,
so an entry read more than once is counted more than once. A read still in
flight when a restart takes effect is discarded and not counted. An entry
that had already reached the prefetch buffer was counted, even if the
restart then discards it, and it is logged in ``POISON_LOG`` only if it is
transferred. The read that a retry starts before its window check is counted
only when its data is used, that is, when the retry is in the window and the
read did not meet the write of its row. A poisoned entry stays poisoned, so
a retry that covers it sends it with ``eg_poison`` again.

A set of zero on a non-zero count counts in both ``SET_NONZERO`` and
``EMPTY_GROUP`` and frees the handle.

Handle issued twice
-------------------

The buffer manager must not issue a handle again before it has taken it back
on a free link. If it does, the outcome depends on whether the first write's
decrement reaches the count bank before the second write's set. The first
write has ``n`` members and the second ``m``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Handle
     - Counted in
   * - decrement before the set
     - returned twice, once for each write
     - nothing, or ``EMPTY_GROUP`` when ``m`` is 0
   * - set before the decrement, ``m`` = 0
     - freed once, by the set, before the first write's members have all
       acknowledged
     - ``SET_NONZERO``, ``EMPTY_GROUP`` and ``UNDERFLOW``, 1 each
   * - set before the decrement, ``m`` = ``n``
     - freed once, by the first write's decrement, before the second write's
       members have all acknowledged
     - ``SET_NONZERO`` and ``UNDERFLOW``, 1 each
   * - set before the decrement, 0 < ``m`` < ``n``
     - never freed
     - ``SET_NONZERO`` 1, ``UNDERFLOW`` 2
   * - set before the decrement, ``m`` > ``n``
     - never freed
     - ``SET_NONZERO`` and ``UNDERFLOW``, 1 each

In the cases with the set first, the set overwrites the count ``n`` with
``m``, and each of the two decrements, of ``n`` and then of ``m``, takes what
is left. No register names a handle that is not freed. The counters show
that a handle was issued twice, and the buffer manager must then reclaim the
handle itself.

Error injection
---------------

A write to ``ERR_INJECT`` with bit 0 set arms an injection in that slice. The
next replay write of the chosen port then flips codeword bit POS, or bits POS
and (POS + 1) mod 64 when bit 4 is set, and the arm bit clears. Only the
replay copy is corrupted. The copy sent by bypass, the copy that enters the
prefetch buffer straight from the issue register and a retry's first entry
taken from the issue register stay clean. The error shows only when the
entry is read from the replay buffer: when it is sent again after a restart,
or when it is sent from a backlog that it joined behind entries not yet
taken for sending. Bit positions follow the SEC-DED code of *Bise-MRE
specification, Memories*.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two accepted writes with one handle before it is freed
     - The buffer manager must not do this. The outcome is given under
       Handle issued twice.
   * - acknowledgements of one write on several of its member ports, at one
       edge or at different edges
     - The order is free. The write retires once the last of them is
       transferred and every older write with members has retired.
   * - a write whose members have all acknowledged while an older write
       with members is outstanding
     - It waits. Its handle is freed after the older write's handle, or on
       another free link in any order.
   * - a write without members while older writes are outstanding
     - Its handle is freed by its set, ahead of the older writes.
   * - two retiring writes whose handles share a count bank, in one cycle
     - Both enter the bank queue in the order the writes were taken, and the
       bank performs them in that order.
   * - a retiring write whose bank queue is full
     - It waits, and every younger write waits behind it, whatever its bank.
   * - a set and a decrement for one bank in one cycle
     - The set is performed and the decrement waits in the bank queue.
   * - two updates to one count-bank row in consecutive cycles, any slots
     - The second takes the row from the row register. The result is as
       if they were performed one after the other.
   * - a group-table read or write against ingress lookups
     - ``in_ready`` falls first. Writes accepted before ``reg_req``
       rises use the old bitmap, and writes accepted after ``reg_ack``
       rises use the new one. The writes in between use the old bitmap up to
       one point and the new one after it.
   * - a retry on the ``ack_`` pins and a sending read on one port
     - The retry's read goes first. The sending read is made at a later
       edge, and the entries still leave in order.
   * - a read and a write of one replay entry
     - Never at one edge, except for the read that a retry on the acknowledge
       pins starts before any check. Its data is then discarded, and the
       entry is taken from the issue register.
   * - a retry while the egress register holds a descriptor
     - That descriptor leaves first, then the entries from ``ack_seq``.
   * - a retry while an earlier retry is still being sent, or in the cycle
       after one
     - Sending restarts from the new ``ack_seq`` (see Retry).
   * - after a retry, an acknowledgement that frees an entry not yet taken
       for sending
     - Sending restarts at ``ack_seq`` as for a retry, and ``RETRY`` does
       not count it.
   * - after a retry, an acknowledgement that falls among the entries
       already taken for sending
     - Those entries leave in order and the partner discards the ones below
       ``ack_seq``.
   * - an acknowledgement outside the window
     - dropped and counted in ``ACK_DROP``. With ``ack_retry`` its read is
       discarded and the egress loses one or two cycles (see Retry).
   * - a counter event and a write that clears the counter, in one cycle
     - The event is counted after the clear (see Registers).
   * - a register read of a value that changes during the access
     - The order is free. The read returns the value of one cycle.
   * - a write to ``ERR_INJECT`` and an injection at the same edge
     - The injection uses the old setting, and the written setting replaces
       it, armed if bit 0 is set. A replay write after that edge uses the
       written setting.
   * - a poisoned transfer and a write that clears ``POISON_LOG``
     - The transfer is logged (see Registers).
   * - a register access during the count-bank clear
     - performed normally, and ``STATUS`` bit 0 reads 1
   * - a register access while ``rst_n`` is asserted
     - waits. ``reg_ack`` rises once the core is out of reset and has
       performed it. An access that the core performed before ``rst_n``
       fell is complete, and its ``reg_ack`` may rise while ``rst_n`` is
       asserted, because the acknowledge is already on its way to the
       ``reg_clk`` side.
   * - a port taken out of service in the cycle in which a descriptor
       reaches it, that is, with its replay write at edge ``W`` or ``W + 1``
       (its ``ds_`` word in cycle ``W - 2`` or ``W - 1``)
     - The descriptor is discarded and counted in ``DISCARD``. Its write
       retires without it.
   * - a port taken out of service in the cycle in which an
       acknowledgement or a retry is transferred, or while one is in its
       acknowledgement register
     - The acknowledgement moves nothing and its entries are counted as
       discarded. One in the acknowledgement register in cycle ``W`` still
       counts in ``RETRY`` or ``ACK_DROP``.
   * - a port taken out of service during a restart
     - The restart is abandoned and every entry held is discarded.
   * - a port taken out of service with a poisoned entry held
     - The entry is discarded like any other, and logged in ``POISON_LOG``
       only if it is transferred at edge ``W + 1``.
   * - a port taken out of service at its room limit, with ``ds_ready`` low
     - Its room returns from edge ``W + 2``, and ``ds_ready`` and
       ``in_ready`` rise unless another cause holds them low.
   * - a port taken out of service with a descriptor on its ``eg_`` pins
     - The descriptor is transferred at edge ``W + 1`` if ``eg_ready`` is
       high, and is otherwise withdrawn. Either way it is discarded.
   * - several ports taken out of service by one write, or at different
       edges
     - Each port behaves as if it were alone.
   * - a port brought back into service before the entries it discarded
       have retired
     - The discarded entries stay counted as acknowledged. The port's new
       entries, from ``eg_seq`` 0, need the partner's acknowledgements.
   * - a core reset while a port is out of service
     - ``PORT_DOWN`` reads 0 after the reset and every port is in service,
       unless a write to ``PORT_DOWN`` was in progress that the core had not
       yet performed. That write is performed after the reset (see Core
       reset alone), and its ports go out of service. A write that the core
       had performed is complete, and the reset clears its bits.
   * - a register-port reset while a port is out of service
     - ``PORT_DOWN`` and ``DISCARD`` keep their values and traffic goes on.
   * - an error injection armed for a port that is out of service
     - It is spent on the next descriptor that reaches the port, which is
       discarded while the port is out of service and kept with the error
       once it is back.

Resets
======

Each reset must be asserted for at least four cycles of its own clock with
that clock running. No port accepts a transfer while the logic behind it is
in reset. While ``rst_n`` is asserted the engine holds ``in_ready``,
``fr_valid``, ``eg_valid`` and ``ack_ready`` low, and while ``reg_rst_n`` is
asserted it holds ``reg_ack`` low. The egress data of every port (``eg_desc``,
``eg_seq`` and ``eg_poison``) reads 0 from the edge given below until the edge
at which ``eg_valid`` of that port rises with its first descriptor after the
reset.

.. list-table:: Outputs low after the reset pin falls
   :header-rows: 1
   :widths: 60 40

   * - Outputs
     - Low from
   * - ``in_ready``, ``fr_valid``
     - third ``clk`` edge
   * - ``eg_valid``, ``ack_ready``
     - fourth ``clk`` edge
   * - ``eg_desc``, ``eg_seq``, ``eg_poison``
     - fifth ``clk`` edge
   * - ``reg_ack``
     - third ``reg_clk`` edge

Inside the engine, a slice in reset holds ``ds_ready``, ``dec_valid`` and
``rg_done`` low, and the top holds ``ds_valid`` and ``rg_valid`` low. The
slices enter and leave reset one edge after the top.

Core reset alone
----------------

``rst_n`` resets the whole ``clk`` domain: pointers, queues, counters, slice
registers, ``PORT_DOWN`` (every port is in service after it), error
injection and the poison log. The slice and top order FIFOs
are emptied, the ports' acknowledged counts and the slices' retired counts
return to zero, the bank queues and free queues are emptied, and the count
banks are cleared after the release. The group table keeps its contents.

Every write in flight is dropped, wherever it is: between the ingress and the
slices, in a replay buffer, sent and not acknowledged, acknowledged and not
retired, or retired and not yet freed. No descriptor taken before the reset
is sent after it. All links restart at sequence number 0, so the link
partners must be reset with ``rst_n``. The engine forgets the handles it
holds, and the buffer manager must reclaim, whenever ``rst_n`` is asserted,
every handle it has sent on ``in_`` and not received back on ``fr_``. A
transfer that completes on any link after ``rst_n`` falls is void on both
sides. After the reset the engine frees no handle that it took before it.

A register access that the core had not finished is performed again once the
core is out of reset, provided ``reg_req`` is still high. A group write
written twice gives the same bitmap, a write to a counter clears it again, and
a read returns the value after the reset. An access whose ``reg_ack`` had
already risen is complete, and so is one that the core had performed before
``rst_n`` fell, whose ``reg_ack`` may rise during the reset. A write to
``PORT_DOWN`` performed so is cleared by the reset, so software reads
``PORT_DOWN`` back after a core reset and writes it again if needed.

Register-port reset alone
-------------------------

``reg_rst_n`` resets the request state and ``reg_ack`` of the ``reg_clk``
side. The staged ``reg_write``, ``reg_addr`` and ``reg_wdata`` have no reset
and keep their values. Traffic continues, and the group table, counters and
slice registers are unchanged, ``PORT_DOWN`` included. An access in progress
is either performed entirely or not at all, so a group write leaves the old or
the new bitmap. A request that is still high when the ``reg_clk`` side leaves
reset is a new access, so one that the core had already performed is performed
again (a counter is cleared again, and ``ERR_INJECT`` is armed again).

First cycles after a reset
--------------------------

Edges are counted from the first ``clk`` edge after ``rst_n`` rises.

.. list-table:: Core reset release
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 4
     - The synchronized core reset ends. The top's registers leave reset at
       the next edge.
   * - 5
     - Each slice's reset input, driven from a top register, rises.
   * - 6
     - ``ack_ready`` rises.
   * - 7
     - ``ds_ready`` of each slice rises.
   * - 5 to 132
     - The four count banks write zero to all 128 rows, one a cycle.
       ``STATUS`` bit 0 reads 1 until edge 132, and ``in_ready`` is low.
   * - 133
     - ``in_ready`` rises, unless another cause holds it low.

A write offered from the end of the reset is accepted in the first cycle in
which ``in_ready`` is high. Register accesses are performed during the clear.

The ``reg_clk`` side leaves reset at the fourth ``reg_clk`` edge after
``reg_rst_n`` rises. It takes no new request until both the core's
acknowledge and its busy level read low on its side, which ends any access
the core had already taken. A request raised in the first ``reg_clk`` cycle
after the reset ends is therefore accepted once the core is idle, and the
master keeps ``reg_req`` high until ``reg_ack`` rises as usual. A request
still high from before the reset is a new access too (see Register-port reset
alone).
