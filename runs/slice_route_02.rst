Routed slice and its first sign-off
===================================

With the M5 keep-out along the replay buffers' pin columns, the slice routed from the clock tree of
slice_route_01 (margins of 20 ps for setup and 15 ps for hold) to a clean detailed route on M2 to M6.
One round of repair on extracted wires followed, then fill, the final database, the GDS merged with the
kit's cell layouts and the views. A full sign-off was run on that layout.

Results
-------

=========================  ==================  ==================  ==================
Figure                     global route        repaired            detailed route
=========================  ==================  ==================  ==================
Worst setup slack (SS)     -67.3 ps            +19.8 ps            +35.9 ps
Total negative slack       -226 ps             0                   0
Worst hold slack (FF)      +8.0 ps             +15.0 ps            +16.8 ps
Cells                      31,840              32,358              32,933
Cell area                  4,892.1 um2         4,956.4 um2         5,001.5 um2
Utilization                55.3%               55.8%               56.2%
Router violations                                                  0
=========================  ==================  ==================  ==================

Global routing ended with 43 gcell edges over the adjusted capacity, every one with free tracks, and no
edge short of a track. The tightest area (44.5, 34.2) um, at the mouth of the channel of pair 1, reads
111%. Routing used 253.6 mm of wire and 361,137 vias, none above M6. Every gap in the rows was filled
(176,865 fill cells of the three thresholds) and the taps stayed.

The sign-off figures agree with the flow's to within 5 ps:

=========================  ==================  ==================
Figure                     flow                sign-off
=========================  ==================  ==================
Setup slack, SS            +35.9 ps            +31.1 ps
Hold slack, FF             +16.8 ps            +16.0 ps
Clock latency, SS (mean)   225.4 ps            228.9 ps
Port register skew, SS     28.5 ps             28.8 ps
=========================  ==================  ==================

Sign-off
--------

The run passed placement, grid, equivalence, parasitics, slack, corners, LVS, routing, DRC (0 markers,
14,688 in the rules that stock blocks break), crossings, gatesim and power, and failed these items:

::

    FAIL  structure    fail unread_input: 21 unread inputs not listed under [[allow]] what = "unread_input": rg_wdata[11], ...
    FAIL  electrical   fail port_buffers: 91 ports meet logic with no buffer or pad between: ack_valid[4], dec_ready[1], ds_desc[0], ...
    FAIL  clocks       fail slew/func/TT: 76.857 ps (at most 60), u_coalescer.gen_lane[2].stored[0]$_DFFE_PP_/CLK; 337 of 5973 pins over
    FAIL  ir           fail drop/VDD: 0.937 % (at most 0.6), 6.56 mV at gen_port[0].u_port.u_replay.u_macro (27.12, 51.264)
                       fail drop/VSS: 0.88671 % (at most 0.6), 6.21 mV at gen_port[0].u_port.u_replay.u_macro (27.12, 50.88)
    FAIL  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught
    ERROR record       error run: runs/signoff.csv has no row for mre_slice

Cause and fix
-------------

The slow clock edges lay on the eight leaf nets that carried a replay buffer. Each buffer puts 50 fF of
clock pins (``rclk`` and ``wclk``) on a leaf that already drives about 40 flip-flops from one
``BUFx12_ASAP7_75t_L``. Each replay buffer now gets a clock buffer of its own beside its pins, fed from
the net that feeds the nearest leaf buffer.

The 91 inputs without a buffer drove logic straight from the pin, where placement and repair had left no
buffer (``ds_desc``, ``ds_members``, ``rg_*``, five ``eg_ready`` bits and others). The clock stage now
gives each switching input a buffer of its own beside its pin and keeps it through the repairs.

Both changes were built and signed off again in slice_route_03. The unread inputs are bits 31 to 11 of
``rg_wdata``, which the slice registers do not use, and need an entry in the sign-off configuration. The
IR drop is taken at the single supply node of each replay buffer, where its 4 mW enter the buffer's M4
bars. The worst standard cell reads 3.7 mV (0.53%). The mutant score is the testbench's, and the
record row is written by a run with ``--record``.
