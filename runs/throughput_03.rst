Sustained throughput of the second architecture's RTL
=====================================================

The ``workload`` testbench run of the second architecture's RTL (commit 1972c2e, Verilator, seed 1)
accepts 1.0000 writes a cycle, with every handle freed exactly once and in the order the writes were
taken. On the way there the run's link partner and group table were found to differ from the
specified workload in three ways, each of which is now corrected in the testbench.

=========================================================  ================  ===========
Testbench                                                  writes a cycle    retry share
=========================================================  ================  ===========
first architecture's RTL, old partner, 32 groups           0.4783            about 0.07
turnaround 3 (port before the retry read from the pins)    0.9060            about 0.07
turnaround 2, old partner, 32 groups                       1.0000            about 0.07
partner retries one first transmission in ten              0.7342            0.1024
partner draws each delay on its own                        0.8423            0.1006
all 1,024 groups programmed                                1.0000            0.1003
=========================================================  ================  ===========

Causes
------

* The partner drew the one-in-ten chance only on first transmissions that arrived in order. A
  descriptor whose first transmission it discarded while waiting for a resend was never eligible, so
  about 7% of first transmissions were retried. It now keeps such a draw for the next first
  transmission that arrives in order, as the performance model's partner does.
* The partner scheduled each acknowledgement and retry request at the later of its own draw and the
  one before, so none overtook an earlier one, and it added one cycle to every draw. While a port
  streams, that pushed the delays to a mean of 6.67 cycles (3 to 9). The workload acknowledges each
  descriptor 2 to 8 cycles after it arrives, cumulatively, so each delay is now drawn on its own and
  the link carries the highest due number each cycle. A retry request now comes 4.97 cycles after the
  lost descriptor on average, and each retry costs R = 7.0 egress slots, as the model has it.
* The run programmed 32 random groups, so by chance one port was a member of 23 of them and received
  0.70 of the writes, which needs 0.70 x (1 + 0.1 x 7) = 1.2 of its link. The workload takes each
  port with probability one half, so the run now programs all 1,024 groups and draws each write's
  group among them. The busiest port then receives 0.5337 of the writes.

::

    FIGURE writes_per_cycle 1.0000
    FIGURE retry_share 0.1003
    FIGURE port_share_max 0.5337
    FIGURE ack_delay_mean 4.17
    FIGURE retry_delay_mean 4.97
    FIGURE retry_turnaround_cycles 2

The busiest port held at most 40 unacknowledged entries and slice 0's order FIFO at most 67 writes in
the window. Programming the 1,024 groups through the register port takes 44.6 us of simulated time,
and all nine runs take 27.6 s together.

Unchecked
---------

One seed. The share of the busiest port is reported, not bounded by the run. The margin against the
ports' room limit is wide here (40 of 118), narrower in the performance model's longer runs (118 at
most over 100,000 cycles, ``runs/throughput_02.rst``).
