==================
Bise-MRE releases
==================

These are the releases of the block, newest first. Each release is signed off
as its section gives, by ``make signoff`` in a clean clone of the commit named
there, and each later release is built on the routed databases of the one
before it. ``make signoff`` signs off the newest release. ``make
signoff-1.3`` to ``make signoff-1.0`` sign off the earlier releases again on
their own databases, against today's constraints. Figures
are those of the release's sign-off run unless a figure names another run.

Release 1.4
===========

Release 1.4 times ``clk`` and ``reg_clk`` as the one shift clock in the
engine's shift constraints, and adds a lock-up latch to the engine's scan
chain 16 where it goes from the ``reg_clk`` flip-flops back to ``clk``
(*Bise-MRE specification*, Clocking and reset). The slice is release 1.3's.

Sign-off
--------

Release 1.4 is the commit titled "Release 1.4". Its design, flow and checks
are those of commit 6612d11, which holds the record of ``mre_top_lockup``.
A clean clone of commit cbe126c built release 1.0 from the RTL, release
1.1's ECO, release 1.2's rounds, the spare round and the lock-up round, and
signed off ``mre_slice_spare`` with the release bars; the clone was then
brought to 6612d11, which changes only the record, run records and the
shift timing target, and ``make signoff SIGNOFF_FLAGS=--release`` signed off
``mre_top_lockup`` and ran every own check (``runs/release_14.rst``). Both
configurations gave SIGNOFF PASS with the release bars (``mre_slice_spare``
30 checks, ``mre_top_lockup`` 31), every recorded figure matched, and every
own check and its fault test passed. The hand-off views and their checks
and fault targets passed in the working tree of 6612d11. The CI run of
commit bdd9a69 on a clean clone with an empty HOME passed 11 of 11 steps.

Figures
-------

.. list-table:: Release 1.4's engine against release 1.3's
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mre_top_lockup``
     - ``mre_top_spare``
   * - setup slack, worst of modes and corners
     - +5.092 ps
     - +5.092 ps
   * - hold slack, worst of modes and corners
     - +10.182 ps
     - +10.182 ps
   * - shift hold, from the last ``reg_clk`` flip-flop of chain 16
     - +4,789.3 ps (FF), +4,690.3 ps (SS)
     - -198.7 ps (FF), -287.3 ps (SS), with today's constraints
   * - shift hold, into the first ``reg_clk`` flip-flop of chain 16
     - +203.4 ps (FF), +348.0 ps (SS)
     - +204.3 ps (FF), +349.4 ps (SS)
   * - power and drop at line rate
     - 386.793 mW, 1.964%
     - 386.793 mW, 1.964%
   * - cells added / removed / moved / resized
     - 1 / 0 / 0 / 0
     - 1,932 / 0 / 0 / 0
   * - nets routed again
     - 3
     - 196 tie nets
   * - utilisation of the core
     - 52.79%
     - 52.79%

The chain-16 rows come from ``make shift-hops`` (``runs/shift_hops_01.csv``),
whose release 1.4 figures equal sign-off's; flat timing of the release 1.4
engine with four release 1.3 slices gives setup +9.1 ps and hold +6.5 ps in
both modes (``runs/flat_timing_09.csv``).

Open at the release
-------------------

Releases 1.0 to 1.3 keep their layouts. Timed with today's shift
constraints, their engines miss the shift hold of chain 16 by 287 ps (SS)
and 199 ps (FF) (``make shift-hops``), so ``make signoff-1.3`` and the
earlier targets are expected to fail on it; they were not run. The flow
stitches the chains without a lock-up latch, and its hold
repair reads the functional constraints only: the latch comes in by the
lock-up round on the routed engine.

Release 1.3
===========

Release 1.3 adds spare cells to both levels, on the routed databases of
release 1.2, and takes power and IR drop at line rate, over the traffic
window of the ``workload`` run (*Bise-MRE specification*, Spare cells and
Power, Line rate).

Sign-off
--------

