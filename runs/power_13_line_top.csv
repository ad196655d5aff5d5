section,name,internal_mw,switching_mw,leakage_mw,total_mw
group,physical cells,0.0000,0.0000,0.0000,0.0000
group,combinational,1.4465,2.4685,0.0100,3.9250
group,clock network,1.3692,1.4468,0.0127,2.8287
group,link buffers,0.4518,0.8756,0.0004,1.3278
group,registers,3.4607,0.1715,0.0037,3.6359
group,memories (Liberty),15.1704,0.1581,0.6445,15.9730
group,memories (added per instance),22.0000,0.0000,0.0000,22.0000
group,hardened blocks,337.1200,0.0000,0.0000,337.1200
threshold,RVT,5.0708,3.3730,0.0051,8.4488
threshold,SLVT,0.3882,0.1626,0.0188,0.5697
threshold,LVT,1.2692,1.4267,0.0028,2.6988
unit,clock tree,0.9880,1.3400,0.0013,2.3293
unit,count banks,29.1706,0.4300,0.5191,30.1197
unit,group table,9.4101,0.2931,0.1291,9.8323
unit,ingress,0.2460,0.0816,0.0002,0.3278
unit,issue,0.8872,0.7752,0.0003,1.6627
unit,link strip,0.4518,0.8756,0.0004,1.3278
unit,order FIFO,1.8123,0.6204,0.0129,2.4457
unit,register port,0.2229,0.0449,0.0027,0.2705
unit,reset synchronizers,0.0131,0.0010,0.0000,0.0142
unit,slices,337.1200,0.0001,0.0001,337.1202
unit,top retirement,0.4709,0.2799,0.0039,0.7547
unit,unattributed,0.2257,0.3784,0.0013,0.6054
gating,memory clock pins behind a gate,9,,,
gating,registers behind a gate,6707,,,
gating,registers on the free tree,1173,,,
gate,u_bank0.g_free[0].u_gate.u_icg,10,0.0302,,
gate,u_bank0.g_free[1].u_gate.u_icg,10,0.0305,,
gate,u_bank0.g_free[2].u_gate.u_icg,10,0.0305,,
gate,u_bank0.g_free[3].u_gate.u_icg,10,0.0305,,
gate,u_bank0.g_free[4].u_gate.u_icg,10,0.0304,,
gate,u_bank0.g_free[5].u_gate.u_icg,10,0.0302,,
gate,u_bank0.g_free[6].u_gate.u_icg,10,0.0302,,
gate,u_bank0.g_free[7].u_gate.u_icg,10,0.0302,,
gate,u_bank0.u_sram.g_read_gate.u_read_gate.u_icg,1,0.4863,,
gate,u_bank0.u_sram.u_write_gate.u_icg,1,0.4863,,
gate,u_bank1.g_free[0].u_gate.u_icg,10,0.0328,,
gate,u_bank1.g_free[1].u_gate.u_icg,10,0.0328,,
gate,u_bank1.g_free[2].u_gate.u_icg,10,0.0329,,
gate,u_bank1.g_free[3].u_gate.u_icg,10,0.0330,,
gate,u_bank1.g_free[4].u_gate.u_icg,10,0.0328,,
gate,u_bank1.g_free[5].u_gate.u_icg,10,0.0328,,
gate,u_bank1.g_free[6].u_gate.u_icg,10,0.0328,,
gate,u_bank1.g_free[7].u_gate.u_icg,10,0.0328,,
gate,u_bank1.u_sram.g_read_gate.u_read_gate.u_icg,1,0.5259,,
gate,u_bank1.u_sram.u_write_gate.u_icg,1,0.5259,,
gate,u_bank2.g_free[0].u_gate.u_icg,10,0.0312,,
gate,u_bank2.g_free[1].u_gate.u_icg,10,0.0312,,
gate,u_bank2.g_free[2].u_gate.u_icg,10,0.0311,,
gate,u_bank2.g_free[3].u_gate.u_icg,10,0.0311,,
gate,u_bank2.g_free[4].u_gate.u_icg,10,0.0312,,
gate,u_bank2.g_free[5].u_gate.u_icg,10,0.0312,,
gate,u_bank2.g_free[6].u_gate.u_icg,10,0.0312,,
gate,u_bank2.g_free[7].u_gate.u_icg,10,0.0312,,
gate,u_bank2.u_sram.g_read_gate.u_read_gate.u_icg,1,0.5002,,
gate,u_bank2.u_sram.u_write_gate.u_icg,1,0.5004,,
gate,u_bank3.g_free[0].u_gate.u_icg,10,0.0302,,
gate,u_bank3.g_free[1].u_gate.u_icg,10,0.0302,,
gate,u_bank3.g_free[2].u_gate.u_icg,10,0.0302,,
gate,u_bank3.g_free[3].u_gate.u_icg,10,0.0302,,
gate,u_bank3.g_free[4].u_gate.u_icg,10,0.0302,,
gate,u_bank3.g_free[5].u_gate.u_icg,10,0.0301,,
gate,u_bank3.g_free[6].u_gate.u_icg,10,0.0300,,
gate,u_bank3.g_free[7].u_gate.u_icg,10,0.0300,,
gate,u_bank3.u_sram.g_read_gate.u_read_gate.u_icg,1,0.4838,,
gate,u_bank3.u_sram.u_write_gate.u_icg,1,0.4838,,
gate,u_group_table.u_sram.u_gate.u_icg,1,1.0000,,
gate,u_ingress.u_desc_gate.u_icg,57,1.0000,,
gate,u_issue.g_slice[0].u_gate.u_icg,65,0.9975,,
gate,u_issue.g_slice[1].u_gate.u_icg,65,0.9950,,
gate,u_issue.g_slice[2].u_gate.u_icg,65,0.9940,,
gate,u_issue.g_slice[3].u_gate.u_icg,65,0.9945,,
gate,u_reg_port.g_slice[0].u_gate.u_icg,39,0.0000,,
gate,u_reg_port.g_slice[1].u_gate.u_icg,39,0.0000,,
gate,u_reg_port.g_slice[2].u_gate.u_icg,39,0.0000,,
gate,u_reg_port.g_slice[3].u_gate.u_icg,39,0.0000,,
gate,u_reg_port.u_access_gate.u_icg,45,0.0000,,
gate,u_reg_port.u_answer_gate.u_icg,32,0.0000,,
gate,u_reg_port.u_rdata_gate.u_icg,32,0.0000,,
gate,u_reg_port.u_stage_gate.u_icg,45,0.0000,,
gate,u_retire.g_bank[0].g_entry[0].u_gate.u_icg,16,0.1214,,
gate,u_retire.g_bank[0].g_entry[1].u_gate.u_icg,16,0.1215,,
gate,u_retire.g_bank[1].g_entry[0].u_gate.u_icg,16,0.1313,,
gate,u_retire.g_bank[1].g_entry[1].u_gate.u_icg,16,0.1310,,
gate,u_retire.g_bank[2].g_entry[0].u_gate.u_icg,16,0.1249,,
gate,u_retire.g_bank[2].g_entry[1].u_gate.u_icg,16,0.1247,,
gate,u_retire.g_bank[3].g_entry[0].u_gate.u_icg,16,0.1206,,
gate,u_retire.g_bank[3].g_entry[1].u_gate.u_icg,16,0.1205,,
gate,u_retire.g_entry[0].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[0].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[100].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[100].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[101].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[101].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[102].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[102].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[103].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[103].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[104].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[104].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[105].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[105].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[106].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[106].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[107].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[107].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[108].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[108].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[109].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[109].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[10].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[10].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[110].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[110].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[111].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[111].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[112].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[112].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[113].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[113].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[114].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[114].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[115].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[115].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[116].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[116].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[117].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[117].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[118].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[118].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[119].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[119].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[11].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[11].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[120].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[120].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[121].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[121].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[122].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[122].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[123].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[123].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[124].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[124].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[125].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[125].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[126].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[126].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[127].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[127].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[12].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[12].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[13].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[13].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[14].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[14].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[15].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[15].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[16].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[16].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[17].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[17].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[18].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[18].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[19].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[19].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[1].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[1].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[20].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[20].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[21].u_even_gate.u_icg,22,0.0039,,
gate,u_retire.g_entry[21].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[22].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[22].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[23].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[23].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[24].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[24].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[25].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[25].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[26].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[26].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[27].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[27].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[28].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[28].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[29].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[29].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[2].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[2].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[30].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[30].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[31].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[31].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[32].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[32].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[33].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[33].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[34].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[34].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[35].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[35].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[36].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[36].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[37].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[37].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[38].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[38].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[39].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[39].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[3].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[3].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[40].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[40].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[41].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[41].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[42].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[42].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[43].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[43].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[44].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[44].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[45].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[45].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[46].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[46].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[47].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[47].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[48].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[48].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[49].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[49].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[4].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[4].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[50].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[50].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[51].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[51].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[52].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[52].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[53].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[53].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[54].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[54].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[55].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[55].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[56].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[56].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[57].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[57].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[58].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[58].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[59].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[59].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[5].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[5].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[60].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[60].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[61].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[61].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[62].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[62].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[63].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[63].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[64].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[64].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[65].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[65].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[66].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[66].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[67].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[67].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[68].u_even_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[68].u_odd_gate.u_icg,22,0.0037,,
gate,u_retire.g_entry[69].u_even_gate.u_icg,22,0.0039,,
gate,u_retire.g_entry[69].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[6].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[6].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[70].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[70].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[71].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[71].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[72].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[72].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[73].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[73].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[74].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[74].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[75].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[75].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[76].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[76].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[77].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[77].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[78].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[78].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[79].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[79].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[7].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[7].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[80].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[80].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[81].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[81].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[82].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[82].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[83].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[83].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[84].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[84].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[85].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[85].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[86].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[86].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[87].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[87].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[88].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[88].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[89].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[89].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[8].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[8].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[90].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[90].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[91].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[91].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[92].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[92].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[93].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[93].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[94].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[94].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[95].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[95].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[96].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[96].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[97].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[97].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[98].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[98].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[99].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[99].u_odd_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[9].u_even_gate.u_icg,22,0.0040,,
gate,u_retire.g_entry[9].u_odd_gate.u_icg,22,0.0040,,
memory enable,u_bank0.u_sram.u_macro.ren_in,,0.4863,,
memory enable,u_bank0.u_sram.u_macro.wen_in,,0.4863,,
estimate,u_bank0.u_sram.u_macro rclk+wclk gated,1.5195,,,
memory enable,u_bank1.u_sram.u_macro.ren_in,,0.5259,,
memory enable,u_bank1.u_sram.u_macro.wen_in,,0.5259,,
estimate,u_bank1.u_sram.u_macro rclk+wclk gated,1.5162,,,
memory enable,u_bank2.u_sram.u_macro.ren_in,,0.5002,,
memory enable,u_bank2.u_sram.u_macro.wen_in,,0.5004,,
estimate,u_bank2.u_sram.u_macro rclk+wclk gated,1.5206,,,
memory enable,u_bank3.u_sram.u_macro.ren_in,,0.4838,,
memory enable,u_bank3.u_sram.u_macro.wen_in,,0.4838,,
estimate,u_bank3.u_sram.u_macro rclk+wclk gated,1.5191,,,
memory enable,u_group_table.u_sram.u_macro.ce_in,,1.0000,,
memory enable,u_group_table.u_sram.u_macro.we_in,,0.0000,,
estimate,u_group_table.u_sram.u_macro clk gated,0.0000,,,
estimate,"memory clocks gated, sum",6.0754,,,
