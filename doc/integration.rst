=========================
Bise-MRE integration
=========================

The engine ``mre_top`` is a hard block of 553.800 x 199.800 um in ASAP7 that
contains its four slices, which stand on a link strip along its south edge.
The chip places one engine for each group of 32 ports. This manual gives what
the chip needs to place, route, power, clock, time and test it. Figures come
from the final databases of the routed slice (run ``slice_route_07``) and
engine (run ``top_route_07``) and from flat timing of both (run ``flat_05``),
unless another run is named with them. Release 1.1 changed the slice by an ECO
and the engine by threshold swaps of 22 link buffers, on the same
floorplan, pins and grid; its views come from those databases (runs
``eco_slice_01`` and ``eco_top_01``, flat timing ``flat_eco_01``), and the
figures below that changed name those runs. Release 1.2 added clock gates at
memory clock pins and took cells back to slower thresholds, again on the same
floorplan, pins and grid (run ``power_eco_01``, flat timing ``flat_power_01``);
its views come from those databases. Release 1.3 added spare cells in
islands and took power and drop at line rate, again on the same floorplan,
pins, grid and tree (run ``spare_01``, flat timing ``flat_spare_01``); its
views come from those databases. Functions of the ports are specified
in *Bise-MRE interface*, and the design in *Bise-MRE specification*.

``make handoff`` writes every view into ``build/handoff/``, with a
``MANIFEST.txt`` that gives each file, the rule and script that wrote it and
the commit. The parasitics of each level are extracted from its final DEF as
sign-off extracts them, and give the sign-off run's SPEF byte for byte. The
slice's LEF and Liberty are the router's views of the routed slice, written
from those parasitics, which the engine was laid out and signed off against,
copied as they are. The LEF is first compared with the abstract of the
slice's final DEF, pin by pin. The engine's Liberty is written by the router
in the same way, from the final database and parasitics, one corner a
session, and from the functional constraints without the input drivers,
whose cell the model would otherwise count into every arc. ``make
check-handoff`` times each hand-off SDC again on the final netlist with the
sign-off run's parasitics and compares the worst slack and every endpoint
with that run. ``make check-handoff-model`` times each level's Liberty model
in a wrapper under its functional hand-off SDC and compares every data
port's worst setup and hold slack with the final netlist's (see Timing
models).

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``mre_top.gds``
     - engine layout with the four slices merged
   * - ``mre_top.lef``
     - abstract: pins, M9 supply pins, obstructions
   * - ``mre_top_CORNER.lib``
     - timing model at ``slow``, ``fast`` and ``typical``, written by the
       router
   * - ``mre_top.v``
     - final netlist, with the slices as ``mre_slice`` instances
   * - ``mre_top_CORNER.spef``
     - parasitics of the engine's own nets
   * - ``mre_top_MODE_CORNER.sdc``
     - constraints of ``func`` and ``shift``, all numbers, one file a corner
   * - ``mre_slice.*``
     - the same views of the slice, its LEF and Liberty those that the
       engine's sign-off reads
   * - ``constraints/``
     - the constraint set as kept in the project, both levels and modes, and
       the slice port budgets
   * - ``budget_record_NN.txt``
     - each slice pin's budget against its flat slack, per instance

Placement
=========

The engine's origin is its lower left corner, and the outline is the die
area of the final DEF. It contains no rows for the chip's cells.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - outline
     - 553.800 x 199.800 um (23,075 x 0.024 um by 740 rows of 0.27 um)
   * - link strip
     - 12 rows (3.24 um) along the south edge, under the slice row, with one
       buffer for each port link
   * - slices
     - ``u_slice0`` to ``u_slice3``, 130.440 x 95.310 um each, at x = 8.496,
       143.952, 279.408 and 414.864 um, y = 3.24 um, the last two mirrored
       (MY)
   * - top strip
     - north of the slices, with the group table and count banks near the
       centre
   * - orientation
     - R0 or MY
   * - x of the origin
     - a multiple of 0.048 um
   * - y of the origin
     - on the chip's switch bus band grid (see Switch buses on M6)

