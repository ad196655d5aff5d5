Link input hold at the engine, and the slice outline at 53%
===========================================================

Sign-off of the rebudgeted engine
---------------------------------

The engine of run ``top_route_05`` (rebudgeted slice, link strip, second architecture) went through
every sign-off check that needs no testbench (``--only`` without the function checks, power and IR,
46 minutes). The strip's rails and straps, its buffers and the link wires passed DRC, LVS, routing,
grid, placement and macros, and port buffers and parasitics passed as on the trial strip. One check
failed::

    FAIL  slack        40 of 42 items passed
          fail hold/func/FF: -0.004595 ns (at least 0), ack_valid[1] to u_slice0/ack_valid[1];
               37 of 16530 endpoints miss, by 0.06521 ns in all

The link inputs' hold and setup at sign-off, per slice, against the tree stage's estimate on
placement wires, which the clock offset search reads:

========  ==================  ==================  =============  =============
Slice     hold, tree stage    hold, sign-off      setup, tree    setup, sign-off
========  ==================  ==================  =============  =============
u_slice0  +3.4 ps             -4.6 ps             +25.0 ps       +36.8 ps
u_slice1  +14.2               +5.1                +14.4          +27.6
u_slice2  +3.2                +1.3                +21.2          +26.9
u_slice3  +1.0                -2.8                +23.3          +30.6
========  ==================  ==================  =============  =============

Sign-off reads the links' hold through the slice's timing view 2 to 9 ps worse than the estimate,
and their setup 6 to 13 ps better. The offset search kept 20 ps of setup and none of hold, so it
spent the inputs' window on setup. The reserves are now 10 ps of hold and 5 ps of setup
(``flow/mre_top/clock.tcl``), which moves each slice's clock earlier.

The slice outline
-----------------

The CI run of the same commit failed the floorplan check on the slice: 49.2% placed against 53% and
its band of 3 points, because the second architecture's logic is smaller than the first's. The
slice's height was cut from 102.33 to 95.31 um (353 rows); the width stays with the replay buffer
row. The engine follows from the abstract at 553.80 x 199.80 um.

Results
-------

=================================  ===============  ===============
Figure                             top_route_05     top_route_06
=================================  ===============  ===============
slice outline                      130.44 x 102.33  130.44 x 95.31
slice placed / routed utilization  49.4% / 51.8%    52.9% / 55.3%
offsets (slice 0 to 3)             BUFx2_R x4       none, BUFx6f_SL x3
flat setup / hold, func            +20.2 / +5.1     +14.1 / +7.7
pin checks over budget             0                0
sign-off setup / hold (slack)      pass / -4.6      +8.5 / +6.1
=================================  ===============  ===============

The flat figures are run ``flat_04`` (``runs/flat_timing_04.csv``, ``runs/budget_record_04.txt``).
``u_slice0``'s link inputs now reach their pins 443.5 ps after its mean clock arrival, 1.5 ps inside
the budget of 445 ps, since its clock took no offset. The sign-off line is from a run of the
``slack`` check alone on the same layout, built in a scratch folder with six threads; the build
with eight threads in ``build/`` gives the same figures to the last digit at every stage.

Unchecked
---------

The slack check ran alone; the full sign-off of both levels follows with the testbench.
