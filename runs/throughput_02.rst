Sustained throughput of retirement in issue order
=================================================

The performance model (``model/mre_perf.sv``) has a second mode, ``+architecture=2``, for the
design in which replay entries are freed at acknowledgement and writes retire in issue order, first
in each slice's order FIFO and then in the top order FIFO, with one decrement of the full count per
write. The mode is cycle by cycle: the registered ``ds_ready`` chain with the 6-cycle lead and the
room limit of 118 counted from ``ack_ptr``, the acknowledge register at the pins, the prefetch
buffer of 2 behind a one-cycle read, up to two retirements a cycle in each slice and at the top, the
registered ``dec_valid`` and its crossing register, the bank queues, set priority at the banks, and
free queues of 8 with the output register and their reserve. The first mode is unchanged and still
gives 0.7318 for run B at full partner readiness (seed 1).

The model checks every handle: a free of a handle not outstanding, a set on a non-zero count, a
decrement below zero, a slice retirement of an entry that its port has not acknowledged or that is
not the FIFO head, and a top retirement whose slices did not retire that handle with the write's
member count are errors, and after the drain every handle must be freed once per issue. A restart
read of an entry not yet written and a prefetch buffer overflow are errors too. Deliberately broken
copies (a handle freed twice, one port's count ignored, a sending read that ignores the prefetch
room, a restart 150 entries ahead) were each seen to fail.

Port restart
------------

The port follows the restart of the port RTL. There is no head buffer and no refill read. A retry
in the window on the ``ack_`` pins in cycle c is captured in the acknowledge register at edge c+1.
In cycle c+1 the port decides a read of ``ack_seq`` at the highest read-port priority, drops its
prefetch buffer and any landing read, and loads nothing into the egress register, so only the
descriptor already there leaves. The read is issued at edge c+2 and its data lands in cycle c+2.
At edge c+3 the egress register takes it when it is empty or its descriptor departs, so the resent
entry is on the ``eg_`` pins in cycle c+3. The read of ``ack_seq+1`` is decided in cycle c+2, and
every sending read that lands while the prefetch buffer is empty goes straight into the egress
register, so the resent entries follow one a cycle. A new descriptor bypasses the replay buffer
into the egress register only when the port has no backlog, no restart is pending and the egress
register is free. Entries are freed at acknowledgement.

``+turnaround=T`` moves the read decision to cycle c+T-2, so the resent entry is on the pins in
cycle c+T. T = 2 decides the read from the ``ack_`` pins in cycle c, and T = 4 and 5 add one and
two cycles after the acknowledge register. The other restart, when an acknowledgement in the window
lies past every entry taken for sending, takes the same path and did not occur in these runs.

A traced run (``+architecture=2 +trace=400 +cycles=400``, seed 1, port 0) shows the rule at every
retry, and the model measures the same pin-to-pin time on every resent entry of every run below
(mean, minimum and maximum equal to T). A retry with the egress register busy:

.. code-block:: text

   trace 2103 port 0: ack pins 1062 retry, ack register -, eg pins 1068 first, read 1070, egress next 1069, prefetch 0, backlog 3
   trace 2104 port 0: ack pins -, ack register 1062 retry, eg pins 1069 first, read 1062 restart, egress next -, prefetch 0, backlog 12
   trace 2105 port 0: ack pins -, ack register -, eg pins -, read 1063, egress next 1062, prefetch 0, backlog 11
   trace 2106 port 0: ack pins -, ack register -, eg pins 1062 resent, read 1064, egress next 1063, prefetch 0, backlog 10
   trace 2107 port 0: ack pins -, ack register -, eg pins 1063 resent, read 1065, egress next 1064, prefetch 0, backlog 10

Each line is one cycle. ``read`` is the read decided in that cycle and ``egress next`` the entry
that the egress register takes at the following edge.

Two partners
------------

The model and the testbench choose retries differently. The model draws the one-in-ten chance on
every first transmission and, when the draw falls on a descriptor that the partner discards while
it waits for a resend, keeps it for the next one that arrives in order. Exactly one first
transmission in ten is then retried, as the workload states. Its acknowledgements are due 2 to 8
cycles after arrival independently. The testbench draws only on first transmissions that arrive
in order, so a descriptor whose first transmission is discarded is never retried, and it never
lets an acknowledgement overtake an earlier one. ``+partner_tb=1`` selects the testbench's rules.