The engine's pins are on M5, whose tracks lie at 0.012 um plus a multiple of
0.048 um. The width is an odd multiple of 0.024 um, so the pins stay on
those tracks both at R0 and mirrored about the y axis. MX and R180 are not
allowed, because they move the switch bus bands and turn the port links to
the north. Rotation is not allowed, since the pins are on a vertical layer.

Pins
====

Every signal pin is a 0.024 x 0.300 um rectangle on M5, on the south or the
north edge. The port links of engine port ``p`` lie under slice ``p / 8``,
each on the track of its slice pin, 79 pins a port in a span of about
16.2 um. Each link runs from its engine pin through a ``BUFx2_ASAP7_75t_R``
of its own in the link strip to the slice pin, so every engine port sees one
buffer input or output and a short wire. In ``u_slice0`` and ``u_slice1`` the ports run west to east. The
mirrored ``u_slice2`` and ``u_slice3`` run east to west, so engine port 16
is at the east end of ``u_slice2``.

.. list-table:: Signal pins (x of the pin centres, final DEF)
   :header-rows: 1
   :widths: 34 12 10 44

   * - Pins
     - Edge
     - Count
     - x range (um)
   * - ``eg_valid``, ``eg_ready``, ``eg_desc``, ``eg_seq``, ``eg_poison``
     - south
     - 2,176
     - 9.420 to 544.380
   * - ``ack_valid``, ``ack_ready``, ``ack_seq``, ``ack_retry``
     - south
     - 352
     - 22.860 to 530.940
   * - ``eg_valid[p]``, port 0 / 15 / 16 / 31
     - south
     - 1 each
     - 9.420 / 258.300 / 408.924 / 430.956
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - north
     - 81
     - 211.644 to 240.348
   * - ``in_valid``, ``in_ready``, ``in_desc``
     - north
     - 59
     - 241.116 to 257.628
   * - ``fr_valid``, ``fr_ready``, ``fr_handle``
     - north
     - 56
     - 260.316 to 293.628
   * - ``clk``
     - north
     - 1
     - 276.588
   * - ``rst_n``
     - north
     - 1
     - 277.212
   * - ``scan_en``, ``test_mode``
     - north
     - 2
     - 295.452, 296.556
   * - ``scan_in[4s+i]``, ``scan_out[4s+i]``, slice ``s``
     - north
     - 32
     - 16.092 to 33.516, 151.548 to 168.972, 385.356 to 402.252 and
       520.380 to 537.660, for slices 0 to 3
   * - ``scan_in[16..19]``, ``scan_out[16..19]``
     - north
     - 8
     - 298.188 to 306.348

Obstructions
============

The abstract blocks every layer from M1 to M9 over the whole outline, with
one exception on M6 (see below). The link strip is covered like the rest. M8 and M9 carry the engine's own supply
mesh, so the chip routes nothing over the engine but its switch buses and
its connections to the supply pins.

Switch buses on M6
==================

A third of the M6 tracks over the engine is left to the switch's buses that
cross it. The bands keep the slices' own heights, so they are counted from
the slices' south edge at y = 3.24 um, and the band below the slices' first
one starts 1.704 um above the die's edge. Band ``k`` covers y = 1.704 +
4.608k um to 3.240 + 4.608k um, 1.536 um of each 4.608 um, which is the
upper 24 of each 72 M6 tracks of the slices at a track pitch of 0.064 um.
The outline holds 43 bands (k = 0 to 42, the last ending at 196.776 um),
which run the full width of the engine.

The engine draws nothing in a band, neither signal nor supply, in the slices,
the channels, the link strip or the top. ``make handoff`` checks this on the final DEF of
each level before it writes the abstract, and the engine's LEF leaves M6
open in the bands and blocks it between them. The slice's LEF blocks all of
M6, since the engine's own router must not use the bands. The chip routes
only its switch buses there, east to west, and must reach them from M7 or
M5 outside the outline.

