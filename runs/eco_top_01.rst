ECO top 01: the released engine timed against the ECO slice
============================================================

The engine's RTL and netlist do not change in release 1.1, but its four slices do, and the engine is
signed off against the views of the ECO slice (``mre_top_eco``). The ECO slice's LEF is the 1.0 slice's
line for line, so only the Liberty views differ.

Against the views of the first ECO slice that passed its own sign-off (``eco_slice_01``, attempt 3), the
released engine missed setup at SS by 11.0 ps, on seven endpoints:

::

    fail setup/func/SS: -0.010958 ns (at least 0), ack_seq[211] to u_slice3/ack_seq[19]; 7 of 16609
         endpoints miss, by 0.03362 ns in all

    ack_seq[211] (in)                          0.8408
    link_buffer_ack_seq_211/Y (BUFx2_R)        0.8702
    u_slice3/ack_seq[19] (mre_slice)           0.8702   arrival
    library setup time                        -0.1919   required 0.8593

The ECO had put one gate in front of ``head_made``, whose next state comes from the ``ack_seq`` pins, and
the slice's model takes the gate into its setup time at those pins. Inside the slice the path still met
its budget, and flat timing of the same layouts met setup by 7.1 ps, but sign-off of the engine reads
the model. ``head_made`` follows the pins every cycle and acts only with the acknowledgement register,
which the port holds empty while it is down, so it was taken out of the held link state (RTL patch and
specification, Ports out of service). Against the views of attempt 4 the engine then missed by 4.8 ps,
on eight endpoints, at ``u_slice3``'s ``eg_ready`` and ``ack_`` inputs:

::

    fail setup/func/SS: -0.004799 ns (at least 0), eg_ready[24] to u_slice3/eg_ready[0]; 8 of 16609
         endpoints miss, by 0.02136 ns in all

These inputs pass through one ``BUFx2`` link buffer each, which the flow keeps from every repair. The
ECO round ``eco/mre_top_timing.tcl`` reads the 1.0 engine with sign-off's parasitics and the ECO slice's
views, lets the repair swap thresholds only, and then swaps each link buffer whose path keeps less than
10 ps of setup to the SLVT buffer of the same size, in place. It swapped 22 of them: 4 of ``u_slice0``,
7 of ``u_slice1`` and 11 of ``u_slice3``, on ``eg_ready``, ``ack_valid``, ``ack_retry`` and five
``ack_seq`` bits. The repair itself found nothing to swap.

=====================================  ==================  ==================
Figure (sign-off, ``mre_top_eco``)     views of attempt 4  after the ECO round
=====================================  ==================  ==================
setup, func SS                         -4.8 ps             +6.1 ps
hold, func FF                          +9.3 ps             +9.3 ps
cells added, removed, moved            0                   0
cells resized                          0                   22
nets rerouted                          0                   0
=====================================  ==================  ==================

The engine's DEF therefore differs from release 1.0's only in the masters of 22 buffers, and its
``[frozen]`` table keeps ports, logic, clock tree, placement, pins, pin order and outline; all seven pass.
A layout that did not change at all could not have been checked so: sign-off refuses a frozen start
equal to the final layout ("frozen.start is the final layout itself").
