lockup_01: the engine's scan chain 16 in shift, and its lock-up latch (release 1.4)
====================================================================================

Cause
-----

In shift both pins carry one clock (*Bise-MRE specification*, Clocking and reset), but the engine's shift
constraints repeated the functional crossing's exceptions between ``clk`` and ``reg_clk``: a maximum delay of
888.8 ps without clock latency and a hold false path, both directions, for a reason ("the clocks are
unrelated") that holds in func only. Sign-off, flat timing and the hand-off shift SDCs, which all read those
constraints, therefore left untimed the two places where chain 16 changes clock. The chain is stitched as its
first core flip-flop, the 85 ``reg_clk`` flip-flops, then the other core flip-flops
(``flow/mre_top/chains.tcl``).

Flat timing had a second gap: it read the kit's sequential libraries, whose clock gates pass no clock in the
timer with ``scan_en`` holding them open, so in shift every gated register was untimed there. Sign-off and
the hand-off sessions read corrected copies; flat timing now reads the same copies (``scripts/liberty.mk``).

Constraints
-----------

``constraints/mre_top_shift.sdc`` now times every path between the two clocks as a path of one clock. One
hold exception remains, from ``reg_clk`` to the D pins that the functional crossing reaches (46 pins: the
captures of the staged fields and the request synchronizer's first stage). With ``scan_en`` at 1 no scan
flip-flop takes its D pin. The SDC builds that list from the netlist and stops unless each pin is a D pin
whose flip-flop's SE pin is at logic 1 under the mode's case analysis. ``make shift-crossing-fault`` checks it
on the release 1.4 engine: 46 D pins, the hop's scan input timed from ``reg_clk``, and two faults caught:

::

    shift: the hold exception names 46 D pins
    shift: hold through u_bank0.g_free[0].entry[3]$_DFF_P_/SI starts at u_lockup_scan16/Q on reg_clk
    scan_en_low:     Error: shift_crossing.tcl, 19 shift: u_reg_port.access_addr[0]$_DFF_P_/D is reached
                     from reg_clk, and its flip-flop's SE pin is not held at 1
    clock_exception: Error: shift_crossing.tcl, 27 shift: no hold path through
                     u_bank0.g_free[0].entry[3]$_DFF_P_/SI

What the timing then showed on release 1.3
------------------------------------------

``make shift-hops`` (``scripts/shift_hop.tcl``, one timer session a corner on the final parasitics, with the
corrected sequential libraries) times the two scan inputs where chain 16 changes clock in every release's
engine; ``shift_hops_01.csv`` holds its whole output, which it writes. The 1.4 figures equal sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 14 15 15

   * - Scan input (start)
     - side
     - 1.3 SS
     - 1.3 FF
     - 1.4 SS
     - 1.4 FF
   * - ``u_reg_port.staged_write`` SI (from the first core flip-flop, on ``clk``)
     - hold
     - +349.4 ps
     - +204.3 ps
     - +348.0 ps
     - +203.4 ps
   * - ``u_bank0.g_free[0].entry[3]`` SI (from the last ``reg_clk`` flip-flop; in 1.4 from the lock-up
       latch)
     - hold
     - **-287.3 ps**
     - **-198.7 ps**
     - +4,690.3 ps
     - +4,789.3 ps
   * - the same
     - setup
     - +10,121.1 ps
     - +10,088.3 ps
     - +5,159.3 ps
     - +5,104.4 ps

The ``reg_clk`` tree reaches ``u_reg_port.staged_data[28]`` at 88 ps (SS, early) and the core tree reaches
``u_bank0.g_free[0].entry[3]`` at 442 ps, through eight buffers and the bank's clock gate; one clock-to-Q of
84 ps and a wire of 0.1 ps could not cover that. Flat timing of the release 1.3 databases with today's
constraints and libraries finds the same miss (shift, fast corner: hold -198.8 ps; the ``shift_fast`` session
of ``make flat-timing`` with the release 1.3 netlists and parasitics). Every earlier release has the same
stitching and the same miss: ``make shift-hops`` gives -287.2 to -287.3 ps (SS) and -198.6 to -198.7 ps (FF)
on the engines of releases 1.0 to 1.3.

Fix
---

``make lockup-top`` (``eco/lockup.mk``) takes the routed release 1.3 engine:

1. ``eco/lockup.tcl`` walks chain 16 from ``scan_in[16]`` by the scan inputs, finds its one change from
   ``reg_clk`` to ``clk`` (and one the other way, which needs nothing: it launches on the later clock), and
   puts ``u_lockup_scan16`` (``DLLx1_ASAP7_75t_R``, open while its clock is low) between the last ``reg_clk``
   flip-flop's output and the next flip-flop's SI. Its clock pin joins the launching flip-flop's leaf net
   (``clknet_leaf_4__08138_``, behind the register port's staging gate). It goes into the free site nearest
   the capturing flip-flop that no cell and no M1 or M2 wiring covers: (225.450, 196.020) um.
2. ``eco/lockup_route.tcl`` routes the three nets whose pins changed (the launching flip-flop's output net
   ``_00635_``, the clock leaf and the latch's output) in a session of their own, with the wiring of the
   37,408 other nets held as special wiring: 6 s, no violation left.
3. ``scripts/splice_def.py`` copies those three nets into the placed DEF, which is the final one.

Nothing else was placed, moved, resized, removed or rerouted: sign-off's frozen check against release 1.3
passes with one cell added. The latch adds no shift cycle; the scan shift simulation of the release 1.4
netlists traces it in chain 16 (``scripts/scan_shift.py``, 1,899 flip-flops) and shifts all 20 chains end to
end, and its new fault (the latch retyped to one open while its clock is high) stops the trace.

.. image:: mre_top_lockup.png
   :alt: the engine around the lock-up latch (red), 40 by 25 um

Result
------

Own timer session of the release 1.4 engine on sign-off's parasitics: functional setup +5.092 ps and hold
+10.182 ps, as release 1.3; shift hold +10.2 ps (FF) and +40.5 ps (SS), on paths away from chain 16. Flat
timing of the release 1.4 engine with four release 1.3 slices (``make own-checks-lockup``, ``flat_timing_09.csv``):
setup +9.1 ps and hold +6.5 ps, both modes and corners, the same as release 1.3's figures; the budget record
has 0 of 9,396 pin checks over budget (``budget_record_09.txt``). Sign-off's figures are in ``release_14``.