Results
-------

Seeds 1 to 5, 2,000 cycles of warm-up and 20,000 measured, one write offered every cycle, partners
always ready, ``+bank_queue=2``. The order FIFO depth is given for both the slice and the top
FIFOs (``+slice_fifo`` and ``+top_fifo``). Writes are given for the lowest seed and as the mean of
the five. Entries and FIFO maxima are the highest of the five seeds. ``in_ready`` low is the mean
fraction of cycles, and the cause is the one named by the model's counters. The read-port load is
the highest port and the mean of the seeds' port means. R is the mean number of cycles from the
first transmission of a retried descriptor to its resend on the pins.

.. list-table:: The model's partner, one first transmission in ten retried
   :header-rows: 1
   :widths: 6 7 14 11 11 16 11 6

   * - T
     - Order FIFOs
     - Writes a cycle, lowest (seed) / mean
     - Entries a port, max / p99.9
     - Slice / top FIFO max
     - ``in_ready`` low, cause
     - Read port, max / mean
     - R
   * - 2
     - 128
     - 0.9974 (1) / 0.9995
     - 68 / 54
     - 122 / 126
     - 0.0005, top FIFO
     - 0.760 / 0.588
     - 7.00
   * - 2
     - 192
     - 1.0000 / 1.0000
     - 72 / 56
     - 129 / 133
     - 0
     - 0.793 / 0.588
     - 7.00
   * - 2
     - 256
     - 1.0000 / 1.0000
     - 72 / 56
     - 129 / 133
     - 0
     - 0.793 / 0.588
     - 7.00
   * - 3
     - 128
     - 0.9703 (5) / 0.9849
     - 81 / 65
     - 127 / 128
     - 0.0152, top FIFO
     - 0.866 / 0.675
     - 7.99
   * - 3
     - 192
     - 0.9984 (5) / 0.9991
     - 105 / 87
     - 188 / 192
     - 0.0009, top FIFO
     - 0.898 / 0.702
     - 7.99
   * - 3
     - 256
     - 0.9978 (5) / 0.9995
     - 121 / 110
     - 230 / 234
     - 0.0005, port room
     - 0.915 / 0.704
     - 8.00
   * - 3
     - 512
     - 0.9978 (5) / 0.9995
     - 121 / 110
     - 230 / 234
     - 0.0005, port room
     - 0.915 / 0.704
     - 8.00
   * - 4
     - 128
     - 0.9340 (3) / 0.9403
     - 85 / 68
     - 128 / 128
     - 0.0597, top FIFO
     - 0.881 / 0.675
     - 8.99
   * - 4
     - 192
     - 0.9482 (4) / 0.9609
     - 118 / 104
     - 192 / 192
     - 0.0391, top FIFO
     - 0.908 / 0.716
     - 9.00
   * - 4
     - 256
     - 0.9574 (5) / 0.9705
     - 126 / 119
     - 250 / 255
     - 0.0295, port room
     - 0.944 / 0.738
     - 9.00

Order FIFOs of 512 are the model's capacity and stand for unlimited FIFOs here, since neither FIFO
came within its reserve of that depth. With the testbench's partner (``+partner_tb=1``) at T = 3
and FIFOs of 128 every seed carries 1.0000 writes a cycle, with at most 29 entries a port (p99.9
21), FIFO maxima of 51 and 55, no fall of ``in_ready``, a read-port load of 0.578 / 0.440 and
R = 8.76.

.. list-table:: Retries on the links, mean of five seeds
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Retries a first transmission
     - Retries a link word
     - Resent share of link words
     - Link words a port-cycle
   * - model's partner, T = 2, FIFOs 192
     - 0.1000
     - 0.0673
     - 0.327
     - 0.745
   * - model's partner, T = 3, FIFOs 128
     - 0.1003
     - 0.0631
     - 0.371
     - 0.786
   * - model's partner, T = 3, FIFOs 512
     - 0.1000
     - 0.0625
     - 0.375
     - 0.802
   * - model's partner, T = 4, FIFOs 256
     - 0.0998
     - 0.0614
     - 0.385
     - 0.792
   * - testbench's partner, T = 3, FIFOs 128
     - 0.0701
     - 0.0512
     - 0.269
     - 0.686

Runs of 100,000 measured cycles (``+cycles=100000``) on the same seeds show how far the 20,000-cycle
peaks are from bounds.