Release 1.3 is the commit titled "Release 1.3" that follows commit 7d5b2ff.
Its design, flow and checks are those of 7d5b2ff; the commits between add
two make targets that build nothing of the release (the GDS prerequisites of
the power targets, and the port budget reference) and records and documents.

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 7d5b2ff rebuilt
release 1.0 from the RTL, release 1.1's ECO, release 1.2's rounds and the
spare round, and gave SIGNOFF PASS on ``mre_slice_spare`` (30 checks) and
``mre_top_spare`` (31) with the release bars. Every recorded figure matched,
the goals held, and every own check and its fault test passed
(``runs/release_13.rst``). ``signoff/pending`` was empty. The CI run of
commit 0b89355 on a clean clone with an empty HOME passed 11 of 11 steps.

Figures
-------

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mre_slice_spare``
     - ``mre_top_spare``
   * - setup slack, worst of modes and corners
     - +20.6 ps (1.2: +20.6)
     - +5.1 ps (1.2: +6.8, reference register moved)
   * - hold slack, worst of modes and corners
     - +5.9 ps (+5.3)
     - +10.2 ps (+9.9)
   * - power at line rate
     - 84.2757 mW (84.2727; goal 84.301)
     - 386.793 mW (386.781; goal 386.911)
   * - static IR drop at line rate
     - 0.350% (0.350%)
     - 1.964% (1.964%)
   * - power and drop over the whole run
     - 63.343 mW, 0.306% (63.343 mW, 0.289%)
     - 281.39 mW, 1.477% (281.39 mW, 1.48%)
   * - cells added / removed / moved / resized
     - 552 / 0 / 0 / 0
     - 1,932 / 0 / 0 / 0
   * - tie nets routed
     - 56
     - 196
   * - utilisation of the core
     - 57.97%
     - 52.79%
   * - line and branch coverage
     - 100% / 99.3%
     - 100% / 99.3%
   * - mutants caught, all / control
     - 96.7% / 95%
     - 93.3% / 100%

Open at the release
-------------------

Against release 1.2's line-rate figure plus the spares' leakage alone, the
slice is 3.0 uW and the engine 11 uW over: the goals also bound the
switching that the tie wires' coupling adds to their neighbours. The
engine's setup moved by 1.7 ps, more than the 1 ps within which the other
figures stayed, because the port budgets' reference register changed with
a 0.03 ps move of the mean clock arrival (``runs/release_13.rst``). In the
slice's whole run the worst VDD node moved to one M1 rail, 0.12 mV above
release 1.2's worst, for a cause not found. No fix has used the spares yet.

Release 1.2
===========

Release 1.2 recovers power on the routed databases of release 1.1 by two ECO
rounds at each level: clock gates at the memories' clock pins, enabled by
each port's own enable, and thresholds back to RVT where setup slack allows
(``runs/power_01.rst``, ``runs/power_eco_01.rst``).

Sign-off
--------

Release 1.2 is the commit titled "Release 1.2" that follows commit 4336354.
Its design, flow and checks are those of 4336354, and the release commit adds
only records and documents.

``make signoff`` in a clean clone of commit 4336354 rebuilt release 1.0 from
the RTL, release 1.1's ECO and the rounds of release 1.2. With
``SIGNOFF_FLAGS=--release`` it gave SIGNOFF PASS on ``mre_slice_power`` (30
checks) and ``mre_top_power`` (31) with the release bars, every recorded
figure matched, and every own check and its fault test passed. The run with
``SIGNOFF_FLAGS=--record`` in a second clean clone passed as well and left the
record unchanged (``runs/release_12.rst``). ``make handoff`` in the release
clone built the views of the release 1.2 databases, and every check of them
passed. ``signoff/pending`` was empty.

The rounds are recorded in ``runs/power_eco_01.rst``, and the power before
and after them in ``runs/power_01.rst`` and ``runs/release_12.rst``. The
review of the change is *Bise-MRE design review*, Memory clock gates, findings
Q1 to Q6.

Figures
-------

The figures are those of ``make signoff`` in clean clones of commit 4336354
with ``--record`` and with ``--release`` (the sign-off runs of
``mre_slice_power`` and ``mre_top_power`` and the own checks on the same
layouts, ``runs/release_12.rst``), unless a row names another run.