Power
=====

The engine is supplied through M9 pins of ``VDD`` and ``VSS``. The grid
inside runs from the cell rails on M1 and M2 through M5 and M6 straps to M7,
then an M8 and M9 mesh of 2.0 um straps at a pitch of 7.2 um.

The link strip has rails and straps of its own, since the core's M5 straps
stop at the strip, whose M5 tracks carry the links. Its rails are fed by M5
pairs in the gaps that the slices leave between their south pins above
their own M5 straps, every 5.4 um, and in the channels. An M6 pair across the
strip at y = 0.51 um, below the lowest band, joins them to the slices' M7
straps, which continue down over the strip.

.. list-table:: Supply pins (final DEF)
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - layer
     - M9 only; M8 has no pins
   * - bump sites
     - 15 x 5 for each rail, 36 um apart in x and y, the ``VSS`` sites
       offset from the ``VDD`` sites by 18 um in x and y
   * - ``VDD`` site centres
     - x = 15.9 + 36i um, y = 18.9 + 36j um
   * - ``VSS`` site centres
     - x = 33.9 + 36i um, y = 36.9 + 36j um
   * - pin shapes
     - 225 a rail, three a site: the M9 straps under a 16 um pad, each 1.8
       or 2.0 um wide and 16 um tall

The chip must place a bump of the rail over every site and feed each of the
three straps under it, not one point of the pad. The drop of the engine rests
on that feed. One source point a bump roughly doubles the drop (see the
specification, Power grid and IR drop).

The static IR-drop limit of 3% of 0.7 V is divided between the levels, since
their drops add. The slice takes 0.6% from its M6 pins and the engine's own
grid 2.4% from the bumps, which leaves nothing to the chip below the M9 pins.
These must be held at the supply.

.. list-table:: Static IR drop, share and sign-off figure
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Share
     - Sign-off
     - Run
   * - slice, from its M6 pins
     - 0.6% (4.2 mV)
     - 0.40% (2.83 mV)
     - sign-off of commit b3fcc07, layout of ``slice_route_07``
   * - top, from the bumps
     - 2.4% (16.8 mV)
     - 2.02% (14.1 mV)
     - sign-off of commit 2d00a74, layout of ``top_route_07``

Each figure is that of the worse rail, ``VSS``; on ``VDD`` the slice drops
2.82 mV and the engine 12.8 mV (1.82%). The engine's worst ``VSS`` point lies
in ``u_slice3``, so the engine's figure already holds the slices' current.

The sign-off takes each SRAM at the power of its Liberty view on the
sustained workload plus its specified power, 4 mW for a
``fakeregfile_128x64`` and 6 mW for the ``fakeram_256x128``. In release 1.0's
slice sign-off each replay buffer drew 10.2 mW in this way (6.2 mW from the
view), and the slice 86.5 mW in all on that workload at the typical corner;
the engine with its four slices drew 400.3 mW. From release 1.2 the memory
clocks are gated (*Bise-MRE specification, Power*): a replay buffer draws
7.3 mW, the slice 63.34 mW and the engine 281.39 mW on the same workload
(run ``release_12``). The drop figures above are those of release 1.0; release
1.2's are 0.29% in the slice and 1.48% at the engine. Release 1.3 is
measured at line rate, over the workload's traffic window of 3,996 cycles at
one write a cycle: the slice draws 84.28 mW and the engine 386.79 mW, with
static drops of 0.35% and 1.96%, and over the whole workload 63.34 and
281.39 mW (run ``release_13``). A chip's power plan should take the
line-rate figures. The figures are estimates, since neither source is a
power model made for these memories.

Spare cells
===========

