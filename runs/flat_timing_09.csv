wires,mode,corner,scope,figure,value_ps,limit_ps,verdict,at
extracted,func,slow,engine,unannotated_nets,0,0,met,
extracted,func,slow,engine,setup_worst,9.1,0,met,
extracted,func,slow,engine,setup_total,0.0,0,met,
extracted,func,slow,engine,hold_worst,36.4,0,met,
extracted,func,slow,engine,hold_total,0.0,0,met,
extracted,func,slow,u_slice0,setup_worst,19.8,0,met,u_slice0/u_retire.acked[25]$_SDFF_PP0_/D
extracted,func,slow,u_slice0,hold_worst,38.3,0,met,u_slice0/u_regs.discard_count[83]$_SDFF_PP0_/SI
extracted,func,slow,u_slice1,setup_worst,17.7,0,met,u_slice1/gen_port[1].u_port.prefetch_count[1]$_SDFF_PP0_/D
extracted,func,slow,u_slice1,hold_worst,38.3,0,met,u_slice1/u_regs.discard_count[83]$_SDFF_PP0_/SI
extracted,func,slow,u_slice2,setup_worst,20.1,0,met,u_slice2/gen_port[0].u_port.prefetch_count[1]$_SDFF_PP0_/D
extracted,func,slow,u_slice2,hold_worst,36.4,0,met,u_slice2/gen_port[2].u_port.ack_held_seq[6]$_DFF_P_/D
extracted,func,slow,u_slice3,setup_worst,9.1,0,met,u_slice3/u_retire.acked[25]$_SDFF_PP0_/D
extracted,func,slow,u_slice3,hold_worst,38.3,0,met,u_slice3/u_regs.discard_count[83]$_SDFF_PP0_/SI
extracted,func,slow,engine,insertion_max,418.8,595,met,u_retire.g_entry[113].even_word[12]$_DFF_P_/CLK
extracted,func,slow,u_slice0,insertion_to_pin,213.3,245,met,u_slice0/clk
extracted,func,slow,u_slice0,insertion_inside,196.1,350,met,u_slice0/u_slice_in.word[54]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice1,insertion_to_pin,208.2,245,met,u_slice1/clk
extracted,func,slow,u_slice1,insertion_inside,196.0,350,met,u_slice1/u_slice_in.word[54]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice2,insertion_to_pin,218.8,245,met,u_slice2/clk
extracted,func,slow,u_slice2,insertion_inside,195.4,350,met,u_slice2/u_slice_in.word[54]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice3,insertion_to_pin,206.1,245,met,u_slice3/clk
extracted,func,slow,u_slice3,insertion_inside,196.0,350,met,u_slice3/u_slice_in.word[54]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice0,mean_arrival,398.1,,,
extracted,func,slow,u_slice1,mean_arrival,392.9,,,
extracted,func,slow,u_slice2,mean_arrival,403.0,,,
extracted,func,slow,u_slice3,mean_arrival,390.8,,,
extracted,func,fast,engine,unannotated_nets,0,0,met,
extracted,func,fast,engine,setup_worst,200.9,0,met,
extracted,func,fast,engine,setup_total,0.0,0,met,
extracted,func,fast,engine,hold_worst,6.5,0,met,
extracted,func,fast,engine,hold_total,0.0,0,met,
extracted,func,fast,u_slice0,setup_worst,205.6,0,met,u_slice0/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice0,hold_worst,7.6,0,met,u_slice0/gen_port[6].u_port.u_replay.u_macro/raddr_in[0]
extracted,func,fast,u_slice1,setup_worst,200.9,0,met,u_slice1/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice1,hold_worst,12.7,0,met,u_slice1/gen_port[6].u_port.u_replay.u_macro/raddr_in[0]
extracted,func,fast,u_slice2,setup_worst,206.5,0,met,u_slice2/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice2,hold_worst,6.5,0,met,u_slice2/gen_port[6].u_port.u_replay.u_macro/raddr_in[0]
extracted,func,fast,u_slice3,setup_worst,201.5,0,met,u_slice3/gen_port[5].u_port.u_replay.u_macro/raddr_in[0]
extracted,func,fast,u_slice3,hold_worst,12.8,0,met,u_slice3/gen_port[0].u_port.ack_held_retry$_DFF_P_/D
extracted,func,fast,u_slice0,mean_arrival,247.0,,,
extracted,func,fast,u_slice1,mean_arrival,242.1,,,
extracted,func,fast,u_slice2,mean_arrival,247.9,,,
extracted,func,fast,u_slice3,mean_arrival,241.3,,,
extracted,shift,slow,engine,unannotated_nets,0,0,met,
extracted,shift,slow,engine,setup_worst,430.8,0,met,
extracted,shift,slow,engine,setup_total,0.0,0,met,
extracted,shift,slow,engine,hold_worst,36.4,0,met,
extracted,shift,slow,engine,hold_total,0.0,0,met,
extracted,shift,slow,u_slice0,setup_worst,5531.1,0,met,u_slice0/gen_port[5].u_port.u_replay.u_macro/raddr_in[2]
extracted,shift,slow,u_slice0,hold_worst,38.3,0,met,u_slice0/u_regs.discard_count[83]$_SDFF_PP0_/SI
extracted,shift,slow,u_slice1,setup_worst,5528.9,0,met,u_slice1/gen_port[1].u_port.prefetch_count[1]$_SDFF_PP0_/D
extracted,shift,slow,u_slice1,hold_worst,38.3,0,met,u_slice1/u_regs.discard_count[83]$_SDFF_PP0_/SI
extracted,shift,slow,u_slice2,setup_worst,5531.3,0,met,u_slice2/gen_port[0].u_port.prefetch_count[1]$_SDFF_PP0_/D
extracted,shift,slow,u_slice2,hold_worst,36.4,0,met,u_slice2/gen_port[2].u_port.ack_held_seq[6]$_DFF_P_/D
extracted,shift,slow,u_slice3,setup_worst,5528.3,0,met,u_slice3/gen_port[3].u_port.head_made$_SDFF_PP0_/D
extracted,shift,slow,u_slice3,hold_worst,38.3,0,met,u_slice3/u_regs.discard_count[83]$_SDFF_PP0_/SI
extracted,shift,slow,engine,insertion_max,418.8,595,met,u_retire.g_entry[113].even_word[12]$_DFF_P_/CLK
extracted,shift,slow,u_slice0,insertion_to_pin,213.3,245,met,u_slice0/clk
extracted,shift,slow,u_slice0,insertion_inside,196.1,350,met,u_slice0/u_slice_in.word[54]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice1,insertion_to_pin,208.2,245,met,u_slice1/clk
extracted,shift,slow,u_slice1,insertion_inside,196.0,350,met,u_slice1/u_slice_in.word[54]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice2,insertion_to_pin,218.8,245,met,u_slice2/clk
extracted,shift,slow,u_slice2,insertion_inside,195.4,350,met,u_slice2/u_slice_in.word[54]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice3,insertion_to_pin,206.1,245,met,u_slice3/clk
extracted,shift,slow,u_slice3,insertion_inside,196.0,350,met,u_slice3/u_slice_in.word[54]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice0,mean_arrival,398.1,,,
extracted,shift,slow,u_slice1,mean_arrival,392.9,,,
extracted,shift,slow,u_slice2,mean_arrival,403.0,,,
extracted,shift,slow,u_slice3,mean_arrival,390.8,,,
extracted,shift,fast,engine,unannotated_nets,0,0,met,
extracted,shift,fast,engine,setup_worst,436.7,0,met,
extracted,shift,fast,engine,setup_total,0.0,0,met,
extracted,shift,fast,engine,hold_worst,6.5,0,met,
extracted,shift,fast,engine,hold_total,0.0,0,met,
extracted,shift,fast,u_slice0,setup_worst,5716.8,0,met,u_slice0/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice0,hold_worst,7.6,0,met,u_slice0/gen_port[6].u_port.u_replay.u_macro/raddr_in[0]
extracted,shift,fast,u_slice1,setup_worst,5712.1,0,met,u_slice1/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice1,hold_worst,12.7,0,met,u_slice1/gen_port[6].u_port.u_replay.u_macro/raddr_in[0]
extracted,shift,fast,u_slice2,setup_worst,5717.7,0,met,u_slice2/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice2,hold_worst,6.5,0,met,u_slice2/gen_port[6].u_port.u_replay.u_macro/raddr_in[0]
extracted,shift,fast,u_slice3,setup_worst,5712.7,0,met,u_slice3/gen_port[5].u_port.u_replay.u_macro/raddr_in[0]
extracted,shift,fast,u_slice3,hold_worst,12.8,0,met,u_slice3/gen_port[0].u_port.ack_held_retry$_DFF_P_/D
extracted,shift,fast,u_slice0,mean_arrival,247.0,,,
extracted,shift,fast,u_slice1,mean_arrival,242.1,,,
extracted,shift,fast,u_slice2,mean_arrival,247.9,,,
extracted,shift,fast,u_slice3,mean_arrival,241.3,,,
