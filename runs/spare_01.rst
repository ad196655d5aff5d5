spare_01: the spare round of release 1.3
========================================

The spare round (``eco/spares.mk``) takes each level's routed release 1.2 database and adds the islands of
*Bise-MRE specification, Spare cells* in three steps: the spares and tie cells go into free sites of each
island's box (``eco/spare_cells.tcl``); in a session of its own, read from that DEF, every other net's
wiring becomes special wiring and the router routes the tie nets alone (``eco/spare_route.tcl``); and
``scripts/splice_def.py`` copies the tie nets' wiring into the first DEF, which is the final one. Nothing
else is placed, moved, resized, removed or rerouted. The engine's steps read the release 1.3 slice's
views. All steps run at six threads.

Attempts
--------

1. Spares placed by nearest free site alone: four pins in the slice had no access point (DRT-0073),
   because other nets' M2 and M1 wiring lay over them. The placer now skips places under another net's
   M1 wiring or its M1-M2 vias, and under its M2 wiring where the box has another place.
2. Two spare cells then still lay under M2 wiring, and in the engine a ``DFFASRHQNx1`` under the group
   table shorted with M2 wires (its own M2 shapes), and the router's last pass left 33 violations in the
   engine and 2 in the slice, which the step did not yet check. Cells with M2 shapes of their own
   (flip-flops, XOR2) now never go under other M2 wiring, and the route step fails on any violation left.
   Six islands whose boxes then held no place for every cell were made larger (their sizes are in the
   plan).
3. The first full sign-off of the slice with the first plan (51 spares and one tie cell an island)
   passed every check it reached; the plan was then changed after its review (``doc/design_review.rst``,
   Spare cells) to 62 spares and 7 tie cells an island, 8 islands in the slice and 28 in the engine, and
   laid out again. Spare flip-flops' clock pins, which the first placement script left open, are tied.

Result
------

=========================  ==============  ==============
Figure                     Slice           Engine
=========================  ==============  ==============
islands                    8               28
cells added                552             1,932
tie nets routed            56              196
router passes              6, last clean   6, last clean
route time                 6 s             9 s
spare area                 79.4 um2        278.0 um2
worst reach, any kind      42.6 um         40.0 um
=========================  ==============  ==============

The spare check (``make check-spares``) passes on both levels and fails on each of its four faults:

::

    fault moved: FAIL place: u_spare_i00_nand2_1 at (36.848 15.120) (37.172 15.390) is outside island i00
    fault open: FAIL tie: u_spare_i00_nand2_1/A is open, the plan ties it to a low net of island i00
    fault output: FAIL tie: u_spare_i00_nand2_1/Y drives logic net _00001_, it must be unconnected
    fault memory: FAIL macro: island i00 (0.800 42.600) (10.800 52.600) overlaps gen_port\[1\].u_port...

The stage figures on sign-off's parasitics are those of release 1.2 within 0.4 ps (slice setup 20.9 ps,
hold 12.2 ps; engine setup 10.3 ps, hold 7.7 ps), and the clock figures of both levels are unchanged
but for 0.1 ps. Sign-off's figures are in ``release_13``.