From release 1.3 both levels hold spare cells for a functional fix in the
metal layers (*Bise-MRE specification, Spare cells*): 8 islands in each
slice and 28 in the engine's own area, each of 62 spares (flip-flops with
and without reset, NAND2, NOR2, AOI22, OAI22, XOR2, inverters and buffers,
at RVT) and 7 tie cells. Their inputs are tied, their outputs are open, and
their flip-flops are on no clock net and no scan chain. Every spare, tie
cell and tie net is named ``u_spare_iNN_...`` and is ``dont_touch`` in the final
databases, so a chip-level repair must leave them as they are. They are in
the hand-off netlists, so a chip-level equivalence check sees them as
unconnected cells. Their leakage is 0.04 uW a slice and 0.14 uW in the
engine's own area at TT.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Pin
     - func
     - shift
     - Sinks
   * - ``clk``
     - 888.8 ps
     - 10 ns
     - the core and the slices' ``clk`` pins, at the middle of the north edge
   * - ``reg_clk``
     - 5 ns, asynchronous
     - 10 ns
     - the register port, 65 um west of ``clk``

The chip's tree must balance the engine's clock pins against its own
registers by the insertion delay below, the arrival at the engine's own
registers, to which the slices' registers are balanced. Each hand-off SDC
states the mean arrival of each clock at its corner in its first lines, as
measured in the hand-off constraints session on the final netlist and
parasitics.

.. list-table:: ``clk`` insertion delay from the pin (run ``top_route_07``, final database)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - slow
     - fast
   * - engine registers, mean
     - 396.6 ps
     - 241.8 ps
   * - engine registers, least and most
     - 386.1 to 407.8 ps
     - 234.3 to 248.6 ps
   * - skew of the port registers
     - 10.7 ps
     - 6.4 ps
   * - slices' ``clk`` pins, early arrival
     - 181.5 to 194.1 ps
     - 113.0 to 120.3 ps

Each slice's ``clk`` pin may be fed through a buffer of its own beside the
pin, chosen on the layout to split its port links' window between hold and
setup. In run ``top_route_07`` ``u_slice2`` has a ``BUFx6f_ASAP7_75t_SL``
and the others have none, so the clock reaches ``u_slice2``'s pin about 10
ps later than the others' at the slow corner.

Flat timing with extracted wires at the slow corner (run ``flat_05``) puts
the largest insertion from ``clk`` to any register at 418.8 ps against the
595 ps budget, 206.1 to 218.8 ps to the slices' pins against 245 ps, and at
most 194.2 ps inside each slice against 350 ps. The typical corner and
``reg_clk`` have no figure from the current databases. The engine assumes 30
ps of setup and 10 ps of hold uncertainty on both clocks, and 5% early and
late derates on cells and nets. The timing models carry the insertion in
their arcs.

Timing models
=============

The Liberty models of both levels hold the arcs of the final netlist with
its parasitics at each corner, without derates: read them with the 5% early
and late derates of the hand-off SDC on the model's cell, as its global
``set_timing_derate`` lines do. ``make check-handoff-model`` does so, and
times each model in a wrapper with the same ports. At every data port the
model's worst setup and hold slack may not exceed the netlist's by more than
2 ps; it may fall below it, which only costs margin. Run on the final
databases of release 1.1 (the ECO slice of ``eco_slice_01`` and the engine
of ``eco_top_01``):

.. list-table:: Model slack less netlist slack, least and most, over all data ports
   :header-rows: 1
   :widths: 16 14 35 35

   * - Level
     - Corner
     - setup
     - hold
   * - engine
     - slow
     - -1.45 to +0.11 ps
     - -6.23 to +1.41 ps
   * - engine
     - fast
     - -1.51 to +0.17 ps
     - -2.74 to +1.60 ps
   * - engine
     - typical
     - -1.30 to +0.14 ps
     - -3.94 to +1.43 ps
   * - slice
     - slow
     - -9.86 to +6.77 ps
     - -15.97 to +0.28 ps
   * - slice
     - fast
     - -4.33 to +0.45 ps
     - -11.93 to +1.63 ps
   * - slice
     - typical
     - -5.44 to +0.48 ps
     - -14.40 to +0.57 ps

