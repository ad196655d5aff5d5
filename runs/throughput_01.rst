Sustained throughput with one retry in ten
==========================================

The workload run of the testbench accepts 0.478 writes a cycle (Verilator, seed 1, RTL of commit 58fe348),
against the target of one. Every run passes its checks, and every handle is freed exactly once, so the loss
is throughput alone. The performance model (``model/mre_perf.sv``) was run to find the cause before any RTL
change.

::

    test=workload        pass    2.5 s  FIGURE writes_per_cycle 0.4783
    test=retry           pass    2.1 s  FIGURE retry_descriptors_per_cycle 1.000

Cause
-----

A go-back-N retry puts its port 10 to 40 cycles behind the others. The retirements of one handle then
reach the coalescer and the decrement merge at times too far apart to merge, so a write costs about 4.5
count-bank updates where the banks have room for 3 (one set and three decrements a write over four banks).
The banks saturate, the queues back up to ``ds_ready`` and ``in_ready`` falls. Larger queues alone do not
cure it: with pools of 500 the model stays at 0.73.

=====================================================  ==========================================  ======
Run (model, seed 1, 20,000 cycles)                     Plusargs                                    Writes
=====================================================  ==========================================  ======
plan, pools of 500, partners always ready              ``+ready_percent=100 +coalesce_depth=500``  0.732
                                                       ``+merge_depth=500``
plan, no retries                                       ``+retry_per_mille=0``                      1.000
retirement in slice order, merge queues of 500         ``+slice_inorder=1 +merge_depth=500``       0.846
                                                       ``+ready_percent=100``
both in-order options, deep queues                     ``+slice_inorder=1 +top_inorder=1``         0.856
                                                       ``+slice_fifo=256 +top_fifo=256``
                                                       ``+slice_queue=128 +ready_percent=100``
the same with retries requested 2 cycles after arrival ``+retry_min=2 +retry_max=2``               0.990
=====================================================  ==========================================  ======

Retirement in slice order keeps a FIFO of each slice's descriptors with their member masks and retires the
head once every member has acknowledged it, with one decrement of the slice's member count. It cuts the
decrement words to one a slice and write (4.05 retirements a word against 1.46), and the banks are no
longer the limit. What then limits the run is the link: each retry sends about six descriptors again, and
ports whose retirement waits on a slower member fill their replay buffers to the ``ds_ready`` reserve.
With the specified retry timing the model does not pass 0.92 even with unlimited queues.

Decision
--------

The architecture of the plan stays for this netlist, and the target stands open with its figure. Retirement
in slice order changes the architecture (the handle windows and per-port retirement reads go), so it needs
the same review as the plan before its RTL is written. It is recorded in the specification as a proposal.

Unchecked
---------

The model figures rest mostly on seed 1, and the runs with retries are chaotic, moving by about 0.005 for
one step of a queue depth. The testbench's workload window is 4,000 cycles.
