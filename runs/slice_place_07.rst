Placed slice at the real clock
==============================

The slice was synthesized from the RTL of the day (24,584 cells, 5,762 registers), swapped to scan
flip-flops after the floorplan, stitched into four chains by location after global placement, repaired
and legalized. Timing is at the slow corner (SS, 0.63 V, 100 C) on placement wires, with ideal clocks,
5% derates on cells and wires, 10% on the replay buffers and 30 ps of setup uncertainty. Every endpoint
meets, and the placed netlist is proved equivalent to the RTL with ``scan_en`` held at 0.

Results
-------

=====================  ==================================
Figure                 slice_place_07
=====================  ==================================
Outline                124.920 x 98.010 um
Cells                  26,743, and 1,960 taps
Cell area              4,250.2 um2
Utilization            54.9%
SLVT share             16.5%
Worst setup slack      +30.1 ps
Total negative slack   0
Worst hold (ideal)     -11.6 ps
Scan chains            4, of equal length within one
Equivalence            proved
=====================  ==================================

Worst paths
-----------

The worst path runs inside the coalescer, from a lane's stored handle through the compare against the
held entries and the count adder to a held count:

::

    Startpoint: u_coalescer.gen_lane[7].stored[11]$_SDFFE_PP0P_
    Endpoint: u_coalescer.gen_entry[8].held_count[2]$_SDFFE_PP0P_
        24   20.1   84.6   47.0  133.5 v rebuffer1071/Y (INVx2_ASAP7_75t_SL)
        24   19.7   98.2   64.3  197.8 ^ rebuffer1072/Y (INVx3_ASAP7_75t_L)
         3    5.4   64.4   57.0  342.1 ^ _30641_/Y (AND4x1_ASAP7_75t_SL)
        16   13.0   58.3   48.6  480.7 v _30648_/Y (XOR2x2_ASAP7_75t_SL)
         1    1.1   66.6   45.1  696.4 ^ _32376_/SN (FAx1_ASAP7_75t_SL)
                                  30.1   slack (MET)

=============================================================  =========
Path                                                           Slack
=============================================================  =========
u_coalescer lane stored handle to held count                   +30.1 ps
u_coalescer lane stored handle to entry_open                   +31.2 ps
gen_port[*].u_port.ack_seq_q to credit                         +33.3 ps
u_coalescer entry_valid to lane stored handle                  +33.5 ps
eg_ready to gen_port[*].u_port.send_ptr                        +34.5 ps
rst_n to u_regs.poison_logged_seq                              +37.6 ps
outputs, worst (rg_rdata)                                      +164.7 ps
=============================================================  =========

Cause and fix
-------------

No path needs an RTL change to meet the target at placement. The reset and the port's pointer paths
moved by up to 30 ps between runs of nearly the same netlist, and the record of the reset tree
(slice_reset.rst) gives the one change that is advised ahead of the clock tree.

Unchecked
---------

Hold, the clock tree, routing and extraction are later stages. The fixed outline stands at 54.9%
because the RTL has grown since the outline was set, and the RTL of slice_place_09 brought it to 57.3%,
where the floorplan check fails its utilization item (53% plus or minus 3). The placer's routing
estimate then puts its top 1% of bins at 1.117 of the target.
