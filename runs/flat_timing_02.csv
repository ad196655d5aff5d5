wires,mode,corner,scope,figure,value_ps,limit_ps,verdict,at
extracted,func,slow,engine,unannotated_nets,0,0,met,
extracted,func,slow,engine,setup_worst,0.5,0,met,
extracted,func,slow,engine,setup_total,0.0,0,met,
extracted,func,slow,engine,hold_worst,40.0,0,met,
extracted,func,slow,engine,hold_total,0.0,0,met,
extracted,func,slow,u_slice0,setup_worst,2.9,0,met,u_slice0/gen_port[0].u_port.head_made$_SDFF_PP0_/D
extracted,func,slow,u_slice0,hold_worst,40.0,0,met,u_slice0/gen_port[1].u_port.ack_ptr[1]$_SDFFE_PP0P_/SI
extracted,func,slow,u_slice1,setup_worst,0.5,0,met,u_slice1/gen_port[0].u_port.head_made$_SDFF_PP0_/D
extracted,func,slow,u_slice1,hold_worst,40.0,0,met,u_slice1/gen_port[1].u_port.ack_ptr[1]$_SDFFE_PP0P_/SI
extracted,func,slow,u_slice2,setup_worst,3.6,0,met,u_slice2/gen_port[0].u_port.head_made$_SDFF_PP0_/D
extracted,func,slow,u_slice2,hold_worst,40.0,0,met,u_slice2/gen_port[1].u_port.ack_ptr[1]$_SDFFE_PP0P_/SI
extracted,func,slow,u_slice3,setup_worst,2.2,0,met,u_slice3/gen_port[0].u_port.head_made$_SDFF_PP0_/D
extracted,func,slow,u_slice3,hold_worst,40.0,0,met,u_slice3/gen_port[1].u_port.ack_ptr[1]$_SDFFE_PP0P_/SI
extracted,func,slow,engine,insertion_max,437.7,595,met,u_slice2/u_slice_in.word[4]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice0,insertion_to_pin,223.3,245,met,u_slice0/clk
extracted,func,slow,u_slice0,insertion_inside,213.3,350,met,u_slice0/u_slice_in.word[4]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice1,insertion_to_pin,220.7,245,met,u_slice1/clk
extracted,func,slow,u_slice1,insertion_inside,213.3,350,met,u_slice1/u_slice_in.word[4]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice2,insertion_to_pin,224.3,245,met,u_slice2/clk
extracted,func,slow,u_slice2,insertion_inside,213.3,350,met,u_slice2/u_slice_in.word[4]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice3,insertion_to_pin,223.0,245,met,u_slice3/clk
extracted,func,slow,u_slice3,insertion_inside,213.2,350,met,u_slice3/u_slice_in.word[4]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice0,mean_arrival,426.9,,,
extracted,func,slow,u_slice1,mean_arrival,424.3,,,
extracted,func,slow,u_slice2,mean_arrival,427.9,,,
extracted,func,slow,u_slice3,mean_arrival,426.4,,,
extracted,func,fast,engine,unannotated_nets,0,0,met,
extracted,func,fast,engine,setup_worst,191.0,0,met,
extracted,func,fast,engine,setup_total,0.0,0,met,
extracted,func,fast,engine,hold_worst,11.0,0,met,
extracted,func,fast,engine,hold_total,0.0,0,met,
extracted,func,fast,u_slice0,setup_worst,193.5,0,met,u_slice0/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice0,hold_worst,13.5,0,met,u_slice0/gen_port[5].u_port.ack_held_retry$_DFF_P_/D
extracted,func,fast,u_slice1,setup_worst,191.0,0,met,u_slice1/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice1,hold_worst,16.4,0,met,u_slice1/gen_port[5].u_port.ack_held_retry$_DFF_P_/D
extracted,func,fast,u_slice2,setup_worst,195.7,0,met,u_slice2/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice2,hold_worst,11.0,0,met,u_slice2/gen_port[5].u_port.ack_held_retry$_DFF_P_/D
extracted,func,fast,u_slice3,setup_worst,194.6,0,met,u_slice3/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice3,hold_worst,12.4,0,met,u_slice3/gen_port[5].u_port.ack_held_retry$_DFF_P_/D
extracted,func,fast,u_slice0,mean_arrival,256.2,,,
extracted,func,fast,u_slice1,mean_arrival,253.5,,,
extracted,func,fast,u_slice2,mean_arrival,258.5,,,
extracted,func,fast,u_slice3,mean_arrival,257.3,,,
extracted,shift,slow,engine,unannotated_nets,0,0,met,
extracted,shift,slow,engine,setup_worst,425.4,0,met,
extracted,shift,slow,engine,setup_total,0.0,0,met,
extracted,shift,slow,engine,hold_worst,40.0,0,met,
extracted,shift,slow,engine,hold_total,0.0,0,met,
extracted,shift,slow,u_slice0,setup_worst,5514.1,0,met,u_slice0/gen_port[0].u_port.head_made$_SDFF_PP0_/D
extracted,shift,slow,u_slice0,hold_worst,40.0,0,met,u_slice0/gen_port[1].u_port.ack_ptr[1]$_SDFFE_PP0P_/SI
extracted,shift,slow,u_slice1,setup_worst,5511.7,0,met,u_slice1/gen_port[0].u_port.head_made$_SDFF_PP0_/D
extracted,shift,slow,u_slice1,hold_worst,40.0,0,met,u_slice1/gen_port[1].u_port.ack_ptr[1]$_SDFFE_PP0P_/SI
extracted,shift,slow,u_slice2,setup_worst,5514.8,0,met,u_slice2/gen_port[0].u_port.head_made$_SDFF_PP0_/D
extracted,shift,slow,u_slice2,hold_worst,40.0,0,met,u_slice2/gen_port[1].u_port.ack_ptr[1]$_SDFFE_PP0P_/SI
extracted,shift,slow,u_slice3,setup_worst,5513.4,0,met,u_slice3/gen_port[0].u_port.head_made$_SDFF_PP0_/D
extracted,shift,slow,u_slice3,hold_worst,40.0,0,met,u_slice3/gen_port[1].u_port.ack_ptr[1]$_SDFFE_PP0P_/SI
extracted,shift,slow,engine,insertion_max,437.7,595,met,u_slice2/u_slice_in.word[4]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice0,insertion_to_pin,223.3,245,met,u_slice0/clk
extracted,shift,slow,u_slice0,insertion_inside,213.3,350,met,u_slice0/u_slice_in.word[4]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice1,insertion_to_pin,220.7,245,met,u_slice1/clk
extracted,shift,slow,u_slice1,insertion_inside,213.3,350,met,u_slice1/u_slice_in.word[4]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice2,insertion_to_pin,224.3,245,met,u_slice2/clk
extracted,shift,slow,u_slice2,insertion_inside,213.3,350,met,u_slice2/u_slice_in.word[4]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice3,insertion_to_pin,223.0,245,met,u_slice3/clk
extracted,shift,slow,u_slice3,insertion_inside,213.2,350,met,u_slice3/u_slice_in.word[4]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice0,mean_arrival,426.9,,,
extracted,shift,slow,u_slice1,mean_arrival,424.3,,,
extracted,shift,slow,u_slice2,mean_arrival,427.9,,,
extracted,shift,slow,u_slice3,mean_arrival,426.4,,,
extracted,shift,fast,engine,unannotated_nets,0,0,met,
extracted,shift,fast,engine,setup_worst,435.2,0,met,
extracted,shift,fast,engine,setup_total,0.0,0,met,
extracted,shift,fast,engine,hold_worst,11.0,0,met,
extracted,shift,fast,engine,hold_total,0.0,0,met,
extracted,shift,fast,u_slice0,setup_worst,5704.7,0,met,u_slice0/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice0,hold_worst,13.5,0,met,u_slice0/gen_port[5].u_port.ack_held_retry$_DFF_P_/D
extracted,shift,fast,u_slice1,setup_worst,5702.2,0,met,u_slice1/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice1,hold_worst,16.4,0,met,u_slice1/gen_port[5].u_port.ack_held_retry$_DFF_P_/D
extracted,shift,fast,u_slice2,setup_worst,5706.9,0,met,u_slice2/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice2,hold_worst,11.0,0,met,u_slice2/gen_port[5].u_port.ack_held_retry$_DFF_P_/D
extracted,shift,fast,u_slice3,setup_worst,5705.8,0,met,u_slice3/gen_port[5].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice3,hold_worst,12.4,0,met,u_slice3/gen_port[5].u_port.ack_held_retry$_DFF_P_/D
extracted,shift,fast,u_slice0,mean_arrival,256.2,,,
extracted,shift,fast,u_slice1,mean_arrival,253.5,,,
extracted,shift,fast,u_slice2,mean_arrival,258.5,,,
extracted,shift,fast,u_slice3,mean_arrival,257.3,,,