The slice's slow model reads the setup slack of ``eg_ready[1]`` 6.8 ps
above the netlist, so the check fails there; the path runs from the pin to
``prefetch_count[1]`` of port 1 through the gate that the port-down ECO
added. The chip must take that pin's setup from the engine's flat timing,
which meets it by 12.5 ps or more in every instance, and not from the
model. Release 1.0's models agreed within 1.6 ps at every port.
The slice's model reads the hold of some ``ack_seq`` bits up to 16.0 ps
short; the ports with the least hold slack agree within 0.6 ps. The clock
pins are not compared, since the netlist gives them the slack of the worst
path inside. Nor are the engine's ``rst_n`` and ``reg_rst_n``: the hand-off
SDC bounds them by a maximum delay of half a period from the pin, without
clock latency, and the model holds only a check arc to the clock there,
which reads the slack of ``reg_rst_n`` about 80 ps and that of ``rst_n``
about 380 ps higher than the netlist does (slow corner). The
chip must time the path to these two pins against the maximum delay, from
its own reset source to the engine's pin, and not rely on the model for
them.

Port budgets
============

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. Input
and output delays are counted at the pin from the mean clock arrival at the
engine's registers. Minimum delays are 0. In the hand-off SDC each budget
is written as a number at its corner, the budget plus the arrival for an
input and the budget less the arrival for an output, so that the chip can
read it against an ideal clock at the engine's pin.

.. list-table:: Engine port budgets
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - func
     - shift
   * - ``in_*``, ``fr_*``
     - ``clk``
     - 445 ps
     - 4.0 ns
   * - ``eg_*``, ``ack_*``
     - ``clk``
     - 400 ps
     - 4.0 ns
   * - ``reg_*``
     - ``reg_clk``
     - 2.0 ns
     - 4.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 200 ps
     - 4.0 ns
   * - ``rst_n``, ``reg_rst_n``
     - ideal edge of their clock
     - 0, wire bounded at 444.4 ps
     - 4.0 ns, wire bounded at 4,444.4 ps

The budgets leave the chip's side of each crossing the rest of the cycle:
888.8 - 30 - 445 = 413.8 ps on the ingress and free links and 458.8 ps on
the port links, from the partner's launch to the pin or from the pin to its
capture register. In func the register port's crossing into ``clk`` is
bounded at one ``clk`` period and has no hold check; in shift both pins carry
one clock (see Scan). The resets are asynchronous at the
pins and need no hold.

The port links have the thinnest hold of the engine. Flat timing of the
engine with its four slices met hold at FF by 5.3 ps and setup at SS by
19.0 ps in func, and shift met both (run ``flat_05``). The hold figure is on
the retry read's path from the ``ack_`` pins to a replay buffer's address,
the setup figure on the path from the ``ack_`` pins to a port's head
register. The link buffers give every south link at least 10.7 ps of hold at
the slice pin at FF, and the slice budget record has no pin beyond its
budget (``runs/budget_record_05.txt``). The chip must keep the minimum delay of 0 at
every link pin, counted from the engine's mean arrival at the fast corner.

Port links and retry
====================

A retry turns around in 2 cycles. When ``ack_valid``, ``ack_ready`` and
``ack_retry`` are high in cycle ``c``, the first resent entry is on the
``eg_`` pins in cycle ``c + 2``, provided the egress register is free or its
descriptor departs and no restart is pending. The resent entries then leave
one a cycle while ``eg_ready`` is high. A retry that meets a pending restart
may take longer, with the same order of resent entries. A restart without
``ack_retry`` puts its first entry on the pins in cycle ``c + 3`` at the
earliest. The read address of a retry comes straight from the ``ack_seq``
pins, so its path from the pins to the replay buffer is the tightest of the
south inputs, and the chip must hold the 400 ps input budget on every
``ack_`` pin. With that budget the ``ack_seq`` inputs of ``u_slice3`` reach
the slice's pins 442.5 ps after its mean clock arrival (run ``flat_05``), 2.5
ps inside the slice's own budget of 445 ps.

