Placed engine top at the real clock
===================================

The engine top was synthesized with the slice as a black box (16,278 cells, 3,668 registers). It was then
floorplanned around four copies of the slice abstract and given its power grid. Its flip-flops were swapped to
scan flip-flops, and the top was placed, stitched into its own four chains, repaired and legalized. The slice
abstract and a timing view of the slice were both written from the slice's placed database (outline 130.44 x
102.33 um). Every figure on a path through a slice pin is therefore an estimate on placement wires and ideal
clocks. Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% derates on cells and wires, 10%
on the memories and 30 ps of setup uncertainty. Every setup endpoint meets.

Floorplan
---------

==================  ==========================================================================================
Item                Placement
==================  ==========================================================================================
Die                 553.80 x 203.58 um: the slice row of 102.33 um and a strip of 101.25 um
Slices              ``u_slice0`` to ``u_slice3`` at x = 8.496, 143.952, 279.408 and 414.864 um, y = 0, in R0, R0,
                    MY and MY. The pitch is 135.456 um (2,822 x 0.048 um) and the channels are 5.016 um
Group table         R0 at (241.035, 116.640) um, pins facing west to the ingress and issue logic
Count banks         banks 0 and 1 MY at x = 259.915 um, banks 2 and 3 R0 at x = 285.531 um, at y = 166.32 and
                    129.60 um, with the pin edges 17.26 um apart
Keep-outs           rows cut 2.592 um beside and 3.24 um above and below every memory and slice
Switch bus bands    44 M6 blockages of 1.536 um every 4.608 um from y = 3.072 um, over the whole width
Grid                M5 straps at 5.4 um and M6 pairs at 4.608 um over the strip, M7 straps of 0.544 um at
                    10.8 um over everything, M8 and M9 straps of 1.6 um at 7.2 um
Bumps               15 x 5 a rail at 36 um, ground offset by 18 um both ways. The 225 M9 strap pieces of each
                    rail under its 16 um pads are the VDD and VSS pins
Scan                4 chains of 916 flip-flops on scan bits 16 to 19. The 85 register-port flip-flops ride in
                    chain 16 between core flip-flops
==================  ==========================================================================================

Every engine port pin lies on the M5 track of its slice pin and covers it. A trial detailed route found all
2,528 port links joined by the pin shapes alone.

Results
-------

=========================  ==================  ==================  ==================  ==================
Figure                     top_place_01        top_place_02        top_place_03        top_place_04
=========================  ==================  ==================  ==================  ==================
Keep-out above the slices  1.08 um             3.24 um             3.24 um             3.24 um
Cells                      18,910              19,026              18,905              18,802
Taps and end caps          7,069               7,018               7,018               7,018
Cell area                  2,874.9 um2         2,906.4 um2         2,858.3 um2         2,849.4 um2
Utilization                52.7%               52.7%               52.6%               52.6%
SLVT share                 16.4%               14.9%               13.0%               12.3%
Worst setup slack          +14.1 ps            +35.1 ps            +19.0 ps            +12.1 ps
Total negative slack       0                   0                   0                   0
Worst hold (ideal)         -8.7 ps             -8.7 ps             -8.7 ps             -11.5 ps
Global route, left short   18 gcell edges      1 gcell edge        2 gcell edges       1 gcell edge
Tightest global area       111%                107%                111%                111%
Wire length (global)       237,154 um          246,200 um          241,831 um          237,977 um
Trial detailed route       not run             0 violations        0 violations        0 violations
Early sign-off             not run             PARTIAL, 5 of 5     PARTIAL, 5 of 5     PARTIAL, 5 of 5
=========================  ==================  ==================  ==================  ==================

top_place_04 is the saved database. top_place_03 differs from top_place_02 only in the positions of the
memories, which moved by up to 36 nm when the floorplan script was tidied. top_place_04 is top_place_03
with the abstract and timing view rewritten from a later placement of the slice with the same outline.
Utilization counts cells, taps, memories and slices over the core of 112,051 um2. The tightest areas all
lie just above the slice row near the centre, between x = 269 and 280 um.

Worst paths
-----------