.. list-table:: Release 1.2 against the targets
   :header-rows: 1
   :widths: 34 24 42

   * - Target (requirements)
     - Required
     - Measured
   * - setup, SS 0.63 V 100 C, 5% OCV, 30 ps
     - slack >= 0
     - slice +20.6 ps, engine +6.8 ps (sign-off); flat +9.4 ps
   * - hold, SS and FF, 10 ps
     - slack >= 0
     - slice +5.3 ps, engine +9.9 ps (sign-off, all modes); flat +6.6 ps
   * - clock insertion
     - 350 ps slice, 595 ps top
     - slice 220.1 ps (own check); engine pin to any flop 418.8 ps
   * - SLVT share
     - at most 28% per block
     - slice 9.2%, engine 2.2% (routed)
   * - slice utilization
     - 53% (placed)
     - 52.9% placed in release 1.0; 57.4% of the core after the ECO rounds
   * - static IR drop per rail
     - 0.6% slice, 2.4% top
     - slice 0.29%, engine 1.48% (sign-off)
   * - latency, ingress to egress
     - at most 9 cycles
     - 6 cycles (testbench ``latency``)
   * - sustained run
     - 1.0 write a cycle
     - 1.0000 (testbench ``workload``)
   * - one port out of service (release 1.1)
     - 1.0 write a cycle
     - 1.0000 (testbench ``port_down``)
   * - retry turnaround (specification)
     - at most 3 cycles
     - 2 cycles (testbench ``retry``)
   * - cells, estimated
     - slice 26,000, top 14,000
     - slice 24,298 (patched RTL), top 15,585 (synthesis); release 1.2's
       rounds added 8 and 73 cells
   * - SRAM macros
     - 37
     - 37
   * - DRC and LVS
     - clean
     - slice and engine clean (sign-off)
   * - flat timing, four instances, both modes
     - met
     - met; no flat arrival over its budget (``runs/budget_record_07.txt``)
   * - coverage, lines and branches
     - 90%
     - slice 100% and 100%, engine 100% and 99.3% (with the benches of their
       own); slice 100% and 99.3% by the design's own bench, which binds at a
       release
   * - mutants caught
     - 85% all, 70% control
     - slice 96.7% and 95%, engine 93.3% and 100%
   * - power, workload at TT (release 1.2)
     - slice 63.4 mW, engine 281.5 mW (goal)
     - slice 63.34 mW (86.86 in release 1.1), engine 281.39 mW (401.62)

Power and the rounds
--------------------

The slice draws 63.34 mW on the workload against 86.86 mW in release 1.1,
and the engine 281.39 mW against 401.62 mW. Both are within the goals of
*Bise-MRE specification*, Power (at most 63.4 and 281.5 mW, the sum of the
causes' estimates). Nearly all of it is the memories' clock pins, which the
memories' views charge at every edge. The figures rest on those views and are
estimates.

The replay buffers' write clocks, the count banks' clocks and the group
table's clock are gated. The replay buffers' read clocks are not, because
their inputs come from the ``ack_`` pins, whose window at the engine has no
room for a gate's delay (seven rounds in ``runs/power_eco_01.rst``). That
leaves 23.3 mW a slice.

The rounds added 8 cells to the slice and 73 to the engine, resized 4,077 and
3,412 (memory clock buffers, link buffers to SLVT and thresholds), and
removed and moved none. Each final netlist is proved equal to the patched
RTL, and the patched memory wrappers equal to release 1.1's (``make
eqcheck-power-unchanged``).

The slice's timing views add the full adders' ``CON`` to ``SN`` arcs that the
model writer leaves out of its setup tables (``tools/README.rst``), and
``make check-handoff-model`` passes on all six models of release 1.2.

Open at the release
-------------------

The engine's mutant check left a survivor that no bench caught: the group
table RAM's ``ce_in`` tied high, which shows only with the test enable high.
The memory gate bench catches it on the wrapper, but sign-off mutates only
the flattened engine, and at a release only the design's own (locked) bench
counts. Release 1.0's proof of the same change does not cover the engine once
every gated register loads in every cycle (``runs/release_12.rst``, Not run).

After the release
-----------------

Until commit 2ea8ed3, after the release 1.2 commit, ``make bench`` ran at a
period of 0.88 ns in the project's simulator, whose testbench files took the
kit's 10 ps time precision. It now runs at 0.8888 ns (``tools/README.rst``,
Testbench runs). The sign-off's runs were never affected.

