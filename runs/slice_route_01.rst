Slice clock tree and the first detailed route
=============================================

The clock tree was built on the placed slice of 10:16 (29,590 cells, 4,657.9 um2 of cells, 53.5%
utilization, worst setup slack +29.9 ps with ideal clocks). The tree uses ``BUFx12_ASAP7_75t_L`` alone,
with clock wires estimated on M5, a slew aim of 50 ps and a skew limit of 30 ps. The clock pins of the
eight replay buffers are taken off ``clk`` before the tree is built and put back on the register tree
afterwards. The constraints are then read again, so that the port budgets count from the mean arrival of
the tree, and setup and hold are repaired at SS and FF together.

Clock tree
----------

The tree has 243 buffers on at most 7 levels and gives 223 to 244 ps of latency with 21 ps of skew
at the slow corner, well inside the 350 ps of the slice.

::

    [INFO CTS-0901]  Latency 223.0 - 244.1 ps, skew 21.1 ps, largest slew at a register 49.1 ps, wire 10963 um

Three repairs of the same tree were compared.

=========================  ==================  ==================  ==================
Figure                     margins 10 / 10 ps  sign-off aim        margins 20 / 15 ps
=========================  ==================  ==================  ==================
Worst setup slack          +4.5 ps             -61.0 ps            +2.0 ps
Total negative slack       0                   -356 ps             0
Worst hold slack           +10.0 ps            0.0 ps              +15.0 ps
Hold buffers               1,289               over 5,800          1,877
Cells                      31,262              36,794              31,840
Cell area                  4,859.2 um2         5,335.0 um2         4,892.1 um2
=========================  ==================  ==================  ==================

Under the router's sign-off aim, hold into the replay buffers read 71 ps short (``wdata_in`` and
``ren_in``), and the hold buffers on the paths from ``eg_ready`` to ``ren_in`` then cost setup:

::

    Startpoint: eg_ready[6] (input port clocked by clk)
    Endpoint: gen_port[6].u_port.u_replay.u_macro
                          420.0  667.5 v input external delay
         1    5.2   26.7   49.8 1103.8 v hold23961/Y (BUFx4_ASAP7_75t_R)
                                 -61.0   slack (VIOLATED)

Sign-off times the extracted layout with OpenSTA and its tables, without that aim, so the flow repairs
in plain timing with margins of 20 ps for setup and 15 ps for hold.

First detailed route
--------------------

Global routing left no gcell edge short of tracks (72 edges over the adjusted capacity, all with free
tracks; the tightest area at 109%). After repair on the global routes, the router stopped with 694
violations, and a second route in the repair after it left 634.

::

    Viol/Layer          M2     M4     V4     M5     V5     M6
    Cut Spacing          0      0     30      0     23      0
    eolKeepOut           2     87      0     32      0      4
    EOL                  1     71      0     11      0      3
    Metal Spacing        0    271      0      7      0      2
    Short                0     89      0      7      0     24
    [WARNING DRT-9910] 694 violations are left after 6 rounds; this layout does not close.

Almost all markers lay on M4 at the pin columns of the replay buffers of ports 0, 2 and 5 (x = 23, 55
and 75 um), between signal nets and the buffers' own supply bars:

::

    violation type: Short
        srcs: net:_06041_ net:VDD
        bbox = (22.9880, 34.7990) - (23.0170, 34.8010) on Layer M4

The router had reached such pins with a via from M5 straight down onto the 24 nm pin. The via's M4
landing reaches 77 nm into the macro, past the ends of the M4 supply bars, which begin 48 nm inside its
edge.

::

    - _06041_ ( gen_port\[0\].u_port.u_replay.u_macro rdata_out[3] ) ...
      + ROUTED M4 ( 22956 34812 ) RECT ( 11 -12 61 12 )
      NEW M4 ( 22956 34812 ) VIA45

Cause and fix
-------------

Trials on the same global routes gave 690 violations with another router seed, 742 with vias held inside
the pins on M4 and 736 after the router's own mending pass. A routing obstruction on M5, 0.1 um to each
side of every pin column and over the height of the buffer, left the router no way onto a pin but on M4,
and the same route closed with no violation. The route stage now places that obstruction before global
routing (slice_route_02).

Unchecked
---------

The tree was judged on placement wires only, and the first route was not extracted. The replay buffers'
clock pins on the leaf nets were later found to slow those leaves' edges (slice_route_03).
