power_eco_01: the power rounds of release 1.2
================================================

Release 1.2 recovers power on the routed release 1.1 databases in two scripted rounds at each level:
``gates`` (``eco/power_gates.tcl`` with ``eco/mre_slice_gates.tcl`` or ``eco/mre_top_gates.tcl``) puts a
clock gate at memory clock pins, and ``recover`` (``eco/power_recover.tcl``) takes cells back to slower
thresholds. The RTL change is ``eco/power.patch``. Each round saves its database, and the next reads
sign-off's parasitics of it (``make power-slice``, ``make power-top``). All runs here were laid out on
cores 0 to 6 with six threads, and timed with the extracted parasitics of each stage.

What was tried
--------------

The memory clock pins draw 98% of the memories' Liberty power at every edge (``power_01``), so the first
rounds gated all 25 of them. The replay buffers' read pins would not take a gate, for a reason found only
at the engine: their read address and enable come from the ``ack_`` pins, and those paths fill nearly all
of the window between the engine's setup and hold at the slice's pins (release 1.1's engine: +6.1 ps
setup, +9.3 ps hold).

================  =============================================  ==================================================
Run               Change                                         Result
================  =============================================  ==================================================
power_slice_01    every replay clock pin gated after the         memory clocks 21 ps later at SS and 10 ps at FF;
                  memory's clock buffer (``ICGx5`` SLVT, chosen   memory input hold +3.6 ps with one buffer; engine
                  over nine other gate cells)                    against these views: setup -8.2, hold -2.0 ps
power_slice_02    the same, hold at memory pins kept by repair   a buffer on ``ack_seq[48]``, a net that also
                                                                 feeds ``head_made``, took 41 ps from a port path:
                                                                 engine setup -4.3 ps
power_slice_03    the gates in the place of the memory clock     memory clocks 5 ps earlier than release 1.1, hold
                  buffers                                        +20 ps, but gate enable setup -20 ps
power_slice_04    hold buffers only at the memory pins           slice +15.0 ps setup; engine -5.2 ps setup and
                                                                 -0.8 ps hold at ``ack_`` inputs
power_slice_05    write clocks only, gated after the buffer      265 hold buffers at the write pins; the buffer lost
                                                                 the write pin's load, the read clock came 11 to 13
                                                                 ps early and the engine missed by 2.0 ps; 42 link
                                                                 buffers to SLVT still left -0.5 ps
power_slice_06    write gates fed ahead of the buffer, the       the buffer's LVT form clocks the read pin 3 to 7 ps
                  buffer's threshold chosen                      early and its RVT form 5 to 16 ps late: 30 or 59
                                                                 link buffers to SLVT for +3.9 ps at the engine
power_slice_07    write gates fed ahead of the buffer, the       read clock within 2 ps of release 1.1 at both
                  buffer resized to the one whose arrival comes  corners; no hold buffer; slice +21.3 ps; engine
                  closest                                        +9.3 ps, +10.6 ps after 5 link buffers to SLVT
================  =============================================  ==================================================

``power_slice_07`` is the release. The write enable has over 360 ps of setup to spare, so the write gate
can take its clock from the tree net ahead of the buffer and the write clock arrives about as before. Six
of the eight buffers became ``BUFx3_ASAP7_75t_SL`` and two ``BUFx8_ASAP7_75t_L``, in their places, with
their nets routed again::

    gates: gen_port\[1\].u_port.u_replay.u_macro/rclk clock -0.1 ps late and 0.2 ps early against its
        arrivals before the gates, buffer BUFx8_ASAP7_75t_L
    gates: gen_port\[3\].u_port.u_replay.u_macro/rclk clock 0.2 ps late and -1.3 ps early ...,
        buffer BUFx3_ASAP7_75t_SL

In the engine every memory pin is gated after its buffer; the count banks' and group table's inputs have
no port path, and 64 hold buffers in front of their own pins give back the hold that the gates took, up
to 20 ps, where setup can pay for them. Thirteen more were taken out again for setup.

Thresholds
----------

The recovery round swaps a cell only where the worst setup slack through it and through the cells that
drive it stays at the floor, the level's worst slack or 10 ps, whichever is higher, on sign-off's
parasitics. A final pass takes back the swaps on any path that came out below the start's worst slack.
The first slice run also recovered on the paths of the ports, and the engine then missed setup by 8.2 ps
at the slices' ``ack_`` inputs; the first engine run recovered on the paths into the slices, and the
budget record then found four pins over budget (``ds_valid`` of ``u_slice0`` by 93.8 ps). Both kinds of
path now keep their cells::

    recover: 7746 cells on the paths of the ports
    recover: 4069 cells kept at a slower threshold after 2 rounds of checks
    recover: worst setup slack 21.30 ps before, 21.31 ps after            (slice)
    recover: 5 link buffers to SLVT
    recover: 5605 cells on the paths of the ports and of the blocks' pins
    recover: 3407 cells to a slower threshold (1724 from LVT, 1683 from SLVT)
    recover: worst setup slack 10.63 ps before, 10.63 ps after            (engine)

Release 1.1's 22 SLVT link buffers stay, and five more joined them: each lies on a path into a slice,
whose cells keep their thresholds for the budgets, and the slices' south inputs reach their pins within
4 ps of their budget. Timed one at a time against the release 1.2 views, 20 of the 27 would keep 10.63 ps
as LVT and 3 as RVT, so the swaps are needed for setup only at seven. Their leakage is about half a
microwatt in all (the engine's SLVT cells leak 47 uW together, 19 nW each).

Cells and nets changed, from sign-off's ``frozen`` check
--------------------------------------------------------

======  =====  =======  =======  =====  ============  ==================================================
Level   added  removed  resized  moved  nets rerouted  what
======  =====  =======  =======  =====  ============  ==================================================
slice   8      0        4,077    0      41             8 write gates; 8 memory clock buffers and 4,069
                                                       thresholds
engine  73     0        3,412    0      158            9 gates and 64 hold buffers; 5 link buffers to
                                                       SLVT and 3,407 thresholds
======  =====  =======  =======  =====  ============  ==================================================

The equivalence checker proves each final netlist equal to the patched RTL (``make eqcheck-power-slice``,
``make eqcheck-power-top``, the engine's with both clocks and its pulse rule off), and the patched
wrappers equal to release 1.1's, each with its memory model as logic (``make eqcheck-power-unchanged``;
its fault target, a write gate on the read enable, fails as it must).
