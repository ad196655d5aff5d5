release_12: release 1.2 sign-off
==================================

Release 1.2's design, flow and checks are those of commit 4336354. Two clean clones of it, each with an
empty build folder, ran ``make signoff`` side by side: one with ``SIGNOFF_FLAGS=--record``, the other
with ``SIGNOFF_FLAGS=--release``. Each rebuilt release 1.0 from the RTL to GDS, release 1.1's ECO on it
and the rounds of release 1.2 on those, signed off the release 1.2 configurations and ran every own check
(each ended with exit status 0). Both clones built the same databases: the final DEFs of releases 1.0,
1.1 and 1.2 at both levels have the same checksums in both clones and in the working tree from which the
figures of ``power_eco_01`` came. The record run wrote
``runs/signoff.csv`` unchanged, so commit 4336354 already holds the record, and the release bars ran
against it.

Commit 4336354 mends the build itself: the 1.2 rounds' thread count (six) was a target-specific
variable that make passed down to the prerequisites, so a clean ``make signoff`` had begun to lay out
release 1.0 at six threads instead of the eight it was released at. That first clean run was stopped in
the 1.0 placement and started again on the mended commit.

Sign-off
--------

The release run (``--release``), as printed::

    SIGNOFF PASS mre_slice_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       28 of 28 items passed
    SIGNOFF PASS mre_top_power: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  levels       1 of 1 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       29 of 29 items passed
    PASS  mutants      2 of 2 items passed
        note: survivor 6 (all): build/power/src/rtl/mre_issue.sv:84: ... in the logic of
              u_issue.g_slice[1].u_gate.enable
        note: survivor 18 (all): build/power/src/rtl/mre_sram_1rw_256x128.sv:21:
              u_group_table.u_sram.u_gate.enable stuck at 1 at pin ce_in of u_group_table.u_sram.u_macro

The record run (``--record``) gave ``SIGNOFF PASS mre_slice_power: 29 passed`` and ``SIGNOFF PASS
mre_top_power: 30 passed`` (record not applicable), with the same figures. Every recorded figure matched
at the release, most of them exactly (slice setup +20.6 ps and hold +5.3 ps, engine setup +6.8 ps and
hold +9.9 ps, power 63.343 and 281.39 mW). The goals of both configurations passed: slice power 63.343
mW (at most 63.4), cells added 8, resized 4,077, removed and moved 0; engine 281.39 mW (at most 281.5),
added 73, resized 3,412, removed and moved 0. At a release the benches of their own do not count, and
the figures by the design's own bench alone held: slice lines 100% and branches 99.3% (the ``DISCARD``
saturation branch is the one left), engine 100% and 99.3%, mutants slice 96.7% and 95%, engine 93.3% and
100%.

Power by group, mW, release 1.1 (``release_11``) and release 1.2, with ``scripts/power_breakdown.py``
(``power_12_slice.csv``, ``power_12_top.csv``):

=========================================  =========  =========  =========  =========
Group                                      Slice 1.1  Slice 1.2  Engine 1.1 Engine 1.2
=========================================  =========  =========  =========  =========
memories, Liberty                          49.52      26.15      27.92      1.87
memories, added by sign-off                32.00      32.00      22.00      22.00
slices, their own runs                     \-         \-         347.44     253.37
clock network with its gates               2.30       2.19       2.42       2.32
registers                                  2.57       2.57       1.41       1.41
combinational logic                        0.46       0.43       0.36       0.32
link buffers                               \-         \-         0.10       0.10
total                                      86.86      63.34      401.62     281.39
goal                                                  63.4                  281.5
=========================================  =========  =========  =========  =========

Other figures of both levels, from the same runs:

===============================  ================================  ================================
Figure                           Slice                             Engine
===============================  ================================  ================================
setup, worst of modes, SS        +20.6 ps (release 1.1: +18.5)     +6.8 ps (+6.1)
hold, worst of modes, SS and FF  +5.3 ps (+6.3)                    +9.9 ps (+9.3)
static IR drop, worse rail       0.29% (0.40%)                     1.48% (2.02%)
mutants, all and control         96.7% and 95%                     93.3% and 100%
coverage, lines and branches     100% and 100% (99.3% by the       100% and 99.3%
                                 main bench alone)
cells added, resized             8, 4,077                          73, 3,412
synthesis                        24,298 cells                      15,585 cells
===============================  ================================  ================================

The slice's survivors are the two proved equivalent in release 1.0 (``tests/cases/slice_reset_proof.rst``).
The engine's are one of those of ``tests/cases/equivalent_mutants.rst`` and one new one: the group table
RAM's ``ce_in`` tied high. With the clock gate enabled by the same signal, ``ce_in`` matters only at an edge
that the gate passes with its enable low, which happens only with the test enable high; the memory gate
bench catches the change on the wrapper (tied high, it fails at cycle 538 with the test enable high), but
the mutant check mutates the flattened engine, which no bench of its own instantiates.

Own checks
----------

==============================  ==========================================================================
Check                           Result
==============================  ==========================================================================
clock insertion                 slice 220.1 ps, engine 418.8 ps at the slow corner (350 and 595 ps)
SLVT                            slice 9.2% of 30,445 cells, engine 2.2% of 33,971
scan shift, reset run           every chain of both levels; no control output unknown after reset
flat timing                     setup +9.4 ps (``u_slice3``, an ``ack_`` path to ``u_retire.acked``), hold
                                +6.6 ps, both modes and corners (``flat_timing_07.csv``)
budget record                   9,396 pin checks, 0 over budget (``budget_record_07.txt``)
wrapper proofs                  three wrappers equal to release 1.1's; the fault target fails as it must
benches of their own            DISCARD saturation and memory gates pass in the simulator
==============================  ==========================================================================

Hand-off
--------

``make handoff``, then ``make -k check-handoff check-handoff-model`` and the three fault targets, in the
release clone after the release run, each with exit status 0: every one of the 12 numeric SDC sets
(two levels, two modes, three corners) matches sign-off at every endpoint within 1 ps, all six timing
models pass their check, and each fault target fails as it must (a changed period, a moved pin, setup
20 ps smaller). Model minus netlist, setup, over the compared ports:

=============  ==========================  ==========================
Corner         Slice                       Engine
=============  ==========================  ==========================
slow           -9.08 to +0.16 ps           -1.45 to +0.11 ps
fast           -3.58 to +0.47 ps           -1.50 to +0.17 ps
typical        -4.63 to +0.50 ps           -1.29 to +0.14 ps
=============  ==========================  ==========================

The slice's slow view was mended for the model writer's missing adder arcs at one port (``eg_ready[1]``,
rise 0.85 ps and fall 1.47 ps); the fast and typical views needed nothing. Each view is written in a
session with its own corner alone.

The flat timing and the budget record of the release run equal ``flat_timing_07.csv`` and
``budget_record_07.txt`` line for line (the record names commit 4336354 in place of b00dac4, whose
layouts are the same).

Not run
-------

The engine's survivor 18 has no test at the engine's ports and no proof in its release 1.2 form: release
1.0's proof of the same change (``tests/cases/equivalent_mutants.rst``, Mutant 18) covers the group table
with its memory clocked in every cycle, which is release 1.2 with the test enable high, but with that
enable high every gated register downstream also loads in every cycle, so the proof's premise that the
read data is used only with ``member_valid`` no longer covers the engine. Survivor 6 is proved
equivalent there (Mutant 6).
