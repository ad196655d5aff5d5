power_02: release 1.2 at line rate
==================================

Release 1.2's power and IR drop were taken over the whole ``workload`` run, 61,620 cycles of which 4,400
carry traffic. The configurations ``signoff/mre_slice_power_line.toml`` and
``signoff/mre_top_power_line.toml`` are release 1.2's with the power window set to the run's
``window_start_ns`` and ``window_end_ns`` figures, 46,568.5 to 50,120.5 ns (3,552 ns, 3,996 cycles at one
write a cycle). ``make power-line-1.2`` runs their power and ir checks alone, on the release 1.2
databases of the working tree, whose final DEFs have the checksums of the release run (``release_12``).
Sign-off takes a slice's power into the engine only from a whole run of the slice, so the engine's
configuration gives each slice the 84.273 mW of the slice's own run in the window (``[power]
macro_mw``); without it the first engine run counted the slices at 0 mW (49.69 mW in all).

The tables by group and unit are ``power_12_line_slice.csv`` and ``power_12_line_top.csv``, written by
``scripts/power_breakdown.py`` as for ``power_01``, with ``--macro-mw mre_slice=84.273`` for the engine,
whose row "memories, added per instance" then also holds the four slices. Every figure that rests on the
memories' views is an estimate.

By group, mW
------------

=========================================  ===========  ===========  ===========  ===========
Group                                      Slice, run   Slice, rate  Engine, run  Engine, rate
=========================================  ===========  ===========  ===========  ===========
memories, Liberty                          26.15        37.69        1.87         15.97
memories, added by sign-off per instance   32.00        32.00        22.00        22.00
slices, their own runs                     \-           \-           253.36       337.09
clock network with its gates               2.19         3.32         2.32         2.83
registers                                  2.57         5.82         1.41         3.64
combinational logic                        0.43         5.44         0.32         3.92
link buffers                               \-           \-           0.10         1.33
total (sign-off's ``power_mw``)            63.34        84.27        281.39       386.78
=========================================  ===========  ===========  ===========  ===========

The whole-run columns are release 1.2's release run (``power_12_slice.csv``, ``power_12_top.csv``). At
line rate the combinational logic draws about twelve times and the registers twice as much, and the
memories' clock pins are enabled in about half of the cycles, so the slice draws 33% more and the engine
37% more.

Memory gates under traffic
--------------------------

Each gated clock pin charges 1.345 pJ an edge, two edges a cycle, 3.03 mW when it runs in every cycle.
In the window the replay buffers' write enables are high in 47 to 53% of the cycles, the count banks'
read and write enables in 48 to 53%, and the group table's enable in every cycle. The gates therefore
save 12.09 mW a slice under traffic, against 23.37 mW over the whole run, and 12.13 mW in the engine's
own memories, against 26.06 mW. With four slices the engine saves 60.5 mW at line rate, half of the
120.2 mW of the whole run.

IR drop
-------

=======================  ============  ============  ============  ============
Net, worst point         Slice, run    Slice, rate   Engine, run   Engine, rate
=======================  ============  ============  ============  ============
power per rail           63.34 mW      84.27 mW      281.39 mW     386.78 mW
drop                     2.02 mV       2.45 mV       10.34 mV      13.75 mV
drop against 0.7 V       0.29%         0.35%         1.48%         1.96%
share                    0.6%          0.6%          2.4%          2.4%
=======================  ============  ============  ============  ============

The engine's worst point is on VSS in ``u_slice3``'s area (480.1, 50.7 um), and its drop grows with the
slices' power: 10.33 mV x 84.27 / 63.34 = 13.74 mV, against 13.75 mV measured. Its worst VDD point is in
the bank channel (271.5, 131.0 um), 10.3 mV over the whole run and 11.1 mV at line rate. The slice's drop
grows by 21%, less than its power, because the 32 mW that sign-off adds to its memories is the same in
both windows. Both levels stay within their shares at line rate, so the grid needs no change.

::

    PASS  power        3 of 3 items passed, 567 s
            note: activity is counted from 46568.5 to 50120.5 ns of the run's 54718.9
    PASS  ir           2 of 2 items passed, 637 s
    figures: power_mw=84.273
    PASS  power        4 of 4 items passed, 360 s
    PASS  ir           2 of 2 items passed, 923 s
    figures: power_mw=386.78
