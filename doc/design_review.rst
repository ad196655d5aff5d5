=======================
Bise-MRE design review
=======================

The plan was worked through concrete cases before any design work, against
the requirements alone: area and pins against the floorplan, timing budgets
across the levels and corners, clocks and power, and the design's
hazards. Each fault found is listed with the case that fails, its severity,
the fix now in the specification, and the test or run that covers it.
Testbench runs are named as in *Bise-MRE specification, Verification*.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 16 of 32 members a port sends 0.5 descriptors a cycle, each
       retired by a replay read, and one retry in 20 cycles adds about 10
       backlog reads. The read port needs 1.0 to 1.2 reads a cycle, so
       retirement starves, the buffers fill and ``in_ready`` falls below one
       write a cycle.
     - serious
     - A 16-entry handle window in flops per port, written at issue and
       indexed by ``seq[3:0]``. Retirement reads the replay buffer only for
       entries that have aged out of it.
     - performance model's read-port load (at most 0.85) and retirement-read
       rate, the ``workload`` run (one write a cycle not met, see T1), and a
       ``backpressure`` case whose egress stall pushes retirement past the
       window
   * - R2
     - Handles 0x040 and 0x044 share bank 0, row 2, in slots 0 and 1. Sent
       back to back, the second reads row 2 at the edge at which the first
       writes it. A bypass that matches slots misses, the count comes from
       undefined SRAM data, and a handle is lost or freed twice.
     - serious
     - The bypass matches rows. A 64-bit register holds the row being
       written and replaces the SRAM data when the next update is to the
       same row.
     - count-bank Murphi model (two rows of two slots), the register-file
       model's X for a row read while written, a back-to-back same-row case
       in ``limits``
   * - R3
     - ``fakeregfile_128x64`` (8.36 x 33.6 um) has all its signal pins on one
       side edge (M4), mirroring keeps them on a side, and rotation is not
       legal. Eight buffers spread evenly leave 6.9 um channels that face the
       back of the next macro.
     - serious
     - Four R0 and MY pairs whose pin edges face a shared channel of about
       13 um, which holds the pair's encode, decode, prefetch and handle
       windows.
     - first slice placement, floorplan check in CI (orientation of each
       instance)
   * - R4
     - Port 3 has 70 to 77 outstanding when ``rst_n`` alone pulses. The
       partner then acknowledges 78 against pointers at 0, so 78 unwritten
       entries retire, or the partner waits for 78 forever. A stale
       acknowledgement within a run retires entries again.
     - serious
     - An ``ack_seq`` is acted on only inside the window from the oldest
       unacknowledged entry to the next unsent one, and is otherwise dropped
       and counted. A core reset restarts every link at sequence 0 with the
       link partners reset by ``rst_n``.
     - stale and out-of-window acknowledgements in ``retry``,
       ``reset_core`` with the partners reset, link Murphi model
   * - R5
     - With one prefetch entry the next read can start only once the entry
       is sure to leave, which depends on a later ``eg_ready``. A retry then
       streams one descriptor in two cycles and never catches up, and a
       depth chosen by cell count alone could land there.
     - serious
     - A depth must first stream one descriptor a cycle (depth 2 with the
       departure credited in the same cycle, or depth 3 with a registered
       room check). Among those, the one nearest 26,000 slice cells is kept.
     - ``retry``, which measures the resend rate
   * - R6
     - Mirroring maps x to x0 + W - x. M3 (0.036 um) and M5 (0.048 um)
       tracks cannot both land on the top's tracks, and a slice 122 um wide
       with 5 um channels misses both.
     - minor
     - Edge pins on M5 only, slice width an odd multiple of 0.024 um and
       slice pitch a multiple of 0.048 um.
     - floorplan check in CI (each engine pin on its slice pin's x)
   * - R7
     - After reset the first set of each handle finds power-up data. It
       counts a false set on a non-zero count, or reads X in four-state
       simulation.
     - minor
     - All 128 rows of every bank are cleared after each core reset, with
       ``in_ready`` low meanwhile.
     - ``reset_core`` (``in_ready`` low through the clear, the first write
       after it), ``registers`` (error counters zero after a clean run),
       four-state simulation
   * - R8
     - The SRAMs alone are about 150 mW over 0.10 mm2 (1.5 W/mm2). At
       1.6 W/mm2 with bumps 50 um apart, one feed point a bump gave 2.7%,
       over the top's share of 2.0%, while the slice's own drop is estimated
       at 0.3%.
     - minor
     - The 3% is split 0.6% to the slice and 2.4% to the top, and the bump
       pitch and feed are derived in the specification (36 um, fed under
       16 um pads).
     - sign-off ``ir`` at both levels
   * - R9
     - A queue entry's valid bit behind a clock gate whose enable is off in
       reset keeps its power-up value, and a stale decrement survives a
       core reset.
     - minor
     - Valid bits, pointers and state machines are never gated, and a
       gate's enable includes reset.
     - four-state simulation, ``reset_core`` in mid-traffic
   * - R10
     - A double error injected into entry 9 goes out clean by bypass and is
       acknowledged. Its retirement read is uncorrectable, no decrement is
       sent, and the handle is never freed, with nothing to show it.
     - minor
     - Port and sequence number of each poisoned retirement are logged in
       ``POISON_LOG``, and the specification states that the engine does not
       free such a handle.
     - ``ecc``
   * - R11
     - A group-table write reads at edge k and writes at k + 1. A
       descriptor accepted at k - 1 looks up its group at k on the same
       single-port SRAM.
     - minor
     - ``in_ready`` falls from a registered decision early enough that no
       accepted lookup meets the read-modify-write.
     - ``registers``, with group writes during traffic and the order of old
       and new bitmaps checked

A second reading of the plan, after the interface, the resets and the power
sign-off were settled, found five more cases.

.. list-table:: Findings of the second reading
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Resolution as designed
     - Covered by
   * - ``rst_n`` falls partway through a cycle. Taken straight from the
       asynchronous synchronizer stages, it reaches synchronously reset
       registers untimed, so some see it one edge before others, and a
       group-table write can complete with part of its state reset.
     - serious
     - Two plain flops follow each reset synchronizer, so the reset asserts
       and deasserts on a clock edge, and every functional reset is taken
       from them as a timed path.
     - ``reset_core`` in mid-traffic with a group write, four-state
       simulation
   * - ``reg_rst_n`` during a group write clears the staged address and data
       while the core may be capturing them, so the core writes a zeroed
       bitmap or the wrong group.
     - serious
     - The staging registers have no reset and only the request is reset.
       After ``reg_rst_n`` new requests are held back until the core's
       acknowledge reads low.
     - ``reset_reg`` during a group write
   * - The top's IR-drop check took the SRAMs at their stated power but had
       no figure for the slices, so its 2.4% share would be checked without
       the slices' current.
     - minor
     - The top's sign-off takes each slice's power from the slice's own run,
       its default for a hardened block, so the slices' SRAM and cell
       current flows in the top's mesh. No design change.
     - the top's sign-off ``ir`` run
   * - ``ds_ready`` and ``dec_ready`` are registered at both ends of the
       crossing. Under the usual valid and ready rule, words sent after ready
       fell would be refused and lost, since the sender cannot see ready in
       time.
     - serious
     - ``ds_ready`` and ``dec_ready`` are advance notice and each valid word
       is taken. Up to 6 words arrive on ``ds_`` and 2 a link on ``dec_``
       after ready falls, and the replay buffers and the top's decrement link
       buffers keep room for them.
     - ``backpressure`` with a stalled port and stalled free links
   * - A core reset strands every handle that the engine holds, since none
       of them will come back on a free link.
     - serious
     - The interface requires the buffer manager to reclaim every handle
       held by the engine whenever ``rst_n`` is asserted.
     - ``reset_core``, which checks that the testbench's buffer manager
       reclaims them and that the engine frees nothing stale after the reset

Model checking of the link and the sustained run of the RTL found two more
cases after the plan was fixed.

.. list-table:: Findings of the models and the sustained run
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A partner asks twice for a retry of entry ``s``, takes the resent
       ``s`` with ``s + 1`` and ``s + 2`` behind it, and acknowledges
       ``s + 3`` behind the second retry. The second retry moves
       ``send_ptr`` back to ``s`` and the acknowledgement moves ``ack_ptr``
       past it, so entries retire while the port still sends them. A read of
       a retired entry sends another entry's data under the old number, or
       X.
     - serious
     - Send restart: an acknowledgement in the window whose ``ack_seq`` lies
       past the port's fetch point restarts sending at ``ack_seq`` as a
       retry does, without counting a retry.
     - link Murphi model, ``retry`` (two retries of one entry behind an
       acknowledgement of the resend)
   * - T1
     - The sustained run with one retry in ten first transmissions, in the
       performance model with pool and bank queues of 500, accepts 0.715
       writes a cycle (0.732 with partners always ready). Each retry makes
       its port's retirement lag, equal handles merge poorly (1.46
       retirements per decrement word against 2.0 needed), and the count
       banks saturate.
     - serious
     - The second architecture: retirement in issue order with one
       decrement of the full count a write, entries freed at
       acknowledgement, and a retry turnaround of 2 cycles. It replaces the
       handle window of R1 and the coalescer and decrement merge.
     - ``workload`` (one write a cycle, ``FIGURE writes_per_cycle``), the
       performance model's second mode (*Bise-MRE specification, Sustained
       throughput*)

