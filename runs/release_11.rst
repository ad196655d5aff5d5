Release 1.1
===========

Release 1.1 adds ports out of service to the engine as an ECO on the routed databases of release 1.0.
Release 1.1 is the commit titled "Release 1.1". Its design, flow and checks are those of commit 4d1d84a;
the commits after it add only records and documents (``runs/``, ``doc/``, ``README.rst``).

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 4d1d84a, with an empty build folder,
eight threads, on 2026-12-22 from 18:42 to 20:05. It built release 1.0's slice and engine from the RTL to
GDS with the release 1.0 flow, applied the RTL and testbench patches of ``eco/`` to copies, synthesized the
patched slice and the patch logic, ran the slice's ECO stage on the routed 1.0 slice, wrote the ECO slice's
views, ran the engine's ECO round against them, and then ran the full sign-off of ``mre_slice_eco`` and
``mre_top_eco`` and the own checks on the ECO databases. The slice's sign-off took 21 minutes and the
engine's 53.

::

    SIGNOFF PASS mre_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mre_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

    pass  insertion: 219.0 ps at the slow corner, at most 350 ps (mean 208.5 ps)
    pass  insertion: 418.8 ps at the slow corner, at most 595 ps (mean 407.4 ps)
    pass  slvt: 14.5% of 30437 cells (RVT 20197, LVT 5827, SLVT 4413; at most 28.0%)
    pass  slvt: 7.5% of 33898 cells (RVT 28729, LVT 2630, SLVT 2539; at most 28.0%)
    budget record: 9396 pin checks, 0 over budget, 0 untimed (extracted wires)

Scan shift passed on all 24 chains (4 of the slice, 20 of the engine with four ECO slices), the four-state
reset runs passed on both levels, and every fault test of the scan shift, reset run, flat timing and
budget record scripts failed as it must. The record check is not applicable in a ``--record`` run, which
wrote the two configurations' rows of ``runs/signoff.csv``.

Figures
-------

============================================  ==================  ==================
Figure                                        ``mre_slice_eco``   ``mre_top_eco``
============================================  ==================  ==================
setup slack, worst of modes and corners       +18.5 ps            +6.1 ps
hold slack, worst of modes and corners        +6.3 ps             +9.3 ps
static IR drop, VDD / VSS                     0.40% / 0.40%       1.82% / 2.02%
power, workload at TT                         86.9 mW             401.6 mW
writes a cycle, one port out of service       1.0000              1.0000
cells added / removed / resized / moved       2,077 / 0 / 0 / 0   0 / 0 / 22 / 0
nets rerouted                                 3,795               0
line and branch coverage                      100% / 99.3%        100% / 99.3%
mutants caught, all / control                 96.7% / 95%         93.3% / 100%
============================================  ==================  ==================

Flat timing of the engine with four ECO slices (sign-off's parasitics in both levels): setup +12.5 ps,
hold +7.0 ps, in both modes at both corners (``runs/flat_timing_06.csv``, ``runs/budget_record_06.txt``,
which were written from the working tree's layouts of commit 48d4c82 and equal this run's).

Against the README
------------------

Every figure of the README's table is this run's. The coverage branch not reached in either configuration
is the saturation of ``DISCARD`` (``mre_slice_regs.sv``, the saturating sum), which no test drives; the
engine's further uncovered branch is in ``mre_reg_port.sv``, as in release 1.0. The slice's survivors are
the two proved equivalent in release 1.0 (``tests/cases/slice_reset_proof.rst``); the engine's two are the
two proved there (``tests/cases/equivalent_mutants.rst``).

Release bars
------------

``make signoff SIGNOFF_FLAGS=--release CPUS=7-14 THREADS=8`` in a clean clone of commit d73a658 ("Release
1.1", the design of 4d1d84a with its record), the next session, from an empty build folder: release 1.0's
databases, the ECO of both levels, both sign-offs with the release bars and every own check, in 75
minutes beside other work. Both configurations pass with nothing open, and every recorded figure lies
within 2% of its record::

    SIGNOFF PASS mre_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    record: 0 figures are not in runs/signoff.csv, 0 recorded figures were not measured

The own checks gave the same figures as above (insertion 219.0 and 418.8 ps, SLVT 14.5%, budget record
0 of 9,396 over) and each fault test failed as it must.

Hand-off
--------

``make -k handoff check-handoff check-handoff-model`` and the three fault targets, in the same clone after
the run. ``make handoff`` built the views of the ECO databases with their manifest. Every one of the 12
numeric SDC sets (two levels, two modes, three corners) matches sign-off at every endpoint within 1 ps.
Five of the six timing models pass the model check; the slice's slow model fails it at one port:

::

    MISMATCH eg_ready[1] input max: model 33.83 ps, netlist 27.06 ps

The path runs from ``eg_ready[1]`` through a full adder of the prefetch count to the gate that the ECO put
in front of ``prefetch_count[1]``; release 1.0's model of the same path agreed within 1.6 ps. The cause is
not found. The engine's sign-off reads this model at each slice's ``eg_ready[1]``; flat timing with the
slice netlists meets the same path by 12.5 ps or more in every instance. Each fault target failed as it
must (a changed period, a moved pin, setup 20 ps smaller).
