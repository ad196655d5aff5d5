Placement density of the slice
===============================

With the outline fixed, the placer's target density decides how far the cells spread from the middle of
the north and south halves. At 0.62 the cells gathered in the middle of each half and left the west and
east ends of the slice empty, while the placer's routing estimate put its top 1% of bins at 1.037 of
the target. Three densities were placed from the same floorplan.

::

    0.62  [INFO GPL-0047] Routing estimate: top 1% at 1.037 of the target, top 5% 0.871 horizontal, 0.914 vertical
    0.55  [INFO GPL-0047] Routing estimate: top 1% at 1.016 of the target, top 5% 0.862 horizontal, 0.851 vertical
    0.70  [INFO GPL-0047] Routing estimate: top 1% at 1.113 of the target, top 5% 0.970 horizontal, 1.017 vertical

=================  =========  =========  =========
Figure             0.62       0.55       0.70
=================  =========  =========  =========
Worst slack        +7.8 ps    +10.1 ps   +7.6 ps
Cells              25,798     25,950     25,683
Top 1% routing     1.037      1.016      1.113
Wire estimate      193 mm     200 mm     191 mm
=================  =========  =========  =========

Cause and fix
-------------

Timing barely moves with the density, because the slack at placement is set by the logic depth of a
few port and coalescer paths, not by wire. The lower density leaves more room for routing, which counts
in a slice that loses a third of its M6 tracks to the switch buses, so the flow now places at 0.55.

Unchecked
---------

Nothing was routed. Successive runs of the same netlist moved the worst slack by up to 10 ps, so the
slack differences in the table are within that noise.
