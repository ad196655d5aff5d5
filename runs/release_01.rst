Release 1.0
===========

Release 1.0 is commit cec4e9b. Its design, flow and checks are those of commit 8b866a6; cec4e9b adds
only this record and the README's release section. The repository carries no tag for it.

The runs
--------

1. ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 8b866a6, with an empty build
   folder, eight threads pinned to eight cores: both levels from the RTL to GDS, both full sign-off runs
   with the release bars, then every own check with its fault tests. The layouts of both levels took 4
   minutes and the slice's sign-off 17. The engine's sign-off stopped after 40 minutes when the machine's
   disk filled (other clones and scratch builds, not this run's), with an error and no verdict. Once the
   disk was cleared, the same command in the same clone found the layouts and the slice's sign-off up to
   date and ran the engine's sign-off and the own checks again: 55 minutes.
2. ``make handoff`` and its checks (``check-handoff``, ``check-handoff-model`` and the three fault
   targets) in the same clone: about 18 minutes beside the engine's sign-off, and 3 for the
   engine's constraint checks after it.
3. Before it, the slice's ``signoff run --release`` on the layout of ``slice_route_07`` at commit 0e56f23
   (run ``slice_release_01``, 16 minutes), and ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
   of commit b339951: both sign-offs passed with the release bars, with the same figures as below, but
   flat timing and one of its fault tests stopped on the engine's missing SPEF, which no rule of ``make
   signoff`` asked for since its extraction became a rule of its own. Commit 8b866a6 mends that; the
   own checks then passed in that clone, and run 1 repeats everything from a clean clone.

Sign-off with the release bars
------------------------------

Excerpts of run 1::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release figures against the README and the record (``runs/signoff.csv``):

=============================  =====================  =====================  =====================
Figure                         README                 slice, release run     engine, release run
=============================  =====================  =====================  =====================
setup slack                    +34.4 / +6.3 ps        +34.426 ps             +6.307 ps
hold slack                     +14.1 / +9.1 ps        +14.144 ps             +9.103 ps
IR drop, VDD / VSS             0.40% / 1.82%, 2.02%   0.403% / 0.404%        1.824% / 2.015%
power                          86.5 / 400.3 mW        86.54 mW               400.35 mW
coverage, lines / branches     as in the table        100% / 100%            100% / 99.64%
mutants, all / control         as in the table        29/30, 19/20           28/30, 20/20
writes a cycle, latency        1.0000, 6 cycles       1.0, 6                 1.0, 6
synthesis cells                23,256 / 15,544        23,256                 15,544
=============================  =====================  =====================  =====================

Every figure equals the README's and the record's; the record check compares 26 figures of the slice and
27 of the engine within 2%, and all lie within it.

Own checks and the hand-off
---------------------------

In run 1 every own check passed: the floorplan and scan checks of both levels (26 and 28 items) and
their fault tests (8 and 11), the SLVT check and its bad limit, clock insertion (slice 218.3 ps, engine
407.8 ps at the slow corner), the scan shift of all 24 chains and the four-state reset runs of both
netlists with their 12 fault cases, flat timing (the same figures as ``flat_05``: setup +19.0 ps, hold
+5.3 ps, no pin over its budget) and its 8 fault cases. In run 2 the 12 numeric constraint sets met
sign-off's worst slack and every endpoint within 1 ps, the six timing models matched their netlists, and
each of the three fault targets failed as it must. ``build/handoff/MANIFEST.txt`` lists 36 files.

CI
--

``.ci/run`` on a clean clone of commit 8b866a6, with an empty ``HOME``: 10 passed, 0 failed (17 minutes).
An earlier attempt on the same commit stopped when the disk filled, and was run again from a new clone.