.. list-table:: The model's partner, 100,000 cycles
   :header-rows: 1
   :widths: 8 10 20 16 16

   * - T
     - Order FIFOs
     - Writes a cycle, lowest (seed) / mean
     - Entries a port, max / p99.9
     - Slice / top FIFO max
   * - 2
     - 144
     - 0.9995 (3) / 0.9998
     - 82 / 52
     - 139 / 144
   * - 2
     - 192
     - 0.9999 (3) / 1.0000
     - 104 / 53
     - 185 / 189
   * - 2
     - 256
     - 1.0000 / 1.0000
     - 118 / 77
     - 226 / 230
   * - 3
     - 512
     - 0.9964 (3) / 0.9980
     - 125 / 111
     - 250 / 255

Findings
--------

With the specified workload and the port restart as built, T = 3 falls short of one write a cycle.
With order FIFOs of 128 the lowest seed carries 0.9703 writes a cycle (3.0% short) and the mean is
0.9849. A retried port falls behind the other ports of its slice, and ``in_ready`` falls on the top
order FIFO (1.2% of cycles) and the slice order FIFOs. Deeper FIFOs close most of the gap, but at
256 entries and above the FIFOs no longer fill and the ports reach the room limit of 118 instead.
That limit is the link's. Each retry costs R = 8.0 egress slots at T = 3 (the partner's 2 to 8
cycles, 5 on average, plus T), so a port that stays backlogged needs 0.5 × (1 + 0.1 × 8) = 0.90 of
its link for 0.5 writes a cycle, and the bursts of resends then fill the 118 entries. Without a FIFO
limit T = 3 carries 0.9978 on the lowest seed of 20,000 cycles (0.22% short) and 0.9964 over
100,000 cycles (0.36% short). T = 4 (R = 9.0, 0.95 of the link) stays below 0.96 on the lowest
seed at every depth tried.

The partner's timing is fixed by the workload and the replay buffer holds 128 entries, so the
turnaround is the free term. T = 2 (R = 7.0, 0.85 of the link) carries 1.0 on every seed of
20,000 cycles with FIFOs of 192, and on every seed of 100,000 cycles with FIFOs of 256, where the
FIFO maxima reach 226 and 230 and one port reaches the room limit. T = 2 decides the retry read from
the ``ack_`` pins in the cycle they arrive, so the in-window compare and the read-port address must
fit behind the port links' input delay of 400 ps. That path has not been timed.

The read-port load with the model's partner is above the model's budget of 0.85 at T = 3 (0.866 to
0.915 at the worst port) and T = 4, and below it at T = 2 (0.760 to 0.793). The model's pass check
fails on it as well as on the writes. With the testbench's partner, which retries 7.0% of first
transmissions, T = 3 and FIFOs of 128 carry 1.0 with the FIFOs under 56 entries. T = 3, FIFOs of
128 and a bank queue of 2 are the defaults of the mode.

Decision
--------

The design takes T = 2, with the retry read started from the ``ack_`` pins, order FIFOs of 256 and
bank queues of 2, and the testbench's partner is brought to the workload's one first transmission
in ten. ``make refmodel`` runs that configuration with the model's own partner
(``+architecture=2 +turnaround=2 +slice_fifo=256 +top_fifo=256 +bank_queue=2``, seed 1): 1.0000
writes a cycle, read-port load 0.793 at the busiest port, and it passes.

First modelling pass
--------------------

The tables below were made by the first version of the mode, which no longer exists in the model.
It kept a 2-entry head buffer of the oldest unacknowledged entries, filled by refill reads at the
lowest read-port priority, and ``+turnaround=T`` applied only when the head entry was valid. When
it was not, the restart read the entry and the descriptor left two cycles later, T + 2 in all,
and a sending read landed in the prefetch buffer before the egress register. Each figure is the
worst of the five seeds (writes: lowest), except the read-port load.