Frees and back-pressure
=======================

Handles return on ``fr_`` in the order in which their writes were taken on
``in_``, first within each slice and then at the top, so that the four
slices' decrements of one write meet and merge before the count banks. A
write leaves the engine's books once every member port has acknowledged it.
A write with no member is freed when its count is set and takes no place
in that order. Up to two writes retire in each cycle.

In-order retirement ties the engine's progress to its slowest member port. A
port whose egress stalls holds the oldest write that it is a member of, and
within about 250 writes the slice and top order FIFOs (256 entries each) fill
behind it and ``in_ready`` falls for all 32 ports. A stalled free link stops
``in_ready`` sooner, once its count bank holds the free queue's reserve, and
its bank queue then fills, so that the next write of that bank at the head of
the top order FIFO holds the other banks' retirements too. The chip must
therefore keep every member port's ``eg_ready`` and every ``fr_ready`` moving
for the engine to take one write a cycle, or take the port out of service.

Ports out of service
====================

From release 1.1 a port whose link is down is taken out of service through
its slice's ``PORT_DOWN`` register, and the other 31 ports go on at one
write a cycle. Engine port ``p`` is bit ``p % 8`` of ``PORT_DOWN`` at
register address ``0x800 + 64 (p / 8) + 0x22``, and its count of discarded
entries is ``DISCARD`` at ``0x800 + 64 (p / 8) + 0x28 + p % 8``. The
function and its edges are specified in *Bise-MRE interface, Ports out of
service*. The register holds the eight ports of a slice, so software writes
it by read, modify and write, and one access at a time.

To take port ``p`` out of service:

#. Hold the partner of port ``p`` in reset, or make it ignore the link.
#. Read ``PORT_DOWN`` of the slice, set bit ``p % 8`` and write it back.
   From the edge after the write takes effect, ``eg_valid`` and
   ``ack_ready`` of the port are low, every entry it held counts as
   acknowledged, and so does every later descriptor that reaches it. The
   descriptors that the partner holds without having acknowledged them are
   void, since their handles may be returned within a few cycles.
#. Read ``DISCARD`` of the port if the count is wanted, and write it to
   clear it.

To bring port ``p`` back into service:

#. With the bit still set, reset the partner, so that it expects sequence
   number 0 and holds no acknowledgement of the old stream.
#. Read ``PORT_DOWN``, clear bit ``p % 8`` and write it back. The port
   starts empty, ``ack_ready`` rises one edge after the write takes effect,
   and the first descriptor that it keeps is sent with ``eg_seq`` 0.
   ``PORT_STATUS`` of the port reads 0 in every field until then.

A core reset puts every port back into service. A register-port reset
leaves ``PORT_DOWN`` and ``DISCARD`` as they are.

Resets
======

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each must be asserted for at least four cycles of its own clock with that
clock running. Each is synchronized in its own domain, and the release
reaches the logic four edges after the pin rises. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Resets
     - Keeps
   * - ``rst_n``
     - the ``clk`` domain: pointers, queues, counters, slice registers, error
       injection, poison log; every link restarts at sequence number 0
     - the group table
   * - ``reg_rst_n``
     - the request state and ``reg_ack`` of the ``reg_clk`` side
     - the staged register fields, traffic, the group table, all counters

Around a core reset the chip's logic has the following duties.

* The link partners of all 32 ports must be reset with ``rst_n``, because
  the engine's ports restart at sequence number 0.
* A transfer that completes on any link after ``rst_n`` falls is void on both
  sides.
* The buffer manager must reclaim every handle that it sent on ``in_`` and
  has not received back on ``fr_``. After the reset the engine frees no
  handle that it took before it.
