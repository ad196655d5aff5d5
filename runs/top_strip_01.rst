Link strip under the slices
===========================

Run ``top_strip_01`` placed the engine top on a strip of 12 rows (3.24 um)
along the south edge, with one ``BUFx2_ASAP7_75t_R`` for each of the 2,528
port links, and routed it to GDS against the routed slice's views of commit
ddc19c5. The RTL is that of commit 58fe348, so the run tests the floorplan
and grid alone.

Cause
-----

Before, each engine port met its slice pin by abutment, with neither a buffer
nor a wire, so the sign-off's port buffer check stopped at the slice's edge
and its parasitics check read the 2,528 link nets as unrouted. The strip
gives every port its own buffer and a routed wire at each end, which both
checks can follow.

Fix
---

The slices moved up by the strip's height. The strip's rows, taps and
buffers are made after the core's grid (``flow/mre_top/link_strip.tcl``),
because the slices' halo leaves no rows there and the core's M5 straps must
stay off the strip's M5 tracks, which carry the links. An M5 obstruction over
the strip keeps the core's straps out while the grid is built. The strip's
rails are fed by M5 pairs in the 0.6 to 1 um gaps that the slices leave
between their south pins every 5.4 um, an M6 pair below the lowest switch
bus band, and the slices' M7 straps drawn on down over the strip. The
switch bus bands and the top's M6 straps moved up with the slices.

.. image:: top_strip_01.png
   :alt: link strip at the channel between u_slice1 and u_slice2, routed

Results
-------

Floorplan check (``scripts/check_floorplan.py``) on the placed top: 28 of 28
items passed, among them::

    link_buffers       2528 fixed BUFx2_ASAP7_75t_R link buffers for 2528 port links
    link_buffer_place  worst 0.027 um
    link_nets          2528 of 2528 port links run port to buffer to slice pin alone
    strip_cells        125 taps, 2528 link buffers and 0 other cells

Sign-off, ``--only electrical,parasitics``, on the routed top::

    PASS  electrical   13 of 13 items passed
          port_buffers   0 ports meet logic with no buffer or pad between
    PASS  parasitics   3 of 3 items passed
          SS             0 of 30431 loaded nets have no or partial parasitics

=========================  ===============  ================
Figure                     top_route_03     top_strip_01
=========================  ===============  ================
die                        553.80 x 203.58  553.80 x 206.82
routing violations         0                0
setup, flow, SS            +12.5 ps (tree)  +18.9 ps
hold, flow, FF             +6.2 ps (tree)   -2.9 ps
port_buffers               fail (tool)      pass
parasitics                 fail (tool)      pass
=========================  ===============  ================

The hold miss is on the port link inputs of ``u_slice2`` and ``u_slice3`` at
FF. Each link's buffer adds about 12 ps at FF and 25 ps at SS, so the inputs'
setup at SS fell to 3.6 ps before the clock offsets, and the offset search,
which keeps 20 ps of setup, moved the slices' clocks later and spent the
inputs' hold. The slice's port budgets still assume no buffer on the links,
and the rebudget takes this up.

Unchecked
---------

Only the two sign-off checks above ran on this layout. DRC of the strip's
drawn supply shapes, IR drop and the rest wait for the layout of the second
architecture.
