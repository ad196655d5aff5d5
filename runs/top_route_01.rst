Engine routed: hold buffers on the port links
=============================================

The first pass of the engine from placement to routing used the placement of top_place_04 and the
routed slice's timing views of each corner. The tree builder took the slices' clock pins as sinks with
their views' internal latency, and the clock stage repaired with margins of 20 ps for setup and 15 ps for
hold, as the slice does.

The tree itself came out as planned. The engine's flip-flops were clocked at 412 to 429 ps at SS, and the
slices' clock pins at 162 to 203 ps, which with the slices' internal latency of about 226 ps puts both
levels' registers within some 15 ps of each other.

The hold repair then put 3,792 buffers on the port links. Each engine port pin lies under its slice's
south edge, on the track of the slice pin, and the link nets are a few microns long. Every link input
failed the hold margin at FF by up to 15 ps, so the repair cut each of these nets and placed its buffer
north of the slices, the nearest free row, some 100 um away. At global routing those nets ran back along
the die's south edge, where the slices leave no capacity.

::

    [INFO GRT-9038] Overflow of the first routes: 57454 tracks on 12496 gcell edges, 9418 edges short of tracks.
    [INFO GRT-9038] Overflow: 66 tracks on 66 gcell edges, 65 edges short of tracks.

     1   39.7  661.7  580.4  788.4 ^ u_slice0/eg_desc[308] (mre_slice)
     1   43.9  370.2  356.6 1145.0 ^ hold17029/Y (BUFx2_ASAP7_75t_R)
               659.5  195.9 1340.9 ^ eg_desc[308] (out)
                            -453.2   slack (VIOLATED)

The first pass of detailed routing left 83,265 violations, mostly shorts on M7 and spacing on M6, and the
run was stopped there.

The same stage showed two constraint faults. After the tree, ``at_mean_arrival`` names a reference
register about 440 ps into the tree at SS, and the reset bounds then took in that latency: ``rst_n``
missed its 444 ps bound by 35 ps. The scan data pins were bounded like the ingress (445 ps), which left
55 ps for a wire of about 100 um from the north edge to each slice, and ``scan_in[4]`` missed setup into
``u_slice1`` by 46 ps.

=============================  ==============  ==============
Figure                         clock tree      global route
=============================  ==============  ==============
Worst setup slack (SS)         -1.4 ps         -453.2 ps
Worst hold slack (FF)          -0.7 ps         -1.8 ps
Cells                          20,520          28,918
Hold buffers added             3,792
Overflow at the end            0               66 edges
=============================  ==============  ==============

Fixes, in top_route_02: the port link nets are kept from the repairs, each slice's clock pin is offset by
a buffer where that evens out its links' hold, the resets count from the ideal clock edge, and the scan
data pins are bounded by the cycle alone in functional mode (their budget is the shift mode's).
