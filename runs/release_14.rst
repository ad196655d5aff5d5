release_14: release 1.4 sign-off
================================

Release 1.4's design, flow and checks are those of commit 6612d11, which holds the record of
``mre_top_lockup``. The record came from ``signoff run signoff/mre_top_lockup.toml --record`` in the working
tree of commit bdd9a69 (SIGNOFF PASS, 30 checks, the record itself not yet judged).

A clean clone of commit cbe126c, with an empty build folder, ran ``make lockup-top spare-slice`` and the
release 1.3 slice's sign-off with the release bars (``SIGNOFF_FLAGS=--release``): it rebuilt release 1.0 from
the RTL to GDS, release 1.1's ECO on it, the power rounds of release 1.2, the spare round of release 1.3 and
the lock-up round of release 1.4. The clone was then brought to 6612d11, whose commits after cbe126c add the
``shift-hops`` target and its script, the record and run records, and change nothing that the build or
sign-off reads but the record; ``make signoff SIGNOFF_FLAGS=--release`` then signed off ``mre_top_lockup``
with the release bars and ran every own check on the release 1.4 databases (exit status 0, 55 min 34 s).

Sign-off
--------

As printed in the clone::

    PASS  mutants      2 of 2 items passed, 1313 s
            note: survivor 8 (all): build/power/src/rtl/mre_slice.sv:47: north_data_rst_n stuck at 1
            note: survivor 91 (control): build/power/src/rtl/mre_port.sv:354: gen_port[0].u_port.rst_n stuck at 1
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS mre_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 242 s
    PASS  mutants      2 of 2 items passed, 1573 s
            note: survivor 6 (all): build/power/src/rtl/mre_issue.sv:84: u_reg_port.u_request_sync.rst_n stuck at 0
            note: survivor 18 (all): build/power/src/rtl/mre_sram_1rw_256x128.sv:21: u_group_table.u_sram.u_gate.enable
    PASS  slack        42 of 42 items passed, 1646 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS mre_top_lockup: 31 passed; not applicable: antenna, rebuilt, faults

Both configurations passed every check that applies, and every recorded figure was within its bar. The
engine's goals held: ``power_mw`` 386.793 mW at line rate (at most 386.911, release 1.3's goal), one cell
added, none removed, moved or resized. The frozen check against release 1.3 allowed the latch as one change
of the clock tree. Structure lists one latch (``u_lockup_scan16``).

=============================================  ======================  ======================
Figure                                         ``mre_slice_spare``     ``mre_top_lockup``
=============================================  ======================  ======================
setup slack, worst (func, SS)                  +20.613 ps              +5.092 ps
hold slack, worst                              +5.948 ps (FF)          +10.182 ps (FF)
shift, setup at SS and hold at FF and SS       +5,580.5, +5.9, +33.1   +430.9, +10.2, +40.5
power at line rate, static drop                84.276 mW, 0.350%       386.793 mW, 1.964%
utilisation of the core                        57.97%                  52.79%
mutants caught, all / control (release)        96.7% / 95%             93.3% / 100%
=============================================  ======================  ======================

Chain 16 in shift, from sign-off's timing reports of the engine (``timing/shift/*/sta.tsv``): the scan input
after the lock-up latch, ``u_bank0.g_free[0].entry[3]``, meets hold by 4,789.3 ps (FF) and 4,690.3 ps (SS),
and the first ``reg_clk`` flip-flop's, ``u_reg_port.staged_write``, by 203.4 ps (FF), 348.0 ps (SS) and
254.9 ps (TT). Release 1.3's engine, timed with the same constraints, misses the first by 198.7 ps (FF) and
287.3 ps (SS) (``lockup_01``).

Own checks
----------

From the same run (``make own-checks-lockup``):

::

    pass  insertion: 220.1 ps at the slow corner, at most 350 ps (mean 208.8 ps)
    pass  insertion: 418.8 ps at the slow corner, at most 595 ps (mean 407.5 ps)
    pass  slvt: 9.0% of 30997 cells (RVT 24388, LVT 3822, SLVT 2787; at most 28.0%)
    pass  slvt: 2.4% of 35904 cells (RVT 33905, LVT 1129, SLVT 870; at most 28.0%)
    PASS mre_slice: 4 chains shift end to end
    PASS mre_top: 20 chains shift end to end
    PASS mre_slice: no control output unknown after reset
    PASS mre_top: no control output unknown after reset
    14 passed, 0 failed                                  (netlist faults, lockup_high among them)
    budget record: 9396 pin checks, 0 over budget, 0 untimed (extracted wires)
    8 passed, 0 failed                                   (flat timing faults)
    fault moved / open / output / memory: caught          (spare check, the engine's spares unchanged)
    shift: the hold exception names 46 D pins
    shift: hold through u_bank0.g_free[0].entry[3]$_DFF_P_/SI starts at u_lockup_scan16/Q on reg_clk
    scan_en_low and clock_exception: caught

Flat timing of the release 1.4 engine with four release 1.3 slices: setup +9.1 ps (func, SS) and +430.8 ps
(shift, SS), hold +6.5 ps (FF) in both modes, the same as ``flat_timing_09.csv`` of the working tree.

Hand-off
--------

``make handoff check-handoff check-handoff-model`` and the three hand-off fault targets ran in the working
tree of commit 6612d11 on the same databases, not in the clone: all 12 SDC sets equal sign-off's slack at
every endpoint within 1 ps, the six timing models pass their check, and each fault target fails as it must.
The engine's shift SDCs hold one hold exception, from ``reg_clk`` to the 46 D pins, and no exception between
the two clocks.
