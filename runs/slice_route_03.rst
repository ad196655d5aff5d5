Slice routed with its own input and replay buffer clock buffers
================================================================

This run rebuilt slice_route_02 from the same placement with the two fixes that its sign-off asked for.
The clock stage gives each switching input a buffer beside its pin (200 inputs) and keeps it through the
repairs. After the tree is built, each replay buffer gets a ``BUFx12_ASAP7_75t_L`` of its own, 1.5 um from
its pin column in the channel, fed from the net that feeds the nearest leaf buffer. Everything else is as
in slice_route_02: margins of 20 ps for setup and 15 ps for hold, the M5 keep-out along the pin columns,
routing on M2 to M6 and fill in every gap. A second build from the same scripts gave the same DEF, byte
for byte.

Results
-------

=========================  ==============  ==============  ==============  ==============  ==============
Figure                     clock tree      global route    repaired        routed          slice_route_02
=========================  ==============  ==============  ==============  ==============  ==============
Worst setup slack (SS)     +0.3 ps         -74.8 ps        +20.9 ps        +43.0 ps        +35.9 ps
Total negative slack       0               -159 ps         0               0               0
Worst hold slack (FF)      +15.0 ps        +4.6 ps         +15.0 ps        +16.9 ps        +16.8 ps
Cells                      32,289          32,289          32,809          33,388          32,933
Cell area                  4,934.4 um2     4,934.4 um2     4,977.5 um2     5,023.7 um2     5,001.5 um2
Utilization                55.6%           55.6%           56.0%           56.3%           56.2%
SLVT share                 15.1%           15.1%           11.8%           11.6%           11.7%
Insertion, SS, max         234.5 ps                        256.6 ps        235.6 ps        254.1 ps
Port register skew, SS     10.4 ps                         12.0 ps         9.8 ps          28.5 ps
Router violations                                                          0               0
=========================  ==============  ==============  ==============  ==============  ==============

The tree has 230 buffers on at most six levels. Insertion figures are the clock arrival at the flip-flops,
midway between early and late, and the port register skew is the largest distance of a flip-flop on a port
path from the mean arrival. The routed figures are on extracted wires. Global routing ended with 56 gcell
edges over the adjusted capacity and none short of a track (tightest area 109%). The routed slice has
253.3 mm of wire, 365,822 vias and 2,820 hold buffers, and 176,194 fill cells.

Sign-off
--------

A full sign-off of this layout, with the unread bits of ``rg_wdata`` listed under ``[[allow]]``, passed 25
checks:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           fail drop/VDD: 0.93686 % (at most 0.6), 6.56 mV at gen_port[0].u_port.u_replay.u_macro (27.12, 51.264)
                       fail drop/VSS: 0.88657 % (at most 0.6), 6.21 mV at gen_port[0].u_port.u_replay.u_macro (27.12, 50.88)
    OPEN  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught
    ERROR record       error run: runs/signoff.csv has no row for mre_slice
    SIGNOFF FAIL mre_slice (not signed off): 25 passed; failed: ir, record; open: mutants

==========================  ===============  ===============
Figure                      slice_route_02   slice_route_03
==========================  ===============  ===============
Setup slack, SS             +31.1 ps         +40.0 ps
Hold slack, FF              +16.0 ps         +15.9 ps
Hold slack, SS              +39.6 ps         +41.6 ps
Clock latency, SS (mean)    228.9 ps         229.5 ps
Clock skew                  44.4 ps          18.0 ps
Port register skew          28.8 ps          10.3 ps
Clock pin slew, TT          76.9 ps          32.4 ps
Unbuffered inputs           91               0
IR drop, VDD                0.937%           0.937%
Router violations           0                0
DRC markers (judged)        0                0
Power                       89.3 mW          89.3 mW
==========================  ===============  ===============

Shift mode meets setup by 5.58 ns and hold by the same 15.9 ps. Power is 89.3 mW, of which 81.6 mW is in the
replay buffers.

Open items
----------

The IR drop is read at the supply node of each replay buffer, where its 4 mW enter the buffer's M4 bars.
One pair of M5 straps of the grid crosses buffer 0, so the current of the whole buffer runs along its bars
to that pair. The worst standard cell reads 3.7 mV (0.53%), within the slice's 0.6%. The grid is set in
the floorplan stage, and trials of a denser grid over the buffers are recorded in slice_route_04. The
mutant score rests with the testbench, and the row of ``runs/signoff.csv`` is written by a run with
``--record``.

Unchecked
---------

The replay buffers' figures rest on their typical-only view with a 10% derate and are estimates. The
views of this layout (LEF abstract, Liberty at SS and FF) were written but not yet read by the top.
