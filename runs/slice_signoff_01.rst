Slice sign-off
==============

The routed slice of slice_route_04's grid (each replay buffer with its own M5 straps at 2 um) was built
again from the placement through the clock tree, routing, fill and GDS, and the sign-off command ran every
check on it with ``signoff/mre_slice.toml``. The verdict is a pass.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Before the grid change, the same flow failed only the static drop, read at the supply node of replay
buffer 0, which one pair of the core's M5 straps crossed:

::

    FAIL  ir           fail drop/VDD: 0.93686 % (at most 0.6), 6.56 mV at gen_port[0].u_port.u_replay.u_macro

==============================  ===================  ===================
Figure                          slice_route_03       this run
==============================  ===================  ===================
Setup slack, SS                 +40.0 ps             +32.9 ps
Hold slack, FF                  +15.9 ps             +16.0 ps
Clock latency, SS (mean)        229.5 ps             226.1 ps
Clock skew                      18.0 ps              20.3 ps
Port register skew              10.3 ps              10.8 ps
Clock pin slew, TT              32.4 ps              35.5 ps
Static drop, VDD                0.937%               0.394% (2.76 mV)
Power                           89.3 mW              89.4 mW (81.6 mW in the replay buffers)
Cells placed                    33,388               33,192
Utilization                     56.3%                56.2%
Lines and branches covered                           99.5%, 98.5%
Mutants caught                  73% (slice's draw)   87% overall, 80% control
Router violations, DRC          0, 0                 0, 0
==============================  ===================  ===================

The run read the RTL of commit 58fe348, the layout scripts of commit 4c2aa46 and the testbench with the
reset checks of the egress data, which caught the mutants the earlier bench missed. It took 16 minutes on
8 cores. Timing through the replay buffers rests on their typical-only view with its 10% derate, so those
paths are estimates. The slice's figures are recorded in ``runs/signoff.csv``.

Not covered here: the slice in its four placed contexts at the top, flat timing across the levels and the
budget record.
