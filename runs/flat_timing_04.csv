wires,mode,corner,scope,figure,value_ps,limit_ps,verdict,at
extracted,func,slow,engine,unannotated_nets,0,0,met,
extracted,func,slow,engine,setup_worst,14.1,0,met,
extracted,func,slow,engine,setup_total,0.0,0,met,
extracted,func,slow,engine,hold_worst,40.7,0,met,
extracted,func,slow,engine,hold_total,0.0,0,met,
extracted,func,slow,u_slice0,setup_worst,14.1,0,met,u_slice0/gen_port[6].u_port.u_replay.u_macro/raddr_in[1]
extracted,func,slow,u_slice0,hold_worst,42.8,0,met,u_slice0/u_regs.ack_drop_count[2]$_SDFFE_PP0P_/SI
extracted,func,slow,u_slice1,setup_worst,25.5,0,met,u_slice1/gen_port[6].u_port.u_replay.u_macro/raddr_in[1]
extracted,func,slow,u_slice1,hold_worst,40.7,0,met,u_slice1/gen_port[2].u_port.ack_held_seq[6]$_DFF_P_/D
extracted,func,slow,u_slice2,setup_worst,22.8,0,met,u_slice2/gen_port[6].u_port.u_replay.u_macro/raddr_in[1]
extracted,func,slow,u_slice2,hold_worst,42.8,0,met,u_slice2/u_regs.ack_drop_count[2]$_SDFFE_PP0P_/SI
extracted,func,slow,u_slice3,setup_worst,24.0,0,met,u_slice3/gen_port[6].u_port.u_replay.u_macro/raddr_in[1]
extracted,func,slow,u_slice3,hold_worst,42.3,0,met,u_slice3/gen_port[2].u_port.ack_held_seq[6]$_DFF_P_/D
extracted,func,slow,engine,insertion_max,408.2,595,met,u_bank0.update_slot[3]$_DFF_P_/CLK
extracted,func,slow,u_slice0,insertion_to_pin,197.0,245,met,u_slice0/clk
extracted,func,slow,u_slice0,insertion_inside,194.1,350,met,u_slice0/gen_port[2].u_port.held_desc[11]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice1,insertion_to_pin,209.6,245,met,u_slice1/clk
extracted,func,slow,u_slice1,insertion_inside,193.6,350,met,u_slice1/gen_port[2].u_port.held_desc[11]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice2,insertion_to_pin,206.7,245,met,u_slice2/clk
extracted,func,slow,u_slice2,insertion_inside,193.6,350,met,u_slice2/gen_port[2].u_port.held_desc[11]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice3,insertion_to_pin,208.1,245,met,u_slice3/clk
extracted,func,slow,u_slice3,insertion_inside,193.6,350,met,u_slice3/gen_port[2].u_port.held_desc[11]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice0,mean_arrival,379.0,,,
extracted,func,slow,u_slice1,mean_arrival,391.0,,,
extracted,func,slow,u_slice2,mean_arrival,388.2,,,
extracted,func,slow,u_slice3,mean_arrival,389.6,,,
extracted,func,fast,engine,unannotated_nets,0,0,met,
extracted,func,fast,engine,setup_worst,201.3,0,met,
extracted,func,fast,engine,setup_total,0.0,0,met,
extracted,func,fast,engine,hold_worst,7.7,0,met,
extracted,func,fast,engine,hold_total,0.0,0,met,
extracted,func,fast,u_slice0,setup_worst,201.3,0,met,u_slice0/gen_port[5].u_port.u_replay.u_macro/raddr_in[0]
extracted,func,fast,u_slice0,hold_worst,14.6,0,met,u_slice0/gen_port[3].u_port.u_replay.u_macro/raddr_in[6]
extracted,func,fast,u_slice1,setup_worst,207.4,0,met,u_slice1/gen_port[5].u_port.u_replay.u_macro/raddr_in[0]
extracted,func,fast,u_slice1,hold_worst,7.7,0,met,u_slice1/gen_port[3].u_port.u_replay.u_macro/raddr_in[6]
extracted,func,fast,u_slice2,setup_worst,205.7,0,met,u_slice2/gen_port[5].u_port.u_replay.u_macro/raddr_in[0]
extracted,func,fast,u_slice2,hold_worst,9.5,0,met,u_slice2/gen_port[3].u_port.u_replay.u_macro/raddr_in[6]
extracted,func,fast,u_slice3,setup_worst,206.9,0,met,u_slice3/gen_port[5].u_port.u_replay.u_macro/raddr_in[0]
extracted,func,fast,u_slice3,hold_worst,8.0,0,met,u_slice3/gen_port[3].u_port.u_replay.u_macro/raddr_in[6]
extracted,func,fast,u_slice0,mean_arrival,231.4,,,
extracted,func,fast,u_slice1,mean_arrival,237.8,,,
extracted,func,fast,u_slice2,mean_arrival,236.2,,,
extracted,func,fast,u_slice3,mean_arrival,237.6,,,
extracted,shift,slow,engine,unannotated_nets,0,0,met,
extracted,shift,slow,engine,setup_worst,426.2,0,met,
extracted,shift,slow,engine,setup_total,0.0,0,met,
extracted,shift,slow,engine,hold_worst,40.7,0,met,
extracted,shift,slow,engine,hold_total,0.0,0,met,
extracted,shift,slow,u_slice0,setup_worst,5525.3,0,met,u_slice0/gen_port[6].u_port.u_replay.u_macro/raddr_in[1]
extracted,shift,slow,u_slice0,hold_worst,42.8,0,met,u_slice0/u_regs.ack_drop_count[2]$_SDFFE_PP0P_/SI
extracted,shift,slow,u_slice1,setup_worst,5536.7,0,met,u_slice1/gen_port[6].u_port.u_replay.u_macro/raddr_in[1]
extracted,shift,slow,u_slice1,hold_worst,40.7,0,met,u_slice1/gen_port[2].u_port.ack_held_seq[6]$_DFF_P_/D
extracted,shift,slow,u_slice2,setup_worst,5534.0,0,met,u_slice2/gen_port[6].u_port.u_replay.u_macro/raddr_in[1]
extracted,shift,slow,u_slice2,hold_worst,42.8,0,met,u_slice2/u_regs.ack_drop_count[2]$_SDFFE_PP0P_/SI
extracted,shift,slow,u_slice3,setup_worst,5535.2,0,met,u_slice3/gen_port[6].u_port.u_replay.u_macro/raddr_in[1]
extracted,shift,slow,u_slice3,hold_worst,42.3,0,met,u_slice3/gen_port[2].u_port.ack_held_seq[6]$_DFF_P_/D
extracted,shift,slow,engine,insertion_max,408.2,595,met,u_bank0.update_slot[3]$_DFF_P_/CLK
extracted,shift,slow,u_slice0,insertion_to_pin,197.0,245,met,u_slice0/clk
extracted,shift,slow,u_slice0,insertion_inside,194.1,350,met,u_slice0/gen_port[2].u_port.held_desc[11]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice1,insertion_to_pin,209.6,245,met,u_slice1/clk
extracted,shift,slow,u_slice1,insertion_inside,193.6,350,met,u_slice1/gen_port[2].u_port.held_desc[11]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice2,insertion_to_pin,206.7,245,met,u_slice2/clk
extracted,shift,slow,u_slice2,insertion_inside,193.6,350,met,u_slice2/gen_port[2].u_port.held_desc[11]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice3,insertion_to_pin,208.1,245,met,u_slice3/clk
extracted,shift,slow,u_slice3,insertion_inside,193.6,350,met,u_slice3/gen_port[2].u_port.held_desc[11]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice0,mean_arrival,379.0,,,
extracted,shift,slow,u_slice1,mean_arrival,391.0,,,
extracted,shift,slow,u_slice2,mean_arrival,388.2,,,
extracted,shift,slow,u_slice3,mean_arrival,389.6,,,
extracted,shift,fast,engine,unannotated_nets,0,0,met,
extracted,shift,fast,engine,setup_worst,435.3,0,met,
extracted,shift,fast,engine,setup_total,0.0,0,met,
extracted,shift,fast,engine,hold_worst,7.7,0,met,
extracted,shift,fast,engine,hold_total,0.0,0,met,
extracted,shift,fast,u_slice0,setup_worst,5712.5,0,met,u_slice0/gen_port[5].u_port.u_replay.u_macro/raddr_in[0]
extracted,shift,fast,u_slice0,hold_worst,14.6,0,met,u_slice0/gen_port[3].u_port.u_replay.u_macro/raddr_in[6]
extracted,shift,fast,u_slice1,setup_worst,5718.6,0,met,u_slice1/gen_port[5].u_port.u_replay.u_macro/raddr_in[0]
extracted,shift,fast,u_slice1,hold_worst,7.7,0,met,u_slice1/gen_port[3].u_port.u_replay.u_macro/raddr_in[6]
extracted,shift,fast,u_slice2,setup_worst,5716.9,0,met,u_slice2/gen_port[5].u_port.u_replay.u_macro/raddr_in[0]
extracted,shift,fast,u_slice2,hold_worst,9.5,0,met,u_slice2/gen_port[3].u_port.u_replay.u_macro/raddr_in[6]
extracted,shift,fast,u_slice3,setup_worst,5718.2,0,met,u_slice3/gen_port[5].u_port.u_replay.u_macro/raddr_in[0]
extracted,shift,fast,u_slice3,hold_worst,8.0,0,met,u_slice3/gen_port[3].u_port.u_replay.u_macro/raddr_in[6]
extracted,shift,fast,u_slice0,mean_arrival,231.4,,,
extracted,shift,fast,u_slice1,mean_arrival,237.8,,,
extracted,shift,fast,u_slice2,mean_arrival,236.2,,,
extracted,shift,fast,u_slice3,mean_arrival,237.6,,,