The second architecture was reviewed in the same way before its RTL was
written: the requirements and the changed specification, worked through
concrete cases by a reader who had no part in the change. Its findings:

.. list-table:: Findings on the second architecture
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The link model still held the first architecture, and no model
       covered the order FIFOs, their counts and the bank queue that takes
       two decrements in one cycle.
     - serious
     - The link model follows the new port; a new order model and the
       count-bank model with a 2-entry queue taking two pushes a cycle.
     - ``make model``: ``link``, ``link_window``, ``order``, ``count_bank``
       and their expected failures
   * - A2
     - Two retries in consecutive cycles: the second one's read from the
       pins and the first one's read of ``ack_seq + 1`` both want the read
       port at one edge. With the second retry outside the window, a
       bookkeeping that assumed the first one's read would send another
       entry's data under ``eg_seq`` 41.
     - serious
     - A retry on the pins takes the read port over every other read; the
       fetch pointer follows the reads actually made and a displaced read
       goes later.
     - ``retry`` (consecutive retries, foreign and repeated), link model
   * - A3
     - A restart without retry and a retry take effect at one edge, and the
       specification gave no priority, so the retry could cost 4 cycles
       instead of 2. No data fault: the rows involved can't be rewritten
       that soon.
     - minor
     - The turnaround of 2 cycles is stated for a retry that finds the
       egress register free and no restart pending. A retry that meets a
       pending restart without retry may take longer; order and data stay
       right, which the link model checks with restarts of both kinds in
       any order.
     - link model, ``retry``
   * - A4
     - One port a member of all 256 writes in the slice order FIFO
       acknowledges them all while another member of the oldest stalls. Its
       count reaches 256, which an 8-bit count would wrap to 0, crediting
       every later write one place late.
     - minor
     - The ports' and slices' counts are 9 bits wide.
     - ``backpressure`` (a port in every write, another stalled until the
       order FIFO fills), order model
   * - A5
     - A handle issued twice before it is freed: the first write's
       decrement of its full count underflows the second count, and the
       handle is not freed.
     - minor
     - The outcome is specified in *Bise-MRE interface*: counted in
       ``SET_NONZERO`` and ``UNDERFLOW``, and left to the buffer manager.
     - ``limits``
   * - A6
     - A stalled egress port holds the oldest write it belongs to, and
       within about 250 writes both order FIFOs fill and ``in_ready`` falls
       for all ports. A stalled free link holds the other banks' retirements
       behind the next write of its bank.
     - minor
     - Specified as the cost of in-order retirement; nothing is lost and
       every link resumes.
     - ``backpressure`` (a long port stall and a free link stall)
   * - A7
     - The requirements' plan of the slice has retirement and retry share
       the read port and a coalescer merging same-handle retirements; the
       design has no retirement read.
     - serious
     - The departure and its reason are written in the specification,
       Retirement in issue order: the slice's retirement merges a write's
       retirements by its ports and returns up to two a cycle; the handle
       is kept at the top, so no read is needed.
     - the specification; ``workload``
   * - A8
     - The specification still carried first-architecture figures and
       names: the throughput target stated as missed, the decrement merge's
       cells, ``dec_ready`` in the slice budgets, the north pin count, a
       section name in the link model's text, and handles said to return in
       write order across links and for empty groups.
     - minor
     - Corrected in the specification.
     - reading of the specification

