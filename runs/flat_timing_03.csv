wires,mode,corner,scope,figure,value_ps,limit_ps,verdict,at
extracted,func,slow,engine,unannotated_nets,0,0,met,
extracted,func,slow,engine,setup_worst,20.2,0,met,
extracted,func,slow,engine,setup_total,0.0,0,met,
extracted,func,slow,engine,hold_worst,25.4,0,met,
extracted,func,slow,engine,hold_total,0.0,0,met,
extracted,func,slow,u_slice0,setup_worst,27.2,0,met,u_slice0/gen_port[3].u_port.u_replay.u_macro/raddr_in[1]
extracted,func,slow,u_slice0,hold_worst,25.4,0,met,u_slice0/gen_port[4].u_port.head_made$_SDFF_PP0_/D
extracted,func,slow,u_slice1,setup_worst,22.4,0,met,u_slice1/gen_port[3].u_port.u_replay.u_macro/raddr_in[1]
extracted,func,slow,u_slice1,hold_worst,30.9,0,met,u_slice1/gen_port[4].u_port.head_made$_SDFF_PP0_/D
extracted,func,slow,u_slice2,setup_worst,20.3,0,met,u_slice2/gen_port[3].u_port.u_replay.u_macro/raddr_in[1]
extracted,func,slow,u_slice2,hold_worst,33.3,0,met,u_slice2/gen_port[4].u_port.head_made$_SDFF_PP0_/D
extracted,func,slow,u_slice3,setup_worst,22.4,0,met,u_slice3/gen_port[3].u_port.u_replay.u_macro/raddr_in[1]
extracted,func,slow,u_slice3,hold_worst,30.6,0,met,u_slice3/gen_port[4].u_port.head_made$_SDFF_PP0_/D
extracted,func,slow,engine,insertion_max,441.1,595,met,u_slice0/gen_port[1].u_port.wr_ptr[4]$_SDFFE_PP0P_/CLK
extracted,func,slow,u_slice0,insertion_to_pin,241.1,245,met,u_slice0/clk
extracted,func,slow,u_slice0,insertion_inside,199.9,350,met,u_slice0/gen_port[1].u_port.wr_ptr[4]$_SDFFE_PP0P_/CLK
extracted,func,slow,u_slice1,insertion_to_pin,235.8,245,met,u_slice1/clk
extracted,func,slow,u_slice1,insertion_inside,200.0,350,met,u_slice1/gen_port[1].u_port.wr_ptr[4]$_SDFFE_PP0P_/CLK
extracted,func,slow,u_slice2,insertion_to_pin,233.7,245,met,u_slice2/clk
extracted,func,slow,u_slice2,insertion_inside,200.0,350,met,u_slice2/gen_port[1].u_port.wr_ptr[4]$_SDFFE_PP0P_/CLK
extracted,func,slow,u_slice3,insertion_to_pin,236.1,245,met,u_slice3/clk
extracted,func,slow,u_slice3,insertion_inside,200.0,350,met,u_slice3/gen_port[1].u_port.wr_ptr[4]$_SDFFE_PP0P_/CLK
extracted,func,slow,u_slice0,mean_arrival,433.1,,,
extracted,func,slow,u_slice1,mean_arrival,427.8,,,
extracted,func,slow,u_slice2,mean_arrival,425.8,,,
extracted,func,slow,u_slice3,mean_arrival,428.0,,,
extracted,func,fast,engine,unannotated_nets,0,0,met,
extracted,func,fast,engine,setup_worst,204.5,0,met,
extracted,func,fast,engine,setup_total,0.0,0,met,
extracted,func,fast,engine,hold_worst,5.1,0,met,
extracted,func,fast,engine,hold_total,0.0,0,met,
extracted,func,fast,u_slice0,setup_worst,209.9,0,met,u_slice0/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice0,hold_worst,5.1,0,met,u_slice0/gen_port[1].u_port.u_replay.u_macro/raddr_in[1]
extracted,func,fast,u_slice1,setup_worst,204.5,0,met,u_slice1/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice1,hold_worst,11.1,0,met,u_slice1/gen_port[1].u_port.u_replay.u_macro/raddr_in[1]
extracted,func,fast,u_slice2,setup_worst,207.2,0,met,u_slice2/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice2,hold_worst,8.2,0,met,u_slice2/gen_port[1].u_port.u_replay.u_macro/raddr_in[1]
extracted,func,fast,u_slice3,setup_worst,209.7,0,met,u_slice3/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice3,hold_worst,5.3,0,met,u_slice3/gen_port[1].u_port.u_replay.u_macro/raddr_in[1]
extracted,func,fast,u_slice0,mean_arrival,255.8,,,
extracted,func,fast,u_slice1,mean_arrival,250.1,,,
extracted,func,fast,u_slice2,mean_arrival,252.9,,,
extracted,func,fast,u_slice3,mean_arrival,255.5,,,
extracted,shift,slow,engine,unannotated_nets,0,0,met,
extracted,shift,slow,engine,setup_worst,413.7,0,met,
extracted,shift,slow,engine,setup_total,0.0,0,met,
extracted,shift,slow,engine,hold_worst,25.4,0,met,
extracted,shift,slow,engine,hold_total,0.0,0,met,
extracted,shift,slow,u_slice0,setup_worst,5538.4,0,met,u_slice0/gen_port[3].u_port.u_replay.u_macro/raddr_in[1]
extracted,shift,slow,u_slice0,hold_worst,25.4,0,met,u_slice0/gen_port[4].u_port.head_made$_SDFF_PP0_/D
extracted,shift,slow,u_slice1,setup_worst,5533.6,0,met,u_slice1/gen_port[3].u_port.u_replay.u_macro/raddr_in[1]
extracted,shift,slow,u_slice1,hold_worst,30.9,0,met,u_slice1/gen_port[4].u_port.head_made$_SDFF_PP0_/D
extracted,shift,slow,u_slice2,setup_worst,5531.5,0,met,u_slice2/gen_port[3].u_port.u_replay.u_macro/raddr_in[1]
extracted,shift,slow,u_slice2,hold_worst,33.3,0,met,u_slice2/gen_port[4].u_port.head_made$_SDFF_PP0_/D
extracted,shift,slow,u_slice3,setup_worst,5533.6,0,met,u_slice3/gen_port[3].u_port.u_replay.u_macro/raddr_in[1]
extracted,shift,slow,u_slice3,hold_worst,30.6,0,met,u_slice3/gen_port[4].u_port.head_made$_SDFF_PP0_/D
extracted,shift,slow,engine,insertion_max,441.1,595,met,u_slice0/gen_port[1].u_port.wr_ptr[4]$_SDFFE_PP0P_/CLK
extracted,shift,slow,u_slice0,insertion_to_pin,241.1,245,met,u_slice0/clk
extracted,shift,slow,u_slice0,insertion_inside,199.9,350,met,u_slice0/gen_port[1].u_port.wr_ptr[4]$_SDFFE_PP0P_/CLK
extracted,shift,slow,u_slice1,insertion_to_pin,235.8,245,met,u_slice1/clk
extracted,shift,slow,u_slice1,insertion_inside,200.0,350,met,u_slice1/gen_port[1].u_port.wr_ptr[4]$_SDFFE_PP0P_/CLK
extracted,shift,slow,u_slice2,insertion_to_pin,233.7,245,met,u_slice2/clk
extracted,shift,slow,u_slice2,insertion_inside,200.0,350,met,u_slice2/gen_port[1].u_port.wr_ptr[4]$_SDFFE_PP0P_/CLK
extracted,shift,slow,u_slice3,insertion_to_pin,236.1,245,met,u_slice3/clk
extracted,shift,slow,u_slice3,insertion_inside,200.0,350,met,u_slice3/gen_port[1].u_port.wr_ptr[4]$_SDFFE_PP0P_/CLK
extracted,shift,slow,u_slice0,mean_arrival,433.1,,,
extracted,shift,slow,u_slice1,mean_arrival,427.8,,,
extracted,shift,slow,u_slice2,mean_arrival,425.8,,,
extracted,shift,slow,u_slice3,mean_arrival,428.0,,,
extracted,shift,fast,engine,unannotated_nets,0,0,met,
extracted,shift,fast,engine,setup_worst,426.8,0,met,
extracted,shift,fast,engine,setup_total,0.0,0,met,
extracted,shift,fast,engine,hold_worst,5.1,0,met,
extracted,shift,fast,engine,hold_total,0.0,0,met,
extracted,shift,fast,u_slice0,setup_worst,5721.1,0,met,u_slice0/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice0,hold_worst,5.1,0,met,u_slice0/gen_port[1].u_port.u_replay.u_macro/raddr_in[1]
extracted,shift,fast,u_slice1,setup_worst,5715.7,0,met,u_slice1/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice1,hold_worst,11.1,0,met,u_slice1/gen_port[1].u_port.u_replay.u_macro/raddr_in[1]
extracted,shift,fast,u_slice2,setup_worst,5718.4,0,met,u_slice2/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice2,hold_worst,8.2,0,met,u_slice2/gen_port[1].u_port.u_replay.u_macro/raddr_in[1]
extracted,shift,fast,u_slice3,setup_worst,5720.9,0,met,u_slice3/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice3,hold_worst,5.3,0,met,u_slice3/gen_port[1].u_port.u_replay.u_macro/raddr_in[1]
extracted,shift,fast,u_slice0,mean_arrival,255.8,,,
extracted,shift,fast,u_slice1,mean_arrival,250.1,,,
extracted,shift,fast,u_slice2,mean_arrival,252.9,,,
extracted,shift,fast,u_slice3,mean_arrival,255.5,,,