* ``in_ready`` stays low for 128 cycles after the release while the count
  banks are cleared, and rises at the 133rd ``clk`` edge after ``rst_n``
  rises.
* A register access that the core had not finished is performed again once
  the core is out of reset, while ``reg_req`` is still high.

A register-port reset alone lets traffic go on. An access in progress is
either performed whole or not at all. The master keeps ``reg_req`` high
until ``reg_ack`` rises as usual. A request that is still high when the
``reg_clk`` side leaves reset is a new access, so one that the core had
already performed is performed again (a counter is cleared again, and
``ERR_INJECT`` is armed again).

Scan
====

Scan is full scan with 20 chains. Chains 0 to 15 run through the slices, four
to a slice, and chains 16 to 19 through the top. The four asynchronous-reset
flip-flops of the two reset synchronizers and the spare flip-flops are on no
chain. The lengths and polarities below are those that the scan shift
simulation of the release 1.4 netlists (``make scan-shift-top``, run
``lockup_checks_01``) traced and shifted end to end. Their sums match the
scan flip-flops of the final netlists less the spares, 5,791 in the slice and
7,596 in the top. An inverting chain delivers at ``scan_out`` the complement
of the bit shifted in at ``scan_in``.

.. list-table::
   :header-rows: 1
   :widths: 25 20 35 20

   * - Chains
     - Instance
     - Flip-flops
     - Polarity
   * - 4s
     - ``u_slice`` ``s``
     - 1,410
     - non-inverting
   * - 4s+1
     - ``u_slice`` ``s``
     - 1,413
     - inverting
   * - 4s+2
     - ``u_slice`` ``s``
     - 1,469
     - inverting
   * - 4s+3
     - ``u_slice`` ``s``
     - 1,499
     - inverting
   * - 16 to 19
     - top
     - 1,899, of which 85 of chain 16 are ``reg_clk`` flip-flops
     - inverting

Chain 16 runs from its first core flip-flop through the 85 ``reg_clk``
flip-flops, then through the lock-up latch ``u_lockup_scan16``
(``DLLx1_ASAP7_75t_R``, clocked with the last ``reg_clk`` flip-flop and open
while that clock is low) into the rest of its core flip-flops. The latch
adds no shift cycle. In shift the chip drives ``clk`` and ``reg_clk`` from one
clock, and the hand-off shift SDC times every path between them as paths of
that clock; only the hold of the D pins that the functional crossing reaches
from ``reg_clk`` is left out, since with ``scan_en`` at 1 no scan flip-flop
takes its D pin. With both pins' edges aligned, the change from ``clk`` to
``reg_clk`` in chain 16 meets hold by 203.4 ps and the latch's capture by
4,789 ps (fast corner), so ``reg_clk`` may reach its pin up to 200 ps after
``clk`` in shift.

.. list-table:: Test pins
   :header-rows: 1
   :widths: 20 20 60

   * - Pin
     - func
     - shift
   * - ``scan_en``
     - 0
     - 1, selects the scan inputs
   * - ``test_mode``
     - 0
     - 1, opens every clock gate
   * - ``clk``, ``reg_clk``
     - 888.8 ps, 5 ns
     - 10 ns (100 MHz) each
   * - ``scan_in``, ``scan_out``
     - unused, bounded at 200 ps
     - 4.0 ns in and out, 0 hold

In shift, flat timing found the engine's setup slack at 430.8 ps (SS) and its
hold at 6.5 ps (FF) (run ``flat_lockup_01``).

Estimates
=========

Both SRAMs have a typical view only, with a read delay of 218 ps and an input
setup of 50 ps, which every corner takes with a 10% derate. Every timing
figure of a path through an SRAM is therefore an estimate, at every corner:

* the count-bank loop and the group-table read in the top,
* the replay buffer reads and writes in the slices,
* the arcs of the slice and engine timing models that run through them.

The IR-drop and power figures rest on the SRAMs' assumed power and are
estimates too (see Power).
