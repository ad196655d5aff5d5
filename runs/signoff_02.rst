Sign-off of both levels, second architecture
============================================

Full sign-off runs with ``--record`` on the layouts of commit b3fcc07 (``slice_route_07``,
``top_route_06``), the slice first, since the engine reads the slice's report. Both give SIGNOFF PASS.

::

    SIGNOFF PASS mre_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================================  =====================  =====================
Figure                                mre_slice              mre_top
====================================  =====================  =====================
setup slack, SS                       +34.4 ps               +8.5 ps
hold slack, SS and FF                 +14.1 ps               +6.1 ps
IR drop, VDD / VSS (limit)            0.40% / 0.40% (0.6)    1.83% / 2.02% (2.4)
power, workload at TT                 86.5 mW                400.4 mW
synthesized cells                     23,256                 15,544
coverage, lines / branches            100% / 99.3%           100% / 99.3%
mutants caught, all / control         26 of 30 / 17 of 20    27 of 30 / 17 of 20
goals                                 --                     1.0 write a cycle, 6 cycles latency
run time, eight threads               14 min                 45 min
====================================  =====================  =====================

Excerpts::

    PASS  ir     drop/VDD 1.8273 % (at most 2.4), 12.8 mV at clkbuf_u_bank0_u_sram_u_macro
                 drop/VSS 2.0154 % (at most 2.4), 14.1 mV at u_slice3
    PASS  goals  bench_writes_per_cycle 1 (at least 1); bench_latency_cycles 6 (at most 9)
    PASS  levels mre_slice: build/signoff/mre_slice-full/report.json says PASS
    PASS  electrical  port_buffers: 0 ports meet logic with no buffer or pad between

The engine's IR drop fell from 2.08% to 2.02% on VSS with the shorter slices and the strip's own
straps. The uncovered branches are the saturation of the slice's corrected-error counter
(``rtl/mre_slice_regs.sv:109``) and one branch of the register port (``rtl/mre_reg_port.sv:329``).

Mutant survivors
----------------

Slice: 5 (a single error at one data position of port 4 not corrected), 8 (the north part's delayed
reset held high), 16 (the corrected-error counter's saturation), 17 (the retry read's skip rule on
port 5), and control 90, 91, 107 (a retry's follow read, the drop event's reset and the held fetch
read). Engine: 6 (a clock gate's enable held on by a reset term), 18 (the group table enabled every
cycle), 22 (a follow read displaced by a new retry), and control 93, 97, 108 (the retry's first entry
taken from the issue register). The mutant checks pass at their limits; the survivors still need
better tests or recorded proofs.

Unchecked
---------

The runs were made in the working folder, not from a clean checkout (``make signoff``).
