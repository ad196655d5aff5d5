Slice outline from the first placement
======================================

The first synthesis of the slice RTL gave 22,967 cells and 3,452 um2 of standard cells beside the eight
replay buffers (2,247 um2). The flow swapped 5,486 flip-flops for scan flip-flops, stitched four chains
and placed the slice in the outline of the plan, 121.992 x 93.960 um. All endpoints met at the real
clock, but the utilization came out at 56.6%, above the 53% that the specification sets.

Cause and fix
-------------

The scan flip-flops are a quarter larger than the plain ones, and placement repair added 264 buffers
and sized 4,581 cells, so the placed area grew to 4,015 um2 of cells plus 55 um2 of taps. The outline
was fixed from that area. The core has to hold cells, taps and replay buffers at 53%, which gives
11,919 um2. At the planned 1.3:1 this is a core of 124.49 x 95.75 um. The die width was rounded to the
next odd multiple of 0.024 um (124.920 um, 5,205 half tracks of M5) and the core height to 355 rows
(95.85 um), so the die is 124.920 x 98.010 um.

::

    run 01   utilization_pct 56.6   cell_area_um2 4070.1 (with taps)   worst_slack_ns 0.0138
    run 02   utilization_pct 53.0   cell_area_um2 4078.7 (with taps)   worst_slack_ns 0.0162

Results
-------

=============  ===================  ===================
Figure         slice_place_01       slice_place_02
=============  ===================  ===================
Outline (um)   121.992 x 93.960     124.920 x 98.010
Core (um2)     11,159               11,930
Cells          25,374               25,361
Cell area      4,014.7 um2          4,020.4 um2
Utilization    56.6%                53.0%
Worst slack    +14 ps               +16 ps
Worst hold     -11 ps (ideal)       -12 ps (ideal)
=============  ===================  ===================

Unchecked
---------

Hold is read with ideal clocks and is not repaired before the clock tree. The RTL changed after these
runs, and the utilization of the fixed outline moves with it (see slice_place_06).
