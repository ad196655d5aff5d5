release_13: release 1.3 sign-off
================================

Release 1.3's design, flow and checks are those of commit 7d5b2ff, which holds the record of the
configurations ``mre_slice_spare`` and ``mre_top_spare``. A clean clone of it, with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--release``: it rebuilt release 1.0 from the RTL to GDS, release 1.1's
ECO on it, the power rounds of release 1.2 and the spare round of release 1.3 on those, signed off the
release 1.3 configurations with the release bars and ran every own check on the release 1.3 databases
(exit status 0; 3 h 20 min, beside the runs below). The record itself came from ``--record`` runs of the same configurations in the
working tree of commit 7900897, whose spare round, flow and checks are those of 7d5b2ff.

Sign-off
--------

The release run, as printed::

    PASS  mutants      2 of 2 items passed, 2447 s
            note: survivor 8 (all): rtl/mre_slice.sv:47: north_data_rst_n stuck at 1
            note: survivor 91 (control): rtl/mre_port.sv:354: gen_port[0].u_port.rst_n stuck at 1 in 'if (!rst_n) 
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS mre_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1739 s
            note: survivor 6 (all): rtl/mre_issue.sv:84: u_reg_port.u_request_sync.rst_n stuck at 0 in '!rst_n', i
            note: survivor 18 (all): rtl/mre_sram_1rw_256x128.sv:21: u_group_table.u_sram.u_gate.enable stuck at 1
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS mre_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

Both configurations passed every check that applies, with every recorded figure within its bar. The
goals held: slice ``power_mw`` 84.2757 mW (at most 84.301), engine 386.793 mW (at most 386.911), cells
added 552 and 1,932 (each exactly its plan), removed, moved and resized 0 at both levels. At a release the
benches of their own do not count: slice mutants 96.7% and 95%, engine 93.3% and 100%; lines 100% at both
levels and branches 99.3% (the ``DISCARD`` saturation branch in the slice).

Spares
------

======================================  ==============  ==============
Figure                                  Slice           Engine
======================================  ==============  ==============
islands                                 8               28
spares and tie cells                    496 and 56      1,736 and 196
cells added (goal, min and max)         552             1,932
cells removed, moved, resized           0, 0, 0         0, 0, 0
tie nets routed                         56              196
spare area                              79.4 um2        278.0 um2
leakage, TT and SS                      0.04, 0.55 uW   0.14, 1.91 uW
utilization of the core, sign-off       57.97%          52.79%
worst reach, any kind                   42.6 um (50)    40.0 um (50)
======================================  ==============  ==============

The engine's figures are its own islands, without the four slices; counted with them it holds 3,940
cells of spares and ties. Area and leakage are those of *Bise-MRE specification*, Spare cells, Cost.

Power and IR drop at line rate
------------------------------

Both releases in the traffic window of the ``workload`` run (46,568.5 to 50,120.5 ns, 3,996 cycles), by
group, mW (``scripts/power_breakdown.py``: ``power_12_line_slice.csv``, ``power_12_line_top.csv``,
``power_13_line_slice.csv``, ``power_13_line_top.csv``). Release 1.2's come from ``make power-line-1.2``,
which the release clone ran again on its own release 1.2 databases with the same figures (slice 84.273 mW
and 2.447 mV, engine 386.781 mW and 13.748 mV).