==================================================================  ===========
Path (top_place_04)                                                 Slack
==================================================================  ===========
``u_dec_merge`` link ``read_ptr`` to link ``stored``                +12.1 ps
``u_dec_merge`` link ``read_ptr`` to a bank queue entry             +14.8 ps
``fr_ready`` to ``u_bank1.free_stored``                             +38.9 ps
``u_bank3`` to its ``row_from_register`` (same-row bypass)          +39.3 ps
engine ports to the slices (``eg_ready``, slice view)               +56.3 ps
count bank read (``u_bank3``) through the decrement to its write    +77.3 ps
slice ``rg_rdata`` to ``u_reg_port.slice_rdata``                    +159.3 ps
slice ``dec_valid`` to ``u_dec_merge`` link ``stored``              +169.7 ps
``in_ready`` output                                                 +175.3 ps
``slice_rst_n`` to the slice ``rst_n`` pins                         +268.9 ps
``u_issue`` to the slice ``ds_*`` pins (the engine crossing)        +357.0 ps
==================================================================  ===========

The worst path stays inside the decrement merge, from one link's read pointer to another link's
registers:

::

    Startpoint: u_dec_merge.g_link[4].read_ptr[1]$_SDFFE_PP0P_
    Endpoint: u_dec_merge.g_link[3].stored[1]$_SDFF_PP0_
         5   55.7   55.7 v u_dec_merge.g_link[4].read_ptr[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
        16   43.5  118.7 ^ _22173_/Y (OR2x2_ASAP7_75t_SL)
         1   23.8  484.6 ^ _25758_/CON (FAx1_ASAP7_75t_SL)
        18   67.8  552.4 ^ _25764_/Y (XNOR2x2_ASAP7_75t_L)
         6   62.6  729.7 v _26627_/Y (OR4x2_ASAP7_75t_SL)
         1   30.3  806.8 ^ _27302_/Y (XNOR2x2_ASAP7_75t_SL)
                  12.1   slack (MET)

It has 22 gates and little wire, so it is set by the merge logic rather than the floorplan. In the other
runs the worst path of the same unit ran from a bank queue's head or a merge queue key to the link
registers or ``dec_ready``, at +14 to +39 ps. The engine crossing, by contrast, has over 300 ps to spare
at placement. The placer moved the issue registers of the outer slices toward them (median x = 166 um for
slice 0 and 365 um for slice 3, against 241 um for the group table), so the cycle before them carries
part of the distance.

Cause and fix
-------------

In top_place_01, global routing ended with 18 gcell edges short of a track. The tightest area lay just
above the slice row at the centre, where slices 1 and 2 bring their top links together and cells stood on
the first rows over the pins:

::

    [INFO GRT-9038] Overflow: 18 tracks on 18 gcell edges, 18 edges short of tracks.
    [INFO GRT-9011] Tightest area (278.2, 102.6) (280.4, 104.9) um: 111% of what detailed routing can fill

The keep-out above and below macros was raised from 1.08 to 3.24 um (12 rows), which leaves the slice pins
a band of free rows to escape through. One or two edges are left short. Between top_place_02 and
top_place_03 the worst slack moved by 16 ps on a change of 36 nm in the memories, and by another 7 ps on
a new slice view. That is about the placement noise the decrement merge has to absorb.

A trial detailed route of an earlier placement, without a clock tree and for ten rounds, left 657
violations. Of these, 647 lay on M4 at the pin edge of the mirrored banks 0 and 1 (end-of-line, metal and
corner spacing between the access vias and the ends of the banks' supply bars). At that position an M3
track ran through the mirrored pin column, while the R0 banks had their pins between two tracks. The floorplan now shifts each memory by less than one M3 pitch, so that its pin column lies halfway
between two M3 tracks. The same trial then closed with no violation, on top_place_02 to top_place_04 as
well.

Unchecked
---------

The clock tree, hold repair, routing and extraction are later stages. Hold with ideal clocks misses by 11.5
ps at ``ack_seq`` of the slices and by 0.4 ps at the ``reg_clk`` staging registers. The port-link pins
abut the slice pins, so the top has no wire on which to repair the first of these. Shift mode was timed on
top_place_04: setup meets by 454 ps, and hold with ideal clocks misses by the same 11.5 ps. Paths inside
the slices, flat timing, equivalence of the placed top netlist and the IR drop were not run. The grid was
checked for connectivity only (``check_power_grid`` on both rails). The supply bars of banks 0 and 1 meet
one M5 strap pair, because the other pair stands on the edge of the macro (88 warnings PDN-0110 on VSS).
The floorplan check passes 11 of 13 items. ``scan_flops`` and ``chains_cover`` fail on the four
asynchronous-reset flip-flops of the reset synchronizers, which stay off the chains by design.
