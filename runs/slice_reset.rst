Slice reset tree and the sign-off aim
=====================================

rst_n reaches the synchronous resets of every flip-flop of the slice, about 5,700 sinks, with a budget of
500 ps at the pin, which leaves 359 ps less setup for the buffer tree and the reset gating. In plain
timing its slack was +7.3 ps in slice_place_06 and +37.6 ps in slice_place_07. The router can also aim
its timing and repairs at what sign-off will read (a factor of 1.04 on data and coupling between wires).
Read that way, slice_place_06 failed on the reset alone:

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_coalescer.gen_lane[2].stored[17]$_SDFFE_PP0P_
                          500.0  500.0 v input external delay
                           67.1  600.1 ^ rebuffer3656/Y (INVx2_ASAP7_75t_SL)
                           25.1  694.5 v rebuffer2306/Y (BUFx12f_ASAP7_75t_SL)
                           57.7  781.0 v _42227_/Y (OA211x2_ASAP7_75t_SL)
                                 -11.6   slack (VIOLATED)

Trial
-----

A copy of the RTL of slice_place_07 registered rst_n once in ``mre_slice`` for each unit (input stage,
each of the eight ports, coalescer, registers) and reset the unit from its flop. A copy with
``PREFETCH_DEPTH`` 3, whose registered room check takes ``eg_ready`` off the read decision, was placed
too.

===========================  ================  ================  ================
Figure                       slice_place_07    reset registered  prefetch depth 3
===========================  ================  ================  ================
Worst slack, plain           +30.1 ps          +37.3 ps          +5.0 ps
Worst slack, sign-off aim    +12.8 ps          +11.8 ps          -15.0 ps
Reset path, sign-off aim     +20.7 ps          off the list      -15.0 ps
SLVT share, sign-off aim     21.7%             18.7%             18.9%
Utilization, plain           54.9%             55.4%             57.1%
===========================  ================  ================  ================

The depth 3 copy was placed from the RTL of slice_place_06, before the coalescer changed, so its row
compares with slice_place_06_aim (-11.6 ps).

Cause and fix
-------------

The reset's slack is set by how the placer happens to spread its 5,700 sinks, so it swings by 30 ps
from run to run, and under the sign-off aim it was the only failing path. Registering it in the slice
takes it off the critical paths for 11 flip-flops more and one cycle more of reset latency inside the
slice. That change is advised to the RTL, and the specification has to state the extra cycle. Prefetch
depth 3 costs 2 points of utilization and gains nothing, so depth 2 stays.

Unchecked
---------

The aim's reading is the router's forecast, not a sign-off run. The trials used one placement seed each.
