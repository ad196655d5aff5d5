power_01: where release 1.1's power goes
==========================================

Read from the sign-off power runs of release 1.1's release run (``release_11``, clean clone of commit
4d1d84a) by ``scripts/power_breakdown.py``, which sorts each instance of ``power/instances.tsv`` by the
run's clock and register groups, by threshold, and by unit, and reads each clock gate's enable and each
memory's enables from the workload's activity. It fails when its groups do not add up to sign-off's total
within 1%, which it did on a table cut short. The full tables are ``power_11_slice.csv`` and
``power_11_top.csv``, written by::

    python3 scripts/power_breakdown.py --run build/signoff/mre_slice_eco-full \
        --netlist build/eco/mre_slice/final/mre_slice.v --level mre_slice \
        --macro-mw fakeregfile_128x64=4.0 --gated fakeregfile_128x64=wclk
    python3 scripts/power_breakdown.py --run build/signoff/mre_top_eco-full \
        --netlist build/eco/mre_top/final/mre_top.v --level mre_top \
        --macro-mw fakeregfile_128x64=4.0 --macro-mw fakeram_256x128=6.0

Power is the typical corner over the whole ``workload`` run, 61,620 cycles, of which 4,400 carry traffic
(the rest program the 1,024 groups over the register port and drain). Every figure that rests on the
memories' Liberty views is an estimate.

By group, mW
------------

=========================================  =========  =========
Group                                      Slice      Engine
=========================================  =========  =========
memories, Liberty                          49.52      27.92
memories, added by sign-off per instance   32.00      22.00
slices, their own runs (4 x 86.86)         \-         347.44
clock network with its gates               2.30       2.42
registers                                  2.57       1.41
combinational logic                        0.46       0.36
link buffers                               \-         0.10
total (sign-off's ``power_mw``)            86.86      401.62
=========================================  =========  =========

Each memory's Liberty power is 6.06 mW in a register file and 3.03 mW in the group table's RAM, 98% of it
on the clock pins: 1.345 pJ an edge, two edges a cycle, on every clock pin whether the port is enabled or
not. The engine counts each slice with its own run's 86.86 mW, and the slice's timing view carries no
power, so nothing is counted twice.

Leakage by threshold, cells only (the memories add 1.03 mW in the slice and 0.64 mW in the engine):
slice RVT 3 uW, LVT 8 uW, SLVT 62 uW; engine RVT 5 uW, LVT 4 uW, SLVT 47 uW.

By unit, mW
-----------

Registers, gates and memories go by their names; any other cell goes to the unit whose registers its
output reaches. The SEC-DED cells are those between a replay buffer's read data and the port's
registers, and those whose outputs reach only the replay buffer's write data.

==============================  =========  ======================  =========
Slice unit                      mW         Engine unit             mW
==============================  =========  ======================  =========
replay buffer, each port        10.19      count banks (four)      41.42
link state, each port           0.17-0.20  group table             9.40
prefetch buffer, each port      0.02-0.03  order FIFO              0.49
SEC-DED, each port              under 0.01 top retirement          0.26
coalescer                       0.40       register port           0.21
slice registers                 1.02       issue                   0.16
slice input                     0.03       link strip              0.10
clock tree                      2.11       ingress                 0.04
not reached by a register       0.10       clock tree              2.06
==============================  =========  ======================  =========

The memory figures include the 4.0 and 6.0 mW that sign-off adds to each instance.

Clock gating
------------

In the slice, 4,107 flip-flops are behind one of 290 clock gates and 1,684 are on the free tree, mostly
the slice registers' counters and the ports' pointers; in the engine 6,707 are behind 309 gates and 893
are free. No memory clock pin is gated (16 in the slice, 9 in the engine). Each gate's enable is high in
0.07% (order FIFO entries) to 7.2% (slice input) of the run's cycles in the slice and up to 10.3%
(register port staging) in the engine. The memories' enables are high in 2.7 to 5.0% of the cycles
(replay reads), 3.4 to 3.8% (replay writes), 3.5 to 4.0% (count banks) and 10.5% (group table).

Causes and estimates
--------------------

The causes, their estimates and the goal that they set are given in *Bise-MRE specification, Power*.
The memory clock estimates are each clock pin's half of its memory's internal power times the share of
cycles in which its enable is low (``estimate`` rows of the tables). The others were timed with release
1.1's activity on the release 1.2 layouts: the memory clock buffers' load and the thresholds (slice
0.11 and 0.03 mW, engine 0.09 and 0.03 mW).