=========================================  ===========  ===========  ===========  ===========
Group                                      Slice 1.2    Slice 1.3    Engine 1.2   Engine 1.3
=========================================  ===========  ===========  ===========  ===========
memories, Liberty                          37.694       37.694       15.973       15.973
memories, added by sign-off per instance   32.000       32.000       22.000       22.000
slices, their own runs in the window       \-           \-           337.092      337.120
clock network with its gates               3.320        3.321        2.828        2.829
registers                                  5.820        5.820        3.636        3.636
combinational logic (spares included)      5.438        5.440        3.924        3.925
link buffers                               0.001        0.001        1.328        1.328
total (sign-off's ``power_mw``)            84.2727      84.2757      386.781      386.793
goal                                                    84.301                    386.911
=========================================  ===========  ===========  ===========  ===========

The slice draws 3.0 uW more and the engine 12 uW more, of which 4 x 3.0 uW is its slices. The spares'
own leakage is 0.04 uW a slice and 0.14 uW in the engine's area, and their inputs never switch. The rest is
the switching of nets beside the new tie wires, whose coupling capacitance now loads them: sign-off's
extraction gives the tie nets 49.9 fF of coupling a slice and 34.7 fF in the engine, which would cost at
most 27.5 and 19.1 uW were every neighbour a clock. The goals are release 1.2's line-rate figure plus the
spares' leakage plus that bound (*Bise-MRE specification*, Power, Line rate). Against release 1.2's
figure plus the leakage alone (84.2728 and 386.7817 mW) the slice is 3.0 uW and the engine 11 uW over.

Over the whole run (``make power-run-1.3``, the same databases without the window, each slice at its own
whole run of 63.343 mW), release 1.3 draws what release 1.2 did at both levels:

=======================  ============  ============  ============  ============
Figure                   Slice, run    Slice, rate   Engine, run   Engine, rate
=======================  ============  ============  ============  ============
power, release 1.2       63.343 mW     84.273 mW     281.39 mW     386.78 mW
power, release 1.3       63.343 mW     84.276 mW     281.39 mW     386.79 mW
drop, release 1.2        2.02 mV       2.45 mV       10.34 mV      13.75 mV
drop, release 1.3        2.14 mV       2.45 mV       10.34 mV      13.75 mV
against 0.7 V, 1.3       0.306%        0.350%        1.477%        1.964%
share                    0.6%          0.6%          2.4%          2.4%
=======================  ============  ============  ============  ============

Both levels meet their shares at line rate, so the grid is unchanged. The line-rate drop of each level is
that of release 1.2 (slice 2.447 mV on VSS at ``gen_port[6]``'s replay buffer, engine 13.749 mV), as the
specification derives it from the power per rail. The one move is local, in the slice's whole run: the worst
VDD node is now the M1 rail at (90.37, 76.95) um, 2.143 mV against 2.02 mV for the worst node of release
1.2. Between release 1.2's and 1.3's line-rate runs the VDD drop changes by at most 0.36 mV at any node,
only along that rail from x = 90.3 to 91.3 um (more drop) and the rail at y = 83.97 um (0.17 to 0.22 mV
less), and by 0.00003 mV on average. The special wiring within 5 um of that place is the same in both
DEFs, no spare lies within 3.5 um of it, and the spares draw no current. The cause is not found; it is
listed open.

Timing against release 1.2
--------------------------

===============================  ==============  ==============  ==============  ==============
Worst slack, sign-off            Slice 1.2       Slice 1.3       Engine 1.2      Engine 1.3
===============================  ==============  ==============  ==============  ==============
setup, all modes and corners     +20.622 ps      +20.613 ps      +6.827 ps       +5.092 ps
hold, all modes and corners      +5.327 ps       +5.948 ps       +9.892 ps       +10.182 ps
flat, setup and hold             \-              \-              +9.4, +6.6 ps   +9.1, +6.5 ps
===============================  ==============  ==============  ==============  ==============

Every figure moved by less than 1 ps but the engine's setup, which is 1.735 ps less. Its worst path is the
same (``ack_seq[217]`` through its link buffer to ``u_slice3``) with the same delays; what moved is the
port budget's reference. The engine's SDC counts the port budgets from the register whose clock arrival,
midway between early and late, is nearest the mean of all registers (*Bise-MRE specification*, Timing
budgets; the sign-off helper's ``at_mean_arrival``). ``make port-reference-1.3`` finds it at the slow
corner in both databases (``scripts/port_reference.tcl``, which chose the register that sign-off's own
constraints name in the 1.3 run):

==========================================  ===============================  ===============================
Figure                                      Release 1.2                      Release 1.3
==========================================  ===============================  ===============================
mean clock arrival of 7,513 registers       407.596 ps                       407.629 ps
chosen reference                            ``g_entry[53].odd_word[4]``      ``g_entry[17].even_word[8]``
``g_entry[53].odd_word[4]``, early/late     376.96 / 438.24 ps               376.98 / 438.27 ps
``g_entry[17].even_word[8]``, early/late    375.14 / 439.92 ps               375.24 / 440.02 ps
==========================================  ===============================  ===============================

Both are registers of ``u_retire``, the engine's retirement.

The clock tree keeps its cells and wires; its mean arrival moved by 0.033 ps on the extraction of the layout
with the new tie wires (not traced net by net), and a register 0.0002 ps from the new mean replaced one
0.0042 ps from it. Both lie on the mean, but the new one's early and late arrivals are 3.5 ps further apart, so its late arrival, from which the inputs' maximum delay counts, is
1.75 ps later; the ``ack_`` inputs to the slices lose that much, and their setup slack with it. The ports'
window is as wide as before, against a reference that the SDC takes as it always has, so the move is kept
and not mended.

Own checks
----------

==============================  ==========================================================================
Check                           Result (release run)
==============================  ==========================================================================
spares                          both levels as the plan places and ties them; worst reach 42.6 um (slice,
                                ``oai22``) and 40.0 um (engine, ``inv`` and ``buf``) of 50; the plan's
                                bound on the release 1.2 placement 49.3 and 49.9 um; each of the four
                                faults fails as it must
clock insertion                 slice 220.1 ps, engine 418.8 ps at the slow corner (350 and 595 ps)
SLVT                            slice 9.0% of 30,997 cells, engine 2.4% of 35,903
scan shift, reset run           4 and 20 chains shift end to end (the spare flip-flops outside them); no
                                control output unknown after reset; every fault of the check fails
flat timing                     setup +9.1 ps (``u_slice3``, an ``ack_`` path to ``u_retire.acked``), hold
                                +6.5 ps, both modes and corners (``flat_timing_08.csv``)
budget record                   9,396 pin checks, 0 over budget (``budget_record_08.txt``)
engine in test mode             2 of 2 runs pass; with the group table's enable tied high both fail
benches of their own            DISCARD saturation and memory gates pass in the simulator
==============================  ==========================================================================

Release 1.2's engine SLVT share, given as 2.2% in ``release_12``, reads 2.6% (870 of 33,971 cells) when
the same check runs on the release 1.2 database of this clone; 1.3 adds 1,932 RVT cells and keeps the 870.

Not run
-------

The engine's survivor 18 stays as in release 1.2: the test-mode bench (``make bench-test-mode``) catches it,
but at a release only the design's own bench counts, so the release figure is 93.3%. Survivor 6 is proved
equivalent (``tests/cases/equivalent_mutants.rst``, Mutant 6); the slice's survivors 8 and 91 are the two
of ``tests/cases/slice_reset_proof.rst``.

A fix that uses the spares has not been made: the plan's ECO steps (cutting a tie, joining a clock leaf,
stitching a used flip-flop into a chain) are written but not run. ``make -k handoff check-handoff check-handoff-model`` in the release clone built the
release 1.3 views and passed: all 12 SDC sets match sign-off within 1 ps at every endpoint, and all six
timing models match their netlists (their fault targets were not run).
