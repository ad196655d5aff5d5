Trial of a denser grid over the replay buffers
==============================================

The sign-off of slice_route_03 failed only on the static IR drop, 0.937% on VDD and 0.887% on VSS against
the slice's 0.6%, both read at the supply node of a replay buffer. The grid of the floorplan stage crosses
each replay buffer with the core's M5 straps alone (a pair every 5.4 um), and joins the buffer's M4 bars
to them, so each buffer's 4 mW run along its bars to one or two strap pairs. This trial changed only the
buffers' macro grid, in a copy of the flow, and rebuilt the slice from synthesis through sign-off of the
affected checks.

Change
------

The macro grid of the replay buffers gets M5 strap pairs of its own at a pitch of 2.0 um (four pairs a
buffer, the first 1.2 um into the grid), joined down to the M4 bars and up to the M6 straps. Its halo was
set to 0. With the placement halo of 0.54 by 1.08 um, the grid cut the core straps beside each buffer as
well, and the first attempt left rails there with no via (``PDN-0257``) and a clock buffer in that stretch
at 1.17% of drop. The pin columns stay 0.5 um or more from the nearest new strap, clear of the routing
keep-out.

::

    define_pdn_grid -name replay -macro -cells $replay_macro -voltage_domains CORE -halo {0 0}
    add_pdn_stripe -grid replay -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch 2.0 -offset 1.2
    add_pdn_connect -grid replay -layers {M4 M5}
    add_pdn_connect -grid replay -layers {M5 M6}

Results
-------

===========================  ===============  ===============  ===============
Figure                       slice_route_03   halo 0.54/1.08   halo 0
===========================  ===============  ===============  ===============
IR drop, VDD                 0.937%           1.174%           0.392%
IR drop, VSS                 0.887%           under 0.6%       0.394%
Worst place (VDD)            replay buffer 0  clock buffer of  replay buffer 2
                                              replay buffer 0
Setup slack, SS (sign-off)   +40.0 ps         not run          +32.9 ps
Hold slack, FF (sign-off)    +15.9 ps         not run          +16.0 ps
Clock pin slew, TT           32.4 ps          not run          35.5 ps
Port register skew           10.3 ps          not run          10.8 ps
Router violations            0                0                0
Cell area                    5,023.7 um2      4,997.3 um2      5,012.4 um2
===========================  ===============  ===============  ===============

For the grid with halo 0, sign-off passed ir, grid, placement, macros, routing, DRC (0 judged markers in 36
of 154 windows), LVS, slack, clocks and electrical. The other checks do not read the grid and were not
run again.

::

    PASS  ir           2 of 2 items passed, 657 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  drc          3 of 3 items passed, 411 s

Cause and fix
-------------

The drop lay in the buffers' own M4 bars, not in the grid above them, so straps across the buffers at a
finer pitch cure it, and the rest of the grid can stay as it is. The change belongs to the floorplan
stage's grid script, which this trial did not edit.

Unchecked
---------

DRC ran on a sample of windows, which may miss the new straps over some buffers. The trial's placement
came from a new run of the floorplan and placement stages, so its timing differs from slice_route_03 by
placement noise.
