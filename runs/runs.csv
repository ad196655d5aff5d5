run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
slice_place_01,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.011,,,4014.7,25374,plan outline 121.992 x 93.960 um; utilization 56.6%; worst slack +0.014 ns
slice_place_02,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.012,,,4020.4,25361,outline 124.920 x 98.010 um fixed from slice_place_01 at 53.0%; worst slack +0.016 ns
slice_place_03,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.011,,,4098.5,25798,newer RTL; density 0.62; utilization 53.7%; worst slack +0.008 ns; routing estimate top 1% at 1.037
slice_place_04,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.012,,,4102.8,25950,trial density 0.55; worst slack +0.010 ns; routing estimate top 1% at 1.016
slice_place_05,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.011,,,4086.6,25683,trial density 0.70; worst slack +0.008 ns; routing estimate top 1% at 1.113
slice_place_06,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.011,,,4235.5,27089,density 0.55 with flow checks; newer RTL; utilization 54.8%; worst slack +0.007 ns; SLVT 13.9%
slice_place_06_aim,2026-12-21,0e24f26-dirty,mre_slice,place,-0.012,-0.298,-0.012,,,4348.7,28318,trial: slice_place_06 read and repaired under the router's sign-off aim; all failing ends from rst_n; SLVT 26.8%
slice_place_07,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.012,,,4250.2,26743,newer RTL (coalescer); row slivers between pairs dropped; utilization 54.9%; worst slack +0.030 ns; SLVT 16.5%
slice_place_07_aim,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.013,,,4337.0,28076,trial: slice_place_07 under the sign-off aim; worst slack +0.013 ns (coalescer); rst_n +0.021 ns; SLVT 21.7%
slice_reset_reg,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.008,,,4301.9,27534,trial: RTL of slice_place_07 with rst_n registered per unit; worst slack +0.037 ns
slice_reset_reg_aim,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.013,,,4354.9,28232,trial: the same under the sign-off aim; worst slack +0.012 ns; no reset path among the worst; SLVT 18.7%
slice_depth3,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.012,,,4507.0,28007,trial: PREFETCH_DEPTH 3; 25374 cells synthesized; utilization 57.1%; worst slack +0.005 ns
slice_depth3_aim,2026-12-21,0e24f26-dirty,mre_slice,place,-0.015,-1.783,-0.012,,,4599.0,29283,trial: PREFETCH_DEPTH 3 under the sign-off aim; failing ends from rst_n
slice_place_08,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.012,,,4588.4,29114,newer RTL (26364 cells synthesized); utilization 57.8% in the fixed outline; worst slack +0.021 ns (coalescer); equivalence proved; early sign-off PARTIAL with lock placement exceptions constrained sdc passed
slice_place_09,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.009,,,4534.6,28917,RTL of 09:29 (26418 cells synthesized); utilization 57.3% in the fixed outline; worst slack +0.014 ns (coalescer); routing estimate top 1% at 1.117; equivalence proved
slice_place_09_aim,2026-12-21,0e24f26-dirty,mre_slice,place,0.000,0.000,-0.012,,,4653.5,30203,trial: make place-slice PNR_AIM=1 on the same RTL; worst slack +0.003 ns; SLVT 21.5%
top_place_01,2026-12-21,47c1133-dirty,mre_top,place,0.000,0.000,-0.009,18,,2874.9,18910,RTL of 10:00 (16278 cells synthesized); slice abstract and timing view from the slice placement (130.44 x 102.33 um); die 553.80 x 203.58 um; utilization 52.7%; worst slack +0.014 ns; keep-out 1.08 um above the slices; overflow in gcell edges short at the end of global routing
top_place_02,2026-12-21,47c1133-dirty,mre_top,place,0.000,0.000,-0.009,1,,2906.4,19026,same netlist; keep-out 3.24 um above the slices; utilization 52.7%; worst slack +0.035 ns (eg_ready through the slice view); top's own worst +0.039 ns (u_dec_merge); trial detailed route without clock tree 0 violations; early sign-off PARTIAL with 5 of 5 passed
top_place_03,2026-12-21,47c1133-dirty,mre_top,place,0.000,0.000,-0.009,2,,2858.3,18905,same netlist and settings; memories moved by up to 36 nm; utilization 52.6%; worst slack +0.019 ns (u_dec_merge queue head to link register); trial detailed route without clock tree 0 violations; early sign-off PARTIAL with 5 of 5 passed
top_place_04,2026-12-21,47c1133-dirty,mre_top,place,0.000,0.000,-0.012,1,,2849.4,18802,top_place_03 with the slice abstract and timing view rewritten from the slice placement of 10:07 (same outline); utilization 52.6%; worst slack +0.012 ns (u_dec_merge link read_ptr to link register); trial detailed route without clock tree 0 violations; early sign-off PARTIAL with 5 of 5 passed
slice_route_01_cts,2026-12-21,aa9b6a1-dirty,mre_slice,cts,0.000,0.000,0.010,,,4859.2,31262,trial: tree of BUFx12_ASAP7_75t_L on the placement of 10:16; repair margins 10 ps setup and 10 ps hold; latency 223 to 244 ps at SS; worst slack +0.004 ns
slice_route_01_aim,2026-12-21,aa9b6a1-dirty,mre_slice,cts,-0.061,-0.356,0.000,,,5335.0,36794,trial: the same tree repaired under the router's sign-off aim; over 5800 hold buffers; eg_ready to the replay buffers' ren_in fails setup; not used
slice_route_01,2026-12-21,aa9b6a1-dirty,mre_slice,route,,,0.015,0,694,,,repair margins 20 ps setup and 15 ps hold; 72 gcell edges over the adjusted capacity and none short; 694 router violations at the replay buffers' pin columns (M4 and V4) and 634 after a second route
slice_route_02,2026-12-21,aa9b6a1-dirty,mre_slice,route,0.000,0.000,0.017,0,0,5001.5,32933,M5 kept clear 0.1 um along the replay buffers' pin columns; worst slack +0.036 ns; sign-off setup +0.031 ns and hold +0.016 ns; sign-off FAIL on clock slew 76.9 ps at TT and 91 unbuffered inputs and IR 0.94% and unread rg_wdata[31:11] and mutants
slice_route_03,2026-12-21,aa9b6a1-dirty,mre_slice,route,0.000,0.000,0.017,0,0,5023.7,33388,input buffers and a clock buffer for each replay buffer; worst slack +0.043 ns; insertion at most 236 ps at SS; port register skew 10 ps; sign-off setup +0.040 ns and hold +0.016 ns; sign-off FAIL on IR 0.94% and the missing record row; mutants open
slice_route_04,2026-12-21,aa9b6a1-dirty,mre_slice,route,0.000,0.000,0.017,0,0,5012.4,33192,trial: replay buffers' macro grid with its own M5 straps at 2.0 um and halo 0 in a copy of the grid script; rebuilt from the floorplan; IR 0.39% on both rails; sign-off setup +0.033 ns and hold +0.016 ns; grid drc lvs routing clocks electrical pass
slice_route_04_halo,2026-12-21,aa9b6a1-dirty,mre_slice,route,0.000,0.000,0.017,0,0,4997.3,33014,trial: the same macro grid with the placement halo of 0.54 by 1.08 um; core straps cut beside the buffers and rails there without vias (PDN-0257); IR 1.17% on VDD at replay buffer 0's clock buffer
slice_signoff_01,2026-12-21,4c2aa46,mre_slice,signoff,0.033,0.000,0.016,0,0,5012.4,33192,full sign-off SIGNOFF PASS with the replay buffers' own M5 straps; static drop 0.39%; utilization 56.2%; power 89.4 mW
top_route_01,2026-12-21,98343fa-dirty,mre_top,route,-0.453,-43.307,-0.002,66,83265,,28918,first pass against the routed slice's views; 3792 hold buffers on the port links placed north of the slices; the links detoured along the south edge; stopped in the first pass of detailed route
top_route_02,2026-12-21,cad30e6,mre_top,signoff,0.020,0.000,0.005,0,0,3333.2,24646,port link nets kept and slice clock offsets; full sign-off FAIL on IR 3.86%/4.16% and scan_en slew and unlisted crossings and scan port bounds and the tool items; 21 checks passed
top_ir_01,2026-12-21,2f8dd4a-dirty,mre_top,signoff,,,,0,0,,,trial: M7 at 3.6 um over the slices and own M5 straps over the memories; sign-off ir and electrical only; VDD passes and VSS 2.53% at the east slice; slew passes
top_route_03,2026-12-21,ddc19c5,mre_top,signoff,0.023,0.000,0.004,0,0,3273.3,23796,M7 at 2.7 um over the slices and M8/M9 at 2.0 um; full sign-off SIGNOFF OPEN with 26 passed; IR 2.08%; open only on the port link tool items and the throughput goal; flat timing met
slice_signoff_02,2026-12-21,ddc19c5,mre_slice,signoff,0.033,0.000,0.016,0,0,5012.4,33192,the same layout rebuilt in a clean clone by make signoff; SIGNOFF PASS with --record (new figure bench_slice_decrements_per_cycle 1.48)
make_signoff_01,2026-12-21,ddc19c5,both,signoff,0.023,0.000,0.004,0,0,3273.3,23796,make signoff in a clean clone: both levels to GDS; slice sign-off FAIL on record only (new bench figure); after the slice's --record run and eef0dcf it resumed: engine SIGNOFF OPEN with 26 passed and record matched; every own check and fault test passed
top_strip_01,2026-12-21,58fe348 rtl+strip flow,mre_top,signoff,0.000,0.000,-0.003,0,0,3355.8,22588,link strip of 12 rows with one buffer a port link; sign-off electrical and parasitics only: both pass (port_buffers pass); hold -2.9 ps on the link inputs at FF before the rebudget
slice_route_05,2026-12-21,1972c2e,mre_slice,route,0.000,0.000,0.017,0,0,4475.6,28633,second architecture with the old budgets; synthesis 23428 cells; routed utilization 51.6%
top_route_04,2026-12-21,1972c2e,mre_top,route,-0.011,-0.066,0.015,0,0,5216.4,33625,second architecture and link strip with the old slice budgets; the south link inputs miss setup by the link buffer
flat_02,2026-12-21,1972c2e,both,flat,0.000,0.000,0.011,,,,,first flat timing of the design with both changes: setup +0.5 ps and hold +11.0 ps; 2041 pin checks over budget (runs/budget_record_02.txt)
slice_route_06,2026-12-21,1972c2e-dirty,mre_slice,route,0.000,0.000,0.015,0,0,4492.7,28757,rebudgeted ports (south 445/490; north 500/580; hold 5); routed utilization 51.8%
top_route_05,2026-12-21,1972c2e-dirty,mre_top,route,0.000,0.000,0.002,0,0,5118.5,29938,against the rebudgeted slice; clock offsets BUFx2 on all four slices
flat_03,2026-12-21,1972c2e-dirty,both,flat,0.000,0.000,0.005,,,,,after the rebudget: setup +20.2 ps and hold +5.1 ps in func; shift met; 0 pin checks over budget (runs/budget_record_03.txt)
top_phys_05,2026-12-21,c145f77,mre_top,signoff,0.027,0.000,-0.005,0,0,5118.5,29938,every check without the testbench on top_route_05: all pass but hold at FF (-4.6 ps on u_slice0's link inputs); DRC and LVS of the link strip pass
slice_route_07,2026-12-21,c145f77-dirty,mre_slice,route,0.000,0.000,0.015,0,0,4454.1,28360,slice height cut to 95.31 um: placed 52.9% and routed 55.3%
top_route_06,2026-12-21,c145f77-dirty,mre_top,route,0.000,0.000,0.007,0,0,5398.0,33629,offset reserves 10 ps hold and 5 ps setup; engine 553.80 x 199.80 um; sign-off slack alone: setup +8.5 ps and hold +6.1 ps
flat_04,2026-12-21,c145f77-dirty,both,flat,0.000,0.000,0.008,,,,,setup +14.1 ps and hold +7.7 ps flat in both modes; 0 pin checks over budget (runs/budget_record_04.txt)
slice_signoff_03,2026-12-21,b3fcc07,mre_slice,signoff,0.034,0.000,0.014,0,0,4454.1,23256,full sign-off with --record: SIGNOFF PASS with 27 passed; IR 0.40%; mutants 26/30 and 17/20
top_signoff_04,2026-12-21,b3fcc07,mre_top,signoff,0.008,0.000,0.006,0,0,5398.0,15544,full sign-off with --record: SIGNOFF PASS with 29 passed; IR 1.83%/2.02%; goals 1.0 write a cycle and 6 cycles; mutants 27/30 and 17/20
make_signoff_02,2026-12-22,d06fd4d,both,signoff,0.008,0.000,0.006,0,0,5398.0,15544,make signoff in a clean clone: both levels rebuilt to GDS; SIGNOFF PASS on both with the record matched (slice 28 and engine 30 checks); every own check and fault test passed; 68 min
ci_d67bd2c,2026-12-22,d67bd2c,both,ci,,,,,,,,CI dry run on a clean clone: 10 passed and 0 failed; mutants slice 29/30 and 19/20 and engine 28/30 and 20/20 with the survivors' cases
slice_release_01,2026-12-22,0e56f23,mre_slice,signoff,0.034,0.000,0.014,0,0,4395,23256,signoff run --release on the layout of slice_route_07: SIGNOFF PASS with 28 passed and the record matched; mutants 29/30 and 19/20; 16 min
top_route_07,2026-12-22,2d00a74,mre_top,route,0.000,0.000,0.008,0,0,,33898,laid out again from the clock tree stage against slice views written from the sign-off extraction; offsets none/none/BUFx6f_SL/none
flat_05,2026-12-22,2d00a74,both,flat,0.000,0.000,0.005,,,,,setup +19.0 ps and hold +5.3 ps flat in both modes with sign-off's parasitics in both levels; 0 pin checks over budget (runs/budget_record_05.txt)
top_signoff_05,2026-12-22,2d00a74,mre_top,signoff,0.006,0.000,0.009,0,0,5218.7,15544,full sign-off with --record on top_route_07: SIGNOFF PASS with 29 passed; IR 1.82%/2.02%; 400.3 mW; goals met; mutants 28/30 and 20/20; 52 min
release_01,2026-12-22,8b866a6,both,signoff,0.006,0.000,0.009,0,0,,,make signoff SIGNOFF_FLAGS=--release in a clean clone: SIGNOFF PASS on mre_slice (28) and mre_top (30) with the record matched; every own check and fault test passed; make handoff and its checks passed; engine sign-off run twice (the first stopped by a full disk)
eco_slice_01a,2026-12-22,cec4e9b-dirty,mre_slice,eco,-0.003,-0.003,0.012,0,0,,,ECO stage on the routed 1.0 slice: sign-off slack -3.1 ps (rst_n to high_ptr[5]); 30 1.0 cells moved one site; 39 scan-enable pins over slew (runs/eco_slice_01.rst attempt 1)
eco_slice_01b,2026-12-22,7a6f757,mre_slice,eco,0.000,0.000,0.012,0,0,4641.9,30576,ECO with 1.0 cells locked; sign-off setup +12.3 ps hold +11.8 ps; frozen passes; 2216 cells added none moved (attempt 3)
eco_slice_01c,2026-12-22,257eaa8,mre_slice,eco,0.000,0.000,0.011,0,0,4641.6,30580,head_made out of the held link state; sign-off setup +18.5 ps hold +11.3 ps; ECO netlist proved equal to the patched RTL (attempt 4)
eco_top_01,2026-12-22,48d4c82,mre_top,eco,0.000,0.000,0.008,0,0,5218.7,15544,1.0 engine against the ECO slice views: sign-off setup -4.8 ps at u_slice3 eg_ready; 22 link buffers swapped to SLVT in place: setup +6.1 ps hold +9.3 ps; frozen passes
flat_eco_01,2026-12-22,48d4c82,both,flat,0.000,0.000,0.007,,,,,engine ECO with four ECO slices: setup +12.5 ps and hold +7.0 ps flat in both modes; 0 pin checks over budget
release_11,2026-12-22,4d1d84a,both,signoff,0.006,0.000,0.006,0,0,,,make signoff SIGNOFF_FLAGS=--record in a clean clone: SIGNOFF PASS on mre_slice_eco (29) and mre_top_eco (30); every own check and fault test passed; ECO added 2077 slice cells and resized 22 engine cells; 83 min
release_11r,2026-12-22,d73a658,both,signoff,0.006,0.000,0.006,0,0,,,make signoff SIGNOFF_FLAGS=--release in a clean clone: SIGNOFF PASS on mre_slice_eco (30) and mre_top_eco (31) with the release bars; every recorded figure matched; own checks passed; 75 min
power_slice_01,2026-12-22,4df6382-dirty,mre_slice,eco,0.000,0.000,0.004,0,0,,,every replay clock pin gated after the memory's clock buffer (ICGx5 SLVT): memory clocks 21 ps later at SS; hold at the memory inputs +3.6 ps with one buffer; engine against its views setup -8.2 ps hold -2.0 ps (attempt 1)
power_slice_02,2026-12-22,4df6382-dirty,mre_slice,eco,0.000,0.000,0.012,0,0,,,as 01 with the hold of the memory pins kept by repair: a buffer on the shared ack_seq[48] net took 41 ps from a port path; engine setup -4.3 ps (attempt 2)
power_slice_03,2026-12-22,4df6382-dirty,mre_slice,eco,-0.020,0.000,0.010,0,0,,,gates in the place of the memory clock buffers: memory clocks 5 ps earlier than release 1.1 but gate enable setup -20 ps (attempt 3)
power_slice_04,2026-12-22,4df6382-dirty,mre_slice,eco,0.000,0.000,0.007,0,0,,,all replay clocks gated, hold buffers only at memory pins: slice setup +15.0 ps; engine setup -5.2 ps hold -0.8 ps at ack_ inputs (attempt 4); replay read clocks left free from here
power_slice_05,2026-12-22,4df6382-dirty,mre_slice,eco,0.000,0.000,0.012,0,0,,,write clocks gated after the buffer: 265 hold buffers at the write pins; read clock 11 to 13 ps early, engine -2.0 ps with 42 link buffers to SLVT still -0.5 ps; buffer threshold R brought it back: engine +10.0 ps after 3 link swaps
power_slice_06,2026-12-22,4df6382-dirty,mre_slice,eco,0.000,0.000,0.012,0,0,,,write gates fed ahead of the buffer: 4 hold buffers; read clock 3 to 7 ps early (LVT) or 5 to 16 ps late (RVT): engine needed 30 and 59 link swaps for +3.9 ps
power_slice_07,2026-12-22,4df6382-dirty,mre_slice,eco,0.000,0.000,0.012,0,0,,,write gates fed ahead of the buffer and the buffer resized (BUFx3 SLVT or BUFx8 LVT): read clock within 2 ps at both corners; 8 cells added, 0 hold buffers; setup +21.3 ps; 4069 cells to RVT or LVT
power_top_01,2026-12-22,4df6382-dirty,mre_top,eco,0.000,0.000,0.008,0,0,,,9 memory clock gates and 64 hold buffers at memory pins against the power_slice_07 views: setup +9.3 ps; 5 link buffers to SLVT: +10.6 ps; 3407 cells to RVT or LVT off the paths of the ports and of the slices' pins
flat_power_01,2026-12-23,b00dac4,both,flat,0.000,0.000,0.007,,,,,release 1.2 engine with four release 1.2 slices: setup +9.4 ps and hold +6.6 ps flat in both modes and corners; 0 of 9396 pin checks over budget
release_12,2026-12-23,b00dac4,both,signoff,0.007,0.000,0.005,0,0,,,record runs in the working tree: SIGNOFF PASS mre_slice_power (29); mre_top_power 29 passed, levels failed on a stale slice report, then levels power ir and the recorded checks passed in partial runs; power slice 63.34 mW engine 281.39 mW
release_12_clean,2026-12-23,4336354,both,signoff,0.007,0.000,0.005,0,0,,,make signoff in clean clones with --record (record unchanged) and --release: SIGNOFF PASS mre_slice_power (30) and mre_top_power (31) with the release bars; every recorded figure matched; own checks and make handoff checks passed
power_line_12,2026-12-23,4ab588f,both,power,,,,,,,,release 1.2 databases in the workload's traffic window (make power-line-1.2): slice 84.273 mW 0.35% drop; engine 386.78 mW 1.96% drop; repeated in the release 1.3 clone
spare_slice_01,2026-12-23,fd372e7,mre_slice,eco,0.000,0.000,0.006,0,0,79.4,552,8 islands of 62 spares and 7 tie cells; 56 tie nets routed; nothing else placed moved resized or removed; worst reach 42.6 um of 50
spare_top_01,2026-12-23,fd372e7,mre_top,eco,0.000,0.000,0.010,0,0,278.0,1932,28 islands against the release 1.3 slice views; 196 tie nets routed; worst reach 40.0 um of 50
flat_spare_01,2026-12-23,7d5b2ff,both,flat,0.000,0.000,0.0065,,,,,release 1.3 engine with four release 1.3 slices: setup +9.1 ps and hold +6.5 ps flat in both modes and corners; 0 of 9396 pin checks over budget (flat_timing_08.csv)
release_13,2026-12-23,7d5b2ff,both,signoff,0.005,0.000,0.006,0,0,,,make signoff --release in a clean clone: SIGNOFF PASS mre_slice_spare (30) and mre_top_spare (31); record matched; line-rate power 84.2757 and 386.793 mW; drop 0.35% and 1.96%
lockup_top_01,2026-12-24,15560ed,mre_top,eco,0.000,0.000,0.010,0,0,0.22,1,lock-up latch u_lockup_scan16 (DLLx1) in scan chain 16 between u_reg_port.staged_data[28] and u_bank0.g_free[0].entry[3]; 3 nets routed alone with 0 violations; shift hold of the hop -198.7 ps (release 1.3) to +4789.3 ps at FF (runs/lockup_01.rst)
flat_lockup_01,2026-12-24,0804955,both,flat,0.000,0.000,0.0065,,,,,release 1.4 engine with four release 1.3 slices and the corrected sequential libraries: setup +9.1 ps and hold +6.5 ps in both modes and corners; 0 of 9396 pin checks over budget (flat_timing_09.csv)
lockup_checks_01,2026-12-24,0804955,both,checks,,,,,,,,make own-checks-lockup: insertion 220.1 and 418.8 ps; SLVT 9.0% and 2.4%; scan shift of 20 chains end to end with the latch in chain 16; reset runs; netlist faults 14 of 14; flat faults 8 of 8; spare check and faults; shift constraints' check with 2 faults
release_14,2026-12-24,6612d11,both,signoff,0.005,0.000,0.010,0,0,,,make signoff --release in a clean clone (layouts and slice sign-off from cbe126c): SIGNOFF PASS mre_slice_spare (30) and mre_top_lockup (31); record matched; chain 16 shift hold +203.4 and +4789.3 ps at FF; line-rate power 386.793 mW and drop 1.964% as release 1.3
