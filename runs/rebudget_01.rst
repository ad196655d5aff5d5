Rebudget of the slice ports
===========================

The slice's port budgets were set once more from the first flat timing with extracted parasitics of
the design that carries the link strip and the second architecture. Both levels were first routed
with the old budgets at commit 1972c2e (``slice_route_05``, ``top_route_04``), timed flat
(``flat_02``), rebudgeted, and routed again (``slice_route_06``, ``top_route_05``) and timed flat
(``flat_03``).

Before
------

The flat timing met setup by 0.5 ps and hold by 11.0 ps, but 2,041 pin checks lay outside their
budget (``runs/budget_record_02.txt``)::

    ack_seq[63:0]    south_input   setup  420   433.5 / -13.5   436.3 / -16.3   432.2 / -12.2   433.5 / -13.5
    eg_seq[63:0]     south_output  setup  420   458.1 / -38.1   439.1 / -19.1   466.1 / -46.1   464.6 / -44.6
    rg_rdata[31:0]   north_output  setup  500   491.7 / +8.3    257.1 / +242.9  314.3 / +185.7  523.0 / -23.0

Each south link now passes a buffer in the link strip, about 25 ps at SS, which the old budget of
420 ps did not hold. Each slice's clock offset, chosen on the layout to share the links' window
between inputs and outputs, moves the south outputs' figure by up to 50 ps between instances. The
register read bus of ``u_slice3`` runs to the register port west of the group table. The hold
figures were all positive, at least 9.0 ps, where the abutted links of the first floorplan had left
1,616 pins below the hold budget of 0 (``runs/budget_record_01.txt``, run ``top_route_03``).

Budgets
-------

=====================  ======  ==============  ======================  =====
Group                  Before  flat_02 worst   First choice            Final
=====================  ======  ==============  ======================  =====
south inputs           420     436.3           445                     445
south outputs          420     466.1           475 (476.9 after)       490
north inputs           500     454.0           500                     500
north outputs          500     523.0           530 (558.7 after)       580
hold, every port       0       9.0 (lowest)    5                       5
=====================  ======  ==============  ======================  =====

The first choice kept about 9 ps above each worst figure. The re-closed layouts moved two figures
past it, so those two budgets were raised before any sign-off run of the new set. The derivation
is in the specification, Timing budgets.

After
-----

=========================  ================  ================
Figure                     flat_02 (before)  flat_03 (after)
=========================  ================  ================
flat setup, func SS        +0.5 ps           +20.2 ps
flat hold, func FF         +11.0 ps          +5.1 ps
flat setup, shift SS       --                +413.7 ps
flat hold, shift FF        --                +5.1 ps
pin checks over budget     2,041             0
slice route, setup/hold    +31.9 / +16.8     +26.9 / +15.2
top route, setup/hold      -10.6 / +15.2     +20.2 / +1.5
slice routed utilization   51.6%             51.8%
=========================  ================  ================

The rebudgeted set passes flat in both modes at both corners for all four instances, and no flat
arrival exceeds its budget (``runs/budget_record_03.txt``, ``runs/flat_timing_03.csv``). The
lowest flat hold is on the retry read's path from the ``ack_`` pins to a replay buffer's address,
which is short by design: the hold budget of 5 ps lets the slice count on part of the link
buffer's delay there, and the flat figure keeps 5.1 ps.

Unchecked
---------

The top's own repairs are not held to the slice's budgets, so a later layout can move a figure
again; the budget record is rerun with every flat timing (``make budget-record``).
