wires,mode,corner,scope,figure,value_ps,limit_ps,verdict,at
extracted,func,slow,engine,unannotated_nets,0,0,met,
extracted,func,slow,engine,setup_worst,23.9,0,met,
extracted,func,slow,engine,setup_total,0.0,0,met,
extracted,func,slow,engine,hold_worst,33.7,0,met,
extracted,func,slow,engine,hold_total,0.0,0,met,
extracted,func,slow,u_slice0,setup_worst,34.0,0,met,u_slice0/gen_port[6].u_port.u_replay.u_macro/ren_in
extracted,func,slow,u_slice0,hold_worst,39.2,0,met,u_slice0/u_regs.write$_SDFF_PP0_/SI
extracted,func,slow,u_slice1,setup_worst,39.4,0,met,u_slice1/u_coalescer.entry_count[54]$_DFFE_PP_/D
extracted,func,slow,u_slice1,hold_worst,33.7,0,met,u_slice1/gen_port[0].u_port.eg_valid$_SDFF_PP0_/D
extracted,func,slow,u_slice2,setup_worst,36.5,0,met,u_slice2/gen_port[6].u_port.u_replay.u_macro/ren_in
extracted,func,slow,u_slice2,hold_worst,37.3,0,met,u_slice2/gen_port[0].u_port.eg_valid$_SDFF_PP0_/D
extracted,func,slow,u_slice3,setup_worst,23.9,0,met,u_slice3/gen_port[6].u_port.u_replay.u_macro/ren_in
extracted,func,slow,u_slice3,hold_worst,36.1,0,met,eg_desc[1423]
extracted,func,slow,engine,insertion_max,432.6,595,met,u_slice1/gen_port[4].u_port.gen_window[12].slot_handle[10]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice0,insertion_to_pin,196.8,245,met,u_slice0/clk
extracted,func,slow,u_slice0,insertion_inside,229.9,350,met,u_slice0/gen_port[4].u_port.gen_window[12].slot_handle[10]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice1,insertion_to_pin,201.6,245,met,u_slice1/clk
extracted,func,slow,u_slice1,insertion_inside,231.0,350,met,u_slice1/gen_port[4].u_port.gen_window[12].slot_handle[10]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice2,insertion_to_pin,199.7,245,met,u_slice2/clk
extracted,func,slow,u_slice2,insertion_inside,229.4,350,met,u_slice2/gen_port[4].u_port.gen_window[12].slot_handle[10]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice3,insertion_to_pin,182.6,245,met,u_slice3/clk
extracted,func,slow,u_slice3,insertion_inside,233.0,350,met,u_slice3/gen_port[4].u_port.gen_window[12].slot_handle[10]$_SDFF_PP0_/CLK
extracted,func,slow,u_slice0,mean_arrival,417.0,,,
extracted,func,slow,u_slice1,mean_arrival,422.9,,,
extracted,func,slow,u_slice2,mean_arrival,419.5,,,
extracted,func,slow,u_slice3,mean_arrival,406.0,,,
extracted,func,fast,engine,unannotated_nets,0,0,met,
extracted,func,fast,engine,setup_worst,198.9,0,met,
extracted,func,fast,engine,setup_total,0.0,0,met,
extracted,func,fast,engine,hold_worst,3.8,0,met,
extracted,func,fast,engine,hold_total,0.0,0,met,
extracted,func,fast,u_slice0,setup_worst,207.7,0,met,u_slice0/gen_port[0].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice0,hold_worst,4.5,0,met,u_slice0/gen_port[4].u_port.ack_held_seq[4]$_DFF_P_/D
extracted,func,fast,u_slice1,setup_worst,206.4,0,met,u_slice1/gen_port[0].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice1,hold_worst,6.3,0,met,u_slice1/gen_port[4].u_port.ack_held_seq[4]$_DFF_P_/D
extracted,func,fast,u_slice2,setup_worst,206.1,0,met,u_slice2/gen_port[0].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice2,hold_worst,6.4,0,met,u_slice2/gen_port[4].u_port.ack_held_seq[4]$_DFF_P_/D
extracted,func,fast,u_slice3,setup_worst,198.9,0,met,u_slice3/gen_port[0].u_port.u_replay.u_macro/ren_in
extracted,func,fast,u_slice3,hold_worst,3.8,0,met,eg_desc[1423]
extracted,func,fast,u_slice0,mean_arrival,257.4,,,
extracted,func,fast,u_slice1,mean_arrival,255.9,,,
extracted,func,fast,u_slice2,mean_arrival,255.7,,,
extracted,func,fast,u_slice3,mean_arrival,248.0,,,
extracted,shift,slow,engine,unannotated_nets,0,0,met,
extracted,shift,slow,engine,setup_worst,437.0,0,met,
extracted,shift,slow,engine,setup_total,0.0,0,met,
extracted,shift,slow,engine,hold_worst,33.7,0,met,
extracted,shift,slow,engine,hold_total,0.0,0,met,
extracted,shift,slow,u_slice0,setup_worst,5545.2,0,met,u_slice0/gen_port[6].u_port.u_replay.u_macro/ren_in
extracted,shift,slow,u_slice0,hold_worst,39.2,0,met,u_slice0/u_regs.write$_SDFF_PP0_/SI
extracted,shift,slow,u_slice1,setup_worst,5551.0,0,met,u_slice1/gen_port[6].u_port.u_replay.u_macro/ren_in
extracted,shift,slow,u_slice1,hold_worst,33.7,0,met,u_slice1/gen_port[0].u_port.eg_valid$_SDFF_PP0_/D
extracted,shift,slow,u_slice2,setup_worst,5527.5,0,met,scan_out[8]
extracted,shift,slow,u_slice2,hold_worst,37.3,0,met,u_slice2/gen_port[0].u_port.eg_valid$_SDFF_PP0_/D
extracted,shift,slow,u_slice3,setup_worst,5535.1,0,met,u_slice3/gen_port[6].u_port.u_replay.u_macro/ren_in
extracted,shift,slow,u_slice3,hold_worst,36.1,0,met,eg_desc[1423]
extracted,shift,slow,engine,insertion_max,432.6,595,met,u_slice1/gen_port[4].u_port.gen_window[12].slot_handle[10]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice0,insertion_to_pin,196.8,245,met,u_slice0/clk
extracted,shift,slow,u_slice0,insertion_inside,229.9,350,met,u_slice0/gen_port[4].u_port.gen_window[12].slot_handle[10]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice1,insertion_to_pin,201.6,245,met,u_slice1/clk
extracted,shift,slow,u_slice1,insertion_inside,231.0,350,met,u_slice1/gen_port[4].u_port.gen_window[12].slot_handle[10]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice2,insertion_to_pin,199.7,245,met,u_slice2/clk
extracted,shift,slow,u_slice2,insertion_inside,229.4,350,met,u_slice2/gen_port[4].u_port.gen_window[12].slot_handle[10]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice3,insertion_to_pin,182.6,245,met,u_slice3/clk
extracted,shift,slow,u_slice3,insertion_inside,233.0,350,met,u_slice3/gen_port[4].u_port.gen_window[12].slot_handle[10]$_SDFF_PP0_/CLK
extracted,shift,slow,u_slice0,mean_arrival,417.0,,,
extracted,shift,slow,u_slice1,mean_arrival,422.9,,,
extracted,shift,slow,u_slice2,mean_arrival,419.5,,,
extracted,shift,slow,u_slice3,mean_arrival,406.0,,,
extracted,shift,fast,engine,unannotated_nets,0,0,met,
extracted,shift,fast,engine,setup_worst,440.2,0,met,
extracted,shift,fast,engine,setup_total,0.0,0,met,
extracted,shift,fast,engine,hold_worst,3.8,0,met,
extracted,shift,fast,engine,hold_total,0.0,0,met,
extracted,shift,fast,u_slice0,setup_worst,5718.9,0,met,u_slice0/gen_port[0].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice0,hold_worst,4.5,0,met,u_slice0/gen_port[4].u_port.ack_held_seq[4]$_DFF_P_/D
extracted,shift,fast,u_slice1,setup_worst,5717.6,0,met,u_slice1/gen_port[0].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice1,hold_worst,6.3,0,met,u_slice1/gen_port[4].u_port.ack_held_seq[4]$_DFF_P_/D
extracted,shift,fast,u_slice2,setup_worst,5717.3,0,met,u_slice2/gen_port[0].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice2,hold_worst,6.4,0,met,u_slice2/gen_port[4].u_port.ack_held_seq[4]$_DFF_P_/D
extracted,shift,fast,u_slice3,setup_worst,5710.1,0,met,u_slice3/gen_port[0].u_port.u_replay.u_macro/ren_in
extracted,shift,fast,u_slice3,hold_worst,3.8,0,met,eg_desc[1423]
extracted,shift,fast,u_slice0,mean_arrival,257.4,,,
extracted,shift,fast,u_slice1,mean_arrival,255.9,,,
extracted,shift,fast,u_slice2,mean_arrival,255.7,,,
extracted,shift,fast,u_slice3,mean_arrival,248.0,,,