Ports out of service
--------------------

The port-down function of release 1.1 was reviewed in the same way, from the requirements and the
changed sections of *Bise-MRE interface* and *Bise-MRE specification*, with the RTL patch to check the
documents against. The cases of the table were worked cycle by cycle. No case lost or freed a handle
twice inside the engine, the slice's acknowledged count cannot wrap (at most 258 against 9 bits), and
the state that the port does not hold at its reset values is used only under a valid bit that it does.
The testbench and the Murphi models added later found the last row.

.. list-table:: Findings on the port-down change
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The partner raises an acknowledgement in cycle ``W + 1`` and holds
       it while ``ack_ready`` is low. After the port comes back it is
       transferred at ``U + 2``, lies in the window of the new stream, and
       frees entry 0 before the partner has it.
     - serious
     - The partner's duties are specified: it is reset before the bit is
       cleared, expects 0 and holds no acknowledgement of the old stream.
       The integration notes give the software sequence.
     - ``port_up`` (partner reset by the sequence), link model (partner
       held in reset while the port is down)
   * - P2
     - Descriptors that the partner received but did not acknowledge count
       as done, and their handles may return from ``W + 3`` while the
       partner still holds them.
     - serious
     - Specified as void from ``W + 1``; the partner must not act on them.
     - ``port_down`` (every handle freed once)
   * - P3
     - The change was neither model-checked nor tested.
     - serious
     - Link and order models with down and up events; ``port_down``,
       ``port_up`` and ``port_down_cases``.
     - ``make model``, the three runs
   * - P4
     - Which descriptors are kept or discarded was given by an internal
       edge.
     - minor
     - The replay write is tied to the pins: ``ds_`` word in cycle ``t``,
       written at ``t + 2``; ingress edge ``e``, written at ``e + 5``.
       ``W`` falls between ``reg_req`` and ``reg_ack`` rising.
     - ``port_up`` (first kept write at ``U - 4``), ``port_down_cases``
   * - P5
     - The largest discard in one cycle was given as 129; the reserve
       bounds it at 128.
     - minor
     - Corrected.
     - ``port_down_cases`` (room limit, 128 outstanding)
   * - P6
     - The egress data was said to keep its value while down; the egress
       register may load at ``W + 1``.
     - minor
     - Egress data is not specified until the first descriptor after the
       return to service.
     - ``port_down_cases``
   * - P7
     - An injection armed while down and not spent before the return
       corrupts the first kept descriptor, where the text said it is always
       discarded.
     - minor
     - Both outcomes specified.
     - ``port_down_cases`` (both cases)
   * - P8
     - A ``PORT_DOWN`` write cut by a core reset: the text said it is
       always performed again. The testbench found that a write the core
       had already performed is acknowledged during the reset and cleared
       by it, which the release 1.0 text on accesses during a reset did not
       allow for either.
     - minor
     - Both cases and the acknowledge during the reset are specified;
       software reads ``PORT_DOWN`` back after a core reset.
     - ``port_down_cases`` (a reset before and after the core takes the
       write)
   * - P9
     - Release 1.0 wording contradicted the new function: ``ack_ready``
       always high, numbering from 0 only after a core reset, retirement
       only by acknowledgement, the cleared-counter rule, ``ds_ready``'s
       edge.
     - minor
     - Corrected in both documents.
     - reading of the documents