Release 1.1
===========

Release 1.1 adds ports out of service to the engine as an ECO on the routed
databases of release 1.0 (``runs/release_11.rst``).

Sign-off
--------

Release 1.1 is the commit titled "Release 1.1" that follows commit 4d1d84a.
Its design, flow and checks are those of 4d1d84a, and it and the commits
between add only records and documents.

In a clean clone of 4d1d84a, ``make signoff SIGNOFF_FLAGS=--record`` gave
SIGNOFF PASS on ``mre_slice_eco`` (29 checks) and ``mre_top_eco`` (30), and
every own check and fault test passed (``runs/release_11.rst``).
``signoff/pending`` was empty. ``make handoff`` in the same clone built the
views of the ECO databases. Their 12 SDC sets match sign-off and the fault
targets fail as they must. Five of the six timing models pass their check,
and the slice's slow model fails at ``eg_ready[1]``, where it reads the setup
6.8 ps high. That fault of the model writer stays open, and release 1.2's
views are mended for it (``tools/README.rst``). The CI run of commit 4d1d84a
on a clean clone passed 13 of 13 steps.

A second run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of the
release commit, gave SIGNOFF PASS on both configurations with the release
bars. Every recorded figure matched, and every own check passed
(``runs/release_11.rst``, Release bars).

Figures
-------

The figures are those of the record run of commit 4d1d84a
(``runs/release_11.rst``, Figures). Release 1.2's sign-off gives the power of
release 1.1 as slice 86.86 mW and engine 401.62 mW (``runs/release_12.rst``).

.. list-table:: Release 1.1
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``mre_slice_eco``
     - ``mre_top_eco``
   * - setup slack, worst of modes and corners
     - +18.5 ps
     - +6.1 ps
   * - hold slack, worst of modes and corners
     - +6.3 ps
     - +9.3 ps
   * - static IR drop, VDD / VSS
     - 0.40% / 0.40%
     - 1.82% / 2.02%
   * - power, workload at TT
     - 86.9 mW
     - 401.6 mW
   * - writes a cycle, one port out of service
     - 1.0000
     - 1.0000
   * - cells added / removed / resized / moved
     - 2,077 / 0 / 0 / 0
     - 0 / 0 / 22 / 0
   * - nets rerouted
     - 3,795
     - 0
   * - line and branch coverage
     - 100% / 99.3%
     - 100% / 99.3%
   * - mutants caught, all / control
     - 96.7% / 95%
     - 93.3% / 100%

Release 1.0
===========

Release 1.0 lays out both levels from the RTL to GDS.

Sign-off
--------

Release 1.0 is commit cec4e9b, and the repository carries no tag for it. Its
design, flow and checks are those of commit 8b866a6, and cec4e9b adds only
the release record and the README's release section.

In a clean clone of 8b866a6, ``make signoff SIGNOFF_FLAGS=--release`` built
both levels from the RTL to GDS and gave SIGNOFF PASS at both with the
release bars (slice 28 checks, engine 30, every recorded figure matched), and
every own check and fault test passed. The engine's sign-off ran twice there,
because the first run was stopped by the machine's full disk. ``make
handoff`` then built the views, whose constraints, timing models and fault
tests passed their checks (``runs/release_01.rst``). ``signoff/pending`` was
empty. The CI run of commit 8b866a6 on a clean clone passed 10 of 10 steps.

Figures
-------

The figures are those of the release run of commit 8b866a6
(``runs/release_01.rst``, Sign-off with the release bars).

.. list-table:: Release 1.0
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``mre_slice``
     - ``mre_top``
   * - setup slack
     - +34.426 ps
     - +6.307 ps
   * - hold slack
     - +14.144 ps
     - +9.103 ps
   * - IR drop, VDD / VSS
     - 0.403% / 0.404%
     - 1.824% / 2.015%
   * - power
     - 86.54 mW
     - 400.35 mW
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 99.64%
   * - mutants, all / control
     - 29/30, 19/20
     - 28/30, 20/20
   * - writes a cycle, latency
     - 1.0, 6
     - 1.0, 6
   * - synthesis cells
     - 23,256
     - 15,544
