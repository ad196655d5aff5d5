ECO slice 01: ports out of service on the routed release 1.0 slice
===================================================================

The port-down function of release 1.1 was added to the routed slice of release 1.0 (commit cec4e9b) by
the ECO stage ``eco/mre_slice_patch.tcl`` (``make eco-slice``). The stage reads ``6_final.odb`` of the
slice, removes the fill, and adds the patch logic that ``eco/patch`` describes in terms of the 1.0
database's nets, synthesized alone by the project's synthesis script:

- the new registers with their cones: ``PORT_DOWN`` (8), the ``DISCARD`` counters (128), their write
  strobes (9) and each port's discard flag (8), 153 flip-flops in all;
- one gate in front of the D pin of each register whose next state the patch changes: the held link
  state of every port (67 bits a port, 536 in all) takes its reset value while the port is down,
  ``ack_advance`` (64) takes the discard count, and ``rg_rdata[15:0]`` (16) the new read data. The rest of
  each of these 616 cones is the 1.0 logic, unchanged.

The 1.0 cells are locked before anything is placed. A new cell starts beside the register whose next
state it drives, or at the mean of the pins it meets, and is legalized within 20 um. The new flip-flops
join the clock leaf of the nearest 1.0 flip-flop on the ungated clock (at most 12 new ones a leaf) and
the scan chain just ahead of the nearest 1.0 flip-flop, taking the scan enable of a nearby 1.0
flip-flop (at most 4 new ones a net). The patch takes the reset through a buffer of its own at the pin.
Repair works on the new cells only; the changed nets are routed again incrementally; on the routed wires
the repair may only swap thresholds, whose pins are drawn alike; the rows are filled again.

Attempts
--------

The runs below were made on the same 1.0 database; the figures are sign-off's, on the ECO configuration
``mre_slice_eco`` with ``--only frozen,placement,slack,clocks,electrical,goals``.

==  ========================================================  =================================================
#   Change                                                    Result
==  ========================================================  =================================================
1   first stage: clocks from the nearest leaf buffer, the     frozen placement: 30 1.0 cells moved by one site
    patch's reset on the pin's net, repair with the 1.0       (the hold repair made room); 39 scan-enable pins
    cells dont-touch but not locked                           at 335 ps of slew (limit 320); setup -3.1 ps,
                                                              ``rst_n`` to ``high_ptr[5]``; the tree stage's
                                                              figure showed 57 ps of port skew on a new flop
2   1.0 cells locked through the repairs; each new flop on    frozen and electrical pass; setup +19.9 ps; clock
    the leaf of its nearest 1.0 flop, four a leaf at most;    slew at TT 94.5 ps (limit 60) on 26 new clock
    four new loads a scan-enable net at most; after routing   pins, hung on far leaves once the near ones had
    only same-footprint sizing (it left one net open, since   their four; the open net stopped the run's
    a larger size draws other pins), then threshold swaps     extraction until threshold swaps replaced it
    only
3   twelve a leaf; cells that drive a taken-over register     all six groups pass: setup +12.3 ps (``ack_seq``
    placed beside it; the patch's reset through its own       to ``head_made``), hold +11.8 ps (FF), clocks
    buffer (in 2, ``poison_logged_seq`` missed by 13.5 ps in  pass; 2,216 cells added, none removed, resized
    the router's timing: the patch's 200 loads on the reset   or moved; 4,038 nets rerouted
    pin had made repair buffer the 1.0 reset tree)
4   ``head_made`` out of the held link state (the engine,     all six groups pass: setup +18.5 ps (``rst_n`` to
    timed against the views of 3, missed setup by 11.0 ps at  ``ack_held``), hold +11.3 ps (FF); the ECO netlist
    ``u_slice3/ack_seq[19]``; see ``runs/eco_top_01.rst``)    is proved equal to the patched RTL
==  ========================================================  =================================================

The ECO netlist of attempts 3 and 4 was proved equal to the patched RTL (``make eqcheck-eco-slice``:
EQUIVALENT, scan enable held low).

Checks on attempt 4
-------------------

- Scan shift through every chain of the ECO slice and of the engine with four ECO slices, and the
  four-state reset run (``make own-checks-eco``): every chain passes (slice chains of 1,588 to 1,677
  bits).
- Clock insertion of the slice, pin to any flop at SS: 219.0 ps (limit 350).
- Flat timing of the engine with four ECO slices (``build/eco/flat``, before the engine's ECO round):
  setup +7.1 ps, hold +7.0 ps in both modes at both corners, and the budget record has no flat arrival
  over its budget (9,396 pin checks).
