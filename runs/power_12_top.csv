section,name,internal_mw,switching_mw,leakage_mw,total_mw
group,physical cells,0.0000,0.0000,0.0000,0.0000
group,combinational,0.1152,0.1970,0.0116,0.3237
group,clock network,1.1287,1.1805,0.0128,2.3221
group,link buffers,0.0322,0.0623,0.0006,0.0951
group,registers,1.3892,0.0133,0.0036,1.4062
group,memories (Liberty),1.2160,0.0123,0.6445,1.8728
group,memories (added per instance),22.0000,0.0000,0.0000,22.0000
group,hardened blocks,253.3600,0.0000,0.0000,253.3600
threshold,RVT,1.3548,0.2617,0.0054,1.6220
threshold,SLVT,0.3178,0.0161,0.0202,0.3542
threshold,LVT,0.9926,1.1753,0.0030,2.1710
unit,clock tree,0.7792,1.1707,0.0014,1.9513
unit,count banks,17.5319,0.0319,0.5197,18.0835
unit,group table,6.5319,0.0240,0.1291,6.6851
unit,ingress,0.0379,0.0062,0.0002,0.0443
unit,issue,0.1027,0.0568,0.0004,0.1599
unit,link strip,0.0322,0.0623,0.0006,0.0951
unit,order FIFO,0.4234,0.0492,0.0131,0.4858
unit,register port,0.1894,0.0141,0.0026,0.2062
unit,reset synchronizers,0.0123,0.0001,0.0000,0.0124
unit,slices,253.3600,0.0000,0.0001,253.3602
unit,top retirement,0.2219,0.0201,0.0046,0.2467
unit,unattributed,0.0183,0.0300,0.0012,0.0495
gating,memory clock pins behind a gate,9,,,
gating,registers behind a gate,6707,,,
gating,registers on the free tree,893,,,
gate,u_bank0.g_free[0].u_gate.u_icg,10,0.0026,,
gate,u_bank0.g_free[1].u_gate.u_icg,10,0.0026,,
gate,u_bank0.g_free[2].u_gate.u_icg,10,0.0026,,
gate,u_bank0.g_free[3].u_gate.u_icg,10,0.0026,,
gate,u_bank0.g_free[4].u_gate.u_icg,10,0.0026,,
gate,u_bank0.g_free[5].u_gate.u_icg,10,0.0026,,
gate,u_bank0.g_free[6].u_gate.u_icg,10,0.0026,,
gate,u_bank0.g_free[7].u_gate.u_icg,10,0.0025,,
gate,u_bank0.u_sram.g_read_gate.u_read_gate.u_icg,1,0.0348,,
gate,u_bank0.u_sram.u_write_gate.u_icg,1,0.0372,,
gate,u_bank1.g_free[0].u_gate.u_icg,10,0.0028,,
gate,u_bank1.g_free[1].u_gate.u_icg,10,0.0027,,
gate,u_bank1.g_free[2].u_gate.u_icg,10,0.0027,,
gate,u_bank1.g_free[3].u_gate.u_icg,10,0.0027,,
gate,u_bank1.g_free[4].u_gate.u_icg,10,0.0027,,
gate,u_bank1.g_free[5].u_gate.u_icg,10,0.0027,,
gate,u_bank1.g_free[6].u_gate.u_icg,10,0.0027,,
gate,u_bank1.g_free[7].u_gate.u_icg,10,0.0027,,
gate,u_bank1.u_sram.g_read_gate.u_read_gate.u_icg,1,0.0377,,
gate,u_bank1.u_sram.u_write_gate.u_icg,1,0.0401,,
gate,u_bank2.g_free[0].u_gate.u_icg,10,0.0026,,
gate,u_bank2.g_free[1].u_gate.u_icg,10,0.0026,,
gate,u_bank2.g_free[2].u_gate.u_icg,10,0.0026,,
gate,u_bank2.g_free[3].u_gate.u_icg,10,0.0026,,
gate,u_bank2.g_free[4].u_gate.u_icg,10,0.0026,,
gate,u_bank2.g_free[5].u_gate.u_icg,10,0.0026,,
gate,u_bank2.g_free[6].u_gate.u_icg,10,0.0026,,
gate,u_bank2.g_free[7].u_gate.u_icg,10,0.0026,,
gate,u_bank2.u_sram.g_read_gate.u_read_gate.u_icg,1,0.0357,,
gate,u_bank2.u_sram.u_write_gate.u_icg,1,0.0382,,
gate,u_bank3.g_free[0].u_gate.u_icg,10,0.0026,,
gate,u_bank3.g_free[1].u_gate.u_icg,10,0.0026,,
gate,u_bank3.g_free[2].u_gate.u_icg,10,0.0025,,
gate,u_bank3.g_free[3].u_gate.u_icg,10,0.0025,,
gate,u_bank3.g_free[4].u_gate.u_icg,10,0.0025,,
gate,u_bank3.g_free[5].u_gate.u_icg,10,0.0025,,
gate,u_bank3.g_free[6].u_gate.u_icg,10,0.0025,,
gate,u_bank3.g_free[7].u_gate.u_icg,10,0.0025,,
gate,u_bank3.u_sram.g_read_gate.u_read_gate.u_icg,1,0.0346,,
gate,u_bank3.u_sram.u_write_gate.u_icg,1,0.0370,,
gate,u_group_table.u_sram.u_gate.u_icg,1,0.1046,,
gate,u_ingress.u_desc_gate.u_icg,57,0.0718,,
gate,u_issue.g_slice[0].u_gate.u_icg,65,0.0716,,
gate,u_issue.g_slice[1].u_gate.u_icg,65,0.0714,,
gate,u_issue.g_slice[2].u_gate.u_icg,65,0.0714,,
gate,u_issue.g_slice[3].u_gate.u_icg,65,0.0714,,
gate,u_reg_port.g_slice[0].u_gate.u_icg,39,0.0008,,
gate,u_reg_port.g_slice[1].u_gate.u_icg,39,0.0008,,
gate,u_reg_port.g_slice[2].u_gate.u_icg,39,0.0008,,
gate,u_reg_port.g_slice[3].u_gate.u_icg,39,0.0008,,
gate,u_reg_port.u_access_gate.u_icg,45,0.0183,,
gate,u_reg_port.u_answer_gate.u_icg,32,0.1028,,
gate,u_reg_port.u_rdata_gate.u_icg,32,0.0183,,
gate,u_reg_port.u_stage_gate.u_icg,45,0.1028,,
gate,u_retire.g_bank[0].g_entry[0].u_gate.u_icg,16,0.0091,,
gate,u_retire.g_bank[0].g_entry[1].u_gate.u_icg,16,0.0091,,
gate,u_retire.g_bank[1].g_entry[0].u_gate.u_icg,16,0.0098,,
gate,u_retire.g_bank[1].g_entry[1].u_gate.u_icg,16,0.0098,,
gate,u_retire.g_bank[2].g_entry[0].u_gate.u_icg,16,0.0093,,
gate,u_retire.g_bank[2].g_entry[1].u_gate.u_icg,16,0.0093,,
gate,u_retire.g_bank[3].g_entry[0].u_gate.u_icg,16,0.0090,,
gate,u_retire.g_bank[3].g_entry[1].u_gate.u_icg,16,0.0090,,
gate,u_retire.g_entry[0].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[0].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[100].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[100].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[101].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[101].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[102].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[102].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[103].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[103].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[104].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[104].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[105].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[105].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[106].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[106].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[107].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[107].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[108].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[108].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[109].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[109].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[10].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[10].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[110].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[110].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[111].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[111].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[112].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[112].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[113].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[113].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[114].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[114].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[115].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[115].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[116].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[116].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[117].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[117].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[118].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[118].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[119].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[119].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[11].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[11].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[120].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[120].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[121].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[121].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[122].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[122].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[123].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[123].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[124].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[124].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[125].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[125].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[126].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[126].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[127].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[127].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[12].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[12].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[13].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[13].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[14].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[14].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[15].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[15].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[16].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[16].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[17].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[17].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[18].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[18].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[19].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[19].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[1].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[1].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[20].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[20].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[21].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[21].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[22].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[22].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[23].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[23].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[24].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[24].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[25].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[25].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[26].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[26].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[27].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[27].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[28].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[28].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[29].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[29].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[2].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[2].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[30].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[30].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[31].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[31].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[32].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[32].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[33].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[33].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[34].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[34].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[35].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[35].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[36].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[36].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[37].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[37].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[38].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[38].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[39].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[39].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[3].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[3].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[40].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[40].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[41].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[41].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[42].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[42].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[43].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[43].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[44].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[44].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[45].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[45].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[46].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[46].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[47].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[47].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[48].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[48].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[49].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[49].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[4].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[4].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[50].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[50].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[51].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[51].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[52].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[52].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[53].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[53].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[54].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[54].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[55].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[55].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[56].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[56].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[57].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[57].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[58].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[58].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[59].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[59].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[5].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[5].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[60].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[60].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[61].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[61].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[62].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[62].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[63].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[63].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[64].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[64].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[65].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[65].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[66].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[66].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[67].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[67].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[68].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[68].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[69].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[69].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[6].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[6].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[70].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[70].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[71].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[71].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[72].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[72].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[73].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[73].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[74].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[74].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[75].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[75].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[76].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[76].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[77].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[77].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[78].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[78].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[79].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[79].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[7].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[7].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[80].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[80].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[81].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[81].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[82].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[82].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[83].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[83].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[84].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[84].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[85].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[85].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[86].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[86].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[87].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[87].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[88].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[88].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[89].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[89].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[8].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[8].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[90].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[90].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[91].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[91].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[92].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[92].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[93].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[93].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[94].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[94].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[95].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[95].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[96].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[96].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[97].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[97].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[98].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[98].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[99].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[99].u_odd_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[9].u_even_gate.u_icg,22,0.0007,,
gate,u_retire.g_entry[9].u_odd_gate.u_icg,22,0.0007,,
memory enable,u_bank0.u_sram.u_macro.ren_in,,0.0348,,
memory enable,u_bank0.u_sram.u_macro.wen_in,,0.0372,,
estimate,u_bank0.u_sram.u_macro rclk+wclk gated,0.2110,,,
memory enable,u_bank1.u_sram.u_macro.ren_in,,0.0377,,
memory enable,u_bank1.u_sram.u_macro.wen_in,,0.0401,,
estimate,u_bank1.u_sram.u_macro rclk+wclk gated,0.2274,,,
memory enable,u_bank2.u_sram.u_macro.ren_in,,0.0357,,
memory enable,u_bank2.u_sram.u_macro.wen_in,,0.0382,,
estimate,u_bank2.u_sram.u_macro rclk+wclk gated,0.2164,,,
memory enable,u_bank3.u_sram.u_macro.ren_in,,0.0346,,
memory enable,u_bank3.u_sram.u_macro.wen_in,,0.0370,,
estimate,u_bank3.u_sram.u_macro rclk+wclk gated,0.2101,,,
memory enable,u_group_table.u_sram.u_macro.ce_in,,0.1046,,
memory enable,u_group_table.u_sram.u_macro.we_in,,0.0166,,
estimate,u_group_table.u_sram.u_macro clk gated,0.2846,,,
estimate,"memory clocks gated, sum",1.1495,,,
