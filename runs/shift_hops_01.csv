release,corner,pin,side,slack_ps,startpoint,start_clock
1.0,slow,u_reg_port.staged_write$_DFF_P_/SI,min,349.2,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.0,slow,u_reg_port.staged_write$_DFF_P_/SI,max,9488.5,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.0,slow,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,min,-287.2,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.0,slow,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,max,10121.0,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.0,fast,u_reg_port.staged_write$_DFF_P_/SI,min,204.2,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.0,fast,u_reg_port.staged_write$_DFF_P_/SI,max,9687.4,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.0,fast,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,min,-198.6,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.0,fast,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,max,10088.2,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.1,slow,u_reg_port.staged_write$_DFF_P_/SI,min,349.2,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.1,slow,u_reg_port.staged_write$_DFF_P_/SI,max,9488.5,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.1,slow,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,min,-287.2,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.1,slow,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,max,10121.0,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.1,fast,u_reg_port.staged_write$_DFF_P_/SI,min,204.2,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.1,fast,u_reg_port.staged_write$_DFF_P_/SI,max,9687.4,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.1,fast,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,min,-198.6,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.1,fast,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,max,10088.2,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.2,slow,u_reg_port.staged_write$_DFF_P_/SI,min,349.4,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.2,slow,u_reg_port.staged_write$_DFF_P_/SI,max,9488.3,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.2,slow,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,min,-287.3,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.2,slow,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,max,10121.1,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.2,fast,u_reg_port.staged_write$_DFF_P_/SI,min,204.3,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.2,fast,u_reg_port.staged_write$_DFF_P_/SI,max,9687.3,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.2,fast,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,min,-198.7,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.2,fast,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,max,10088.3,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.3,slow,u_reg_port.staged_write$_DFF_P_/SI,min,349.4,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.3,slow,u_reg_port.staged_write$_DFF_P_/SI,max,9488.3,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.3,slow,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,min,-287.3,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.3,slow,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,max,10121.1,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.3,fast,u_reg_port.staged_write$_DFF_P_/SI,min,204.3,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.3,fast,u_reg_port.staged_write$_DFF_P_/SI,max,9687.3,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.3,fast,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,min,-198.7,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.3,fast,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,max,10088.3,u_reg_port.staged_data[28]$_DFF_P_/QN,reg_clk
1.4,slow,u_reg_port.staged_write$_DFF_P_/SI,min,348.0,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.4,slow,u_reg_port.staged_write$_DFF_P_/SI,max,9489.5,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.4,slow,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,min,4690.3,u_lockup_scan16/Q,reg_clk
1.4,slow,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,max,5159.3,u_lockup_scan16/Q,reg_clk
1.4,fast,u_reg_port.staged_write$_DFF_P_/SI,min,203.4,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.4,fast,u_reg_port.staged_write$_DFF_P_/SI,max,9688.4,u_bank0.g_free[0].entry[8]$_DFF_P_/QN,clk
1.4,fast,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,min,4789.3,u_lockup_scan16/Q,reg_clk
1.4,fast,u_bank0.g_free[0].entry[3]$_DFF_P_/SI,max,5104.4,u_lockup_scan16/Q,reg_clk