Memory clock gates
------------------

The power rounds of release 1.2 were reviewed in the same way, by a reader with no part in them, from the
requirements, the specification, the RTL patch and the layout scripts, on the databases of the second
rounds. The reader worked every case of the memories' use through the gated and ungated forms and found
the function unchanged. The timing and the goals had faults.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - With only the replay buffers' write clocks gated, each memory's clock buffer lost the load of the
       write pin, so the read clock came 11 to 13 ps early at the slow corner. The ``ack_`` paths into the
       slices lost that time and the engine missed setup by 2.0 ps against the new views.
     - serious
     - The write gate takes its clock ahead of the buffer, and the buffer is resized so that the read
       clock arrives within 2 ps of release 1.1 at both corners.
     - engine round ``power_eco_01``; sign-off of ``mre_top_power``
   * - Q2
     - The goals counted all sixteen replay clock pins as gated, where the patch gates eight.
     - serious
     - Causes, estimates and goals rewritten from the pins gated (slice 63.4 mW, engine 281.5 mW).
     - ``goals`` of both release 1.2 configurations
   * - Q3
     - The goals on cells added and resized were below what the rounds did.
     - moderate
     - The goals are the counts of the final rounds (slice 8 added, 4,077 resized; engine 73 added,
       3,634 resized).
     - ``frozen`` and ``goals``
   * - Q4
     - The stated gate delay (20 ps slow, 10 ps fast) held only at the count banks.
     - moderate
     - Each memory's delay is stated; the replay write clock no longer passes the buffer.
     - *Bise-MRE specification, Memory clocks*
   * - Q5
     - Each goal equalled its estimate with no room for what the estimate leaves out, and the cited
       run record did not exist.
     - minor
     - The omissions (gates' own clock pins, hold buffers) are stated and the record is written. The
       measured figures are within the goals.
     - ``power_01``, sign-off ``power``
   * - Q6
     - The memory gates take the test enable, so every memory is clocked in scan, which the text did not
       say.
     - minor
     - Stated: as in release 1.1, and no memory is on a chain.
     - *Bise-MRE specification, Memory clocks*

Spare cells
-----------

The spare plan of release 1.3 was reviewed before its layout was taken further, by a reader with no
part in it, from the requirements, the specification and the floorplan with its layout pictures. The
reader recomputed the fix's gate count, the reach, the grid against both outlines, the clock and tie
rules and the cost. The first plan held 51 spares and two tie cells an island, 8 islands in the slice
and 44 in the engine.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fix's flip-flop joined to the nearest leaf would most often take a gated leaf (4,107 of the
       slice's 5,791 flops are behind a gate, every enable high in under 8% of the cycles), or a
       ``reg_clk`` leaf, or a memory's clock buffer.
     - serious
     - Only an ungated leaf of the fix's own clock driven by a tree buffer, the group's gate for a
       gated register, never a memory clock net; found by query.
     - *Bise-MRE specification, Ties, names and clocks*
   * - S2
     - A flip-flop in a link-strip island is about 97 um from the nearest leaf, whose 17 fF of wire
       would move the leaf's registers 8 to 16 ps.
     - moderate
     - Strip flip-flops are clocked through the buffer of the nearest top-strip island, so the leaf
       takes one buffer input.
     - *Bise-MRE specification, Ties, names and clocks*
   * - S3
     - The reach counted every cell, so 26 of the engine's 44 islands served only repair buffers on
       long nets and the link strip: 14% of the top's cells were spares.
     - moderate
     - The reach counts the units' cells; the tree, port buffers and repair buffers are left out. 28
       islands remain, 21 along the logic and 7 in the link strip.
     - spare check (``make check-spares``, ``check-spares-plan``)
   * - S4
     - The mix equalled the fix with nothing over, the counter had no reset term, and the status bits
       relied on asynchronous resets, which the design keeps for its reset synchronizers.
     - moderate
     - The fix uses synchronous resets (8 ``sdff``, 46 gates); the island adds about a tenth to each
       large kind, an inverter, a buffer and two ``rdff``: 62 spares.
     - *Bise-MRE specification, Fix size and island mix*; ``goals`` (``cells_added``)
   * - S5
     - A fix's flip-flops would stay off the scan chains.
     - moderate
     - A used ``sdff`` is stitched into the nearest chain and the scan shift simulation runs again.
     - scan shift simulation of the fix
   * - S6
     - One tie cell held 118 inputs, about 71 fF before the wire.
     - moderate
     - At most 24 inputs a tie cell: six tie-low cells and one tie-high cell an island.
     - spare check (limit of inputs per tie net)
   * - S7
     - The per-net budget holds for new paths only; a fix that splices into an existing path spends
       that path's own slack.
     - moderate
     - Stated, with the paths that have the least, and the fix's timing run with flat timing.
     - *Bise-MRE specification, Reach*
   * - S8
     - The reach took NAND2x1's rise between 23 and 46 fF; the flip-flops' outputs are weaker, and the
       net is about 10 fF.
     - moderate
     - The bound is the largest slope of every kind between 6 and 12 fF (6.74 ps/fF); L = 65 um of
       route, reach 50 um.
     - *Bise-MRE specification, Reach*
   * - S9
     - The delay formula gave 88.2 ps at 55 um, not 88.9, and left out the wire's resistance into the pin.
     - minor
     - Formula rewritten with the term.
     - *Bise-MRE specification, Reach*
   * - S10
     - A cell near a corner of a larger box could be 50.7 to 52.7 um from a spare.
     - minor
     - The reach bound adds each island's own half sizes, and the check measures the placed spares.
     - ``check-spares-plan`` (49.3 and 49.9 um), ``check-spares``
   * - S11
     - The utilization figures did not add up and named no stage.
     - minor
     - Sign-off's routed utilisation with the spares' area over the core area.
     - *Bise-MRE specification, Cost*