.. list-table:: First pass, turnaround T, both partners
   :header-rows: 1
   :widths: 26 9 9 9 9 7 8 9 14

   * - Plusargs (with ``+architecture=2``)
     - Writes a cycle
     - Entries a port, max / p99.9
     - Slice order FIFO max
     - Top order FIFO max
     - Skew, writes
     - Head invalid
     - Bank queue max
     - Read port, max / mean
   * - ``+partner_tb=1 +turnaround=2``
     - 1.0000
     - 34 / 24
     - 64
     - 68
     - 55
     - 0.71
     - 2
     - 0.745 / 0.651
   * - ``+partner_tb=1 +turnaround=3``
     - 1.0000
     - 53 / 34
     - 87
     - 91
     - 77
     - 0.61
     - 2
     - 0.801 / 0.688
   * - ``+partner_tb=1 +turnaround=4``
     - 1.0000
     - 61 / 44
     - 119
     - 123
     - 112
     - 0.51
     - 2
     - 0.845 / 0.723
   * - ``+partner_tb=1 +turnaround=5``
     - 1.0000
     - 62 / 46
     - 112
     - 116
     - 105
     - 0.33
     - 2
     - 0.873 / 0.749
   * - ``+turnaround=2``
     - 0.9401
     - 80 / 67
     - 128
     - 128
     - 125
     - 0.77
     - 2
     - 0.944 / 0.760
   * - ``+turnaround=3``
     - 0.8861
     - 85 / 70
     - 128
     - 128
     - 125
     - 0.71
     - 2
     - 0.925 / 0.745
   * - ``+turnaround=4``
     - 0.8340
     - 81 / 71
     - 128
     - 128
     - 127
     - 0.64
     - 2
     - 0.961 / 0.733
   * - ``+turnaround=5``
     - 0.8247
     - 86 / 70
     - 128
     - 128
     - 127
     - 0.31
     - 2
     - 0.915 / 0.722
   * - ``+turnaround=2 +slice_fifo=512 +top_fifo=512 +bank_queue=8``
     - 0.9594
     - 126 / 119
     - 265
     - 269
     - 256
     - 0.83
     - 4
     - 0.969 / 0.825

"Head invalid" is the fraction of restarts that found the head entry invalid. The skew is the
largest difference, in the slice's writes, between the oldest unacknowledged write of the fastest
and of the slowest port of a slice. With ``+partner_tb=1`` the model's pass check holds at T = 2
and 3 on all seeds, and fails at T = 4 on one seed and at T = 5 on four, on the read-port budget of
0.85 alone.

.. list-table:: First pass, depths at T = 3, ``+partner_tb=1``
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Plusargs (with ``+architecture=2 +partner_tb=1``)
     - Writes, lowest seed
     - Slice order FIFO max
     - Top order FIFO max
     - Bank queue max
   * - ``+slice_fifo=96 +top_fifo=96``
     - 0.9988 (seed 4)
     - 92
     - 94
     - 2
   * - ``+slice_fifo=112 +top_fifo=112``
     - 1.0000
     - 87
     - 91
     - 2
   * - ``+slice_fifo=128 +top_fifo=128`` (default)
     - 1.0000
     - 87
     - 91
     - 2
   * - ``+slice_fifo=192 +top_fifo=192``, also 256
     - 1.0000
     - 87
     - 91
     - 2
   * - ``+bank_queue=1``
     - 1.0000
     - 87
     - 91
     - 1
   * - ``+bank_queue=4``, also 8
     - 1.0000
     - 87
     - 91
     - 3
   * - ``+head_depth=0`` (no head buffer)
     - 1.0000
     - 96
     - 101
     - 2
   * - ``+refill_first=1`` (refill before sending reads)
     - 0.9334
     - 128
     - 128
     - 2

In that pass the testbench's partner carried 1.0 at every T from 2 to 5, and the model's partner
gave at best 0.9594 (T = 2, FIFOs of 512). The head buffer rarely served its restart, and 61% of
restarts at T = 3 fell back to the slower read, so those figures rest on an effective turnaround of
up to T + 2 and do not describe the port restart above.

Unchecked
---------

Which partner matches the link partners of the switch has not been settled. The model's partner
puts its acknowledgement on the pins in the cycle it is due, where the testbench's registers it
once more. The model loads nothing into the egress register at the edge after the restart
decision. The RTL has not been compared on that edge, and a descriptor loaded there would be
discarded by the partner in either case. Partners that are not always ready, double errors and poison, the register port and the
reset clear were not run. Runs of 20,000 or 100,000 cycles on five seeds do not bound the FIFO and
entry peaks, and the 100,000-cycle runs at T = 2 reach higher peaks than the 20,000-cycle runs.
The first mode with its default sizes accepts no write in the measured cycles (``in_ready`` stays
low), also with the model as last committed and the current package. The cause was not examined.
