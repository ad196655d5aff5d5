section,name,internal_mw,switching_mw,leakage_mw,total_mw
group,physical cells,0.0000,0.0000,0.0000,0.0000
group,combinational,0.1342,0.2515,0.0428,0.4285
group,clock network,0.7938,1.3895,0.0053,2.1885
group,registers,2.5345,0.0352,0.0035,2.5732
group,memories (Liberty),25.1048,0.0163,1.0312,26.1523
group,memories (added per instance),32.0000,0.0000,0.0000,32.0000
group,link buffers,0.0000,0.0001,0.0000,0.0001
threshold,RVT,2.3041,0.2393,0.0036,2.5471
threshold,SLVT,0.1759,0.1278,0.0412,0.3449
threshold,LVT,0.9824,1.3091,0.0067,2.2983
unit,clock tree,0.5984,1.3784,0.0014,1.9782
unit,coalescer,0.3644,0.0310,0.0046,0.4001
unit,port 0 SEC-DED,0.0000,0.0000,0.0000,0.0001
unit,port 0 link state,0.1652,0.0345,0.0034,0.2031
unit,port 0 prefetch buffer,0.0128,0.0065,0.0009,0.0202
unit,port 0 replay buffer,7.1352,0.0015,0.1290,7.2656
unit,port 1 SEC-DED,0.0000,0.0000,0.0001,0.0001
unit,port 1 link state,0.1622,0.0098,0.0031,0.1751
unit,port 1 prefetch buffer,0.0139,0.0072,0.0008,0.0218
unit,port 1 replay buffer,7.1369,0.0018,0.1290,7.2677
unit,port 2 SEC-DED,0.0000,0.0000,0.0000,0.0000
unit,port 2 link state,0.1619,0.0107,0.0025,0.1750
unit,port 2 prefetch buffer,0.0180,0.0091,0.0011,0.0283
unit,port 2 replay buffer,7.1389,0.0024,0.1290,7.2703
unit,port 3 SEC-DED,0.0000,0.0000,0.0000,0.0001
unit,port 3 link state,0.1616,0.0114,0.0036,0.1766
unit,port 3 prefetch buffer,0.0193,0.0090,0.0012,0.0295
unit,port 3 replay buffer,7.1388,0.0028,0.1290,7.2706
unit,port 4 SEC-DED,0.0000,0.0000,0.0000,0.0001
unit,port 4 link state,0.1626,0.0134,0.0028,0.1788
unit,port 4 prefetch buffer,0.0182,0.0091,0.0012,0.0286
unit,port 4 replay buffer,7.1398,0.0032,0.1289,7.2719
unit,port 5 SEC-DED,0.0000,0.0000,0.0000,0.0000
unit,port 5 link state,0.1646,0.0087,0.0027,0.1759
unit,port 5 prefetch buffer,0.0182,0.0111,0.0013,0.0306
unit,port 5 replay buffer,7.1405,0.0038,0.1290,7.2732
unit,port 6 SEC-DED,0.0000,0.0000,0.0000,0.0000
unit,port 6 link state,0.1635,0.0115,0.0031,0.1781
unit,port 6 prefetch buffer,0.0169,0.0096,0.0009,0.0274
unit,port 6 replay buffer,7.1454,0.0025,0.1290,7.2769
unit,port 7 SEC-DED,0.0000,0.0001,0.0000,0.0001
unit,port 7 link state,0.1610,0.0090,0.0028,0.1728
unit,port 7 prefetch buffer,0.0174,0.0098,0.0010,0.0282
unit,port 7 replay buffer,7.1403,0.0025,0.1290,7.2717
unit,slice input,0.0212,0.0075,0.0002,0.0289
unit,slice registers,1.0098,0.0022,0.0118,1.0238
unit,unattributed,0.0203,0.0722,0.0006,0.0931
gating,memory clock pins behind a gate,8,,,
gating,memory clock pins on the free tree,8,,,
gating,registers behind a gate,4107,,,
gating,registers on the free tree,1684,,,
gate,gen_port[0].u_port.gen_prefetch[0].u_gate.u_icg,58,0.0248,,
gate,gen_port[0].u_port.gen_prefetch[1].u_gate.u_icg,58,0.0249,,
gate,gen_port[0].u_port.u_eg_gate.u_icg,66,0.0485,,
gate,gen_port[0].u_port.u_issue_gate.u_icg,65,0.0346,,
gate,gen_port[0].u_port.u_replay.u_write_gate.u_icg,1,0.0342,,
gate,gen_port[1].u_port.gen_prefetch[0].u_gate.u_icg,58,0.0261,,
gate,gen_port[1].u_port.gen_prefetch[1].u_gate.u_icg,58,0.0261,,
gate,gen_port[1].u_port.u_eg_gate.u_icg,66,0.0510,,
gate,gen_port[1].u_port.u_issue_gate.u_icg,65,0.0352,,
gate,gen_port[1].u_port.u_replay.u_write_gate.u_icg,1,0.0348,,
gate,gen_port[2].u_port.gen_prefetch[0].u_gate.u_icg,58,0.0277,,
gate,gen_port[2].u_port.gen_prefetch[1].u_gate.u_icg,58,0.0276,,
gate,gen_port[2].u_port.u_eg_gate.u_icg,66,0.0542,,
gate,gen_port[2].u_port.u_issue_gate.u_icg,65,0.0360,,
gate,gen_port[2].u_port.u_replay.u_write_gate.u_icg,1,0.0356,,
gate,gen_port[3].u_port.gen_prefetch[0].u_gate.u_icg,58,0.0283,,
gate,gen_port[3].u_port.gen_prefetch[1].u_gate.u_icg,58,0.0284,,
gate,gen_port[3].u_port.u_eg_gate.u_icg,66,0.0559,,
gate,gen_port[3].u_port.u_issue_gate.u_icg,65,0.0359,,
gate,gen_port[3].u_port.u_replay.u_write_gate.u_icg,1,0.0355,,
gate,gen_port[4].u_port.gen_prefetch[0].u_gate.u_icg,58,0.0286,,
gate,gen_port[4].u_port.gen_prefetch[1].u_gate.u_icg,58,0.0285,,
gate,gen_port[4].u_port.u_eg_gate.u_icg,66,0.0561,,
gate,gen_port[4].u_port.u_issue_gate.u_icg,65,0.0363,,
gate,gen_port[4].u_port.u_replay.u_write_gate.u_icg,1,0.0359,,
gate,gen_port[5].u_port.gen_prefetch[0].u_gate.u_icg,58,0.0307,,
gate,gen_port[5].u_port.gen_prefetch[1].u_gate.u_icg,58,0.0307,,
gate,gen_port[5].u_port.u_eg_gate.u_icg,66,0.0606,,
gate,gen_port[5].u_port.u_issue_gate.u_icg,65,0.0365,,
gate,gen_port[5].u_port.u_replay.u_write_gate.u_icg,1,0.0361,,
gate,gen_port[6].u_port.gen_prefetch[0].u_gate.u_icg,58,0.0292,,
gate,gen_port[6].u_port.gen_prefetch[1].u_gate.u_icg,58,0.0292,,
gate,gen_port[6].u_port.u_eg_gate.u_icg,66,0.0573,,
gate,gen_port[6].u_port.u_issue_gate.u_icg,65,0.0382,,
gate,gen_port[6].u_port.u_replay.u_write_gate.u_icg,1,0.0378,,
gate,gen_port[7].u_port.gen_prefetch[0].u_gate.u_icg,58,0.0287,,
gate,gen_port[7].u_port.gen_prefetch[1].u_gate.u_icg,58,0.0287,,
gate,gen_port[7].u_port.u_eg_gate.u_icg,66,0.0563,,
gate,gen_port[7].u_port.u_issue_gate.u_icg,65,0.0365,,
gate,gen_port[7].u_port.u_replay.u_write_gate.u_icg,1,0.0361,,
gate,u_regs.u_staging_gate.u_icg,18,0.0008,,
gate,u_retire.gen_entry[0].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[0].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[100].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[100].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[101].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[101].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[102].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[102].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[103].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[103].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[104].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[104].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[105].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[105].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[106].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[106].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[107].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[107].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[108].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[108].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[109].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[109].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[10].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[10].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[110].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[110].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[111].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[111].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[112].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[112].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[113].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[113].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[114].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[114].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[115].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[115].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[116].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[116].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[117].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[117].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[118].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[118].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[119].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[119].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[11].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[11].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[120].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[120].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[121].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[121].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[122].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[122].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[123].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[123].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[124].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[124].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[125].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[125].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[126].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[126].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[127].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[127].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[12].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[12].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[13].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[13].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[14].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[14].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[15].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[15].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[16].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[16].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[17].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[17].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[18].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[18].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[19].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[19].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[1].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[1].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[20].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[20].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[21].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[21].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[22].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[22].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[23].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[23].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[24].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[24].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[25].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[25].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[26].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[26].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[27].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[27].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[28].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[28].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[29].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[29].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[2].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[2].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[30].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[30].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[31].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[31].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[32].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[32].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[33].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[33].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[34].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[34].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[35].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[35].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[36].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[36].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[37].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[37].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[38].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[38].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[39].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[39].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[3].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[3].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[40].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[40].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[41].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[41].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[42].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[42].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[43].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[43].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[44].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[44].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[45].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[45].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[46].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[46].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[47].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[47].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[48].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[48].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[49].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[49].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[4].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[4].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[50].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[50].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[51].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[51].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[52].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[52].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[53].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[53].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[54].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[54].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[55].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[55].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[56].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[56].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[57].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[57].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[58].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[58].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[59].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[59].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[5].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[5].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[60].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[60].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[61].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[61].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[62].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[62].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[63].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[63].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[64].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[64].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[65].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[65].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[66].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[66].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[67].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[67].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[68].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[68].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[69].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[69].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[6].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[6].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[70].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[70].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[71].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[71].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[72].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[72].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[73].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[73].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[74].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[74].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[75].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[75].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[76].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[76].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[77].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[77].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[78].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[78].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[79].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[79].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[7].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[7].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[80].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[80].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[81].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[81].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[82].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[82].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[83].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[83].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[84].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[84].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[85].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[85].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[86].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[86].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[87].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[87].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[88].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[88].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[89].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[89].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[8].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[8].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[90].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[90].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[91].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[91].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[92].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[92].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[93].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[93].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[94].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[94].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[95].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[95].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[96].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[96].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[97].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[97].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[98].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[98].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[99].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[99].u_odd_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[9].u_even_gate.u_icg,8,0.0007,,
gate,u_retire.gen_entry[9].u_odd_gate.u_icg,8,0.0007,,
gate,u_slice_in.u_gate.u_icg,65,0.0716,,
memory enable,gen_port[0].u_port.u_replay.u_macro.ren_in,,0.0270,,
memory enable,gen_port[0].u_port.u_replay.u_macro.wen_in,,0.0342,,
estimate,gen_port[0].u_port.u_replay.u_macro rclk gated,1.5244,,,
memory enable,gen_port[1].u_port.u_replay.u_macro.ren_in,,0.0309,,
memory enable,gen_port[1].u_port.u_replay.u_macro.wen_in,,0.0348,,
estimate,gen_port[1].u_port.u_replay.u_macro rclk gated,1.5191,,,
memory enable,gen_port[2].u_port.u_replay.u_macro.ren_in,,0.0355,,
memory enable,gen_port[2].u_port.u_replay.u_macro.wen_in,,0.0356,,
estimate,gen_port[2].u_port.u_replay.u_macro rclk gated,1.5132,,,
memory enable,gen_port[3].u_port.u_replay.u_macro.ren_in,,0.0398,,
memory enable,gen_port[3].u_port.u_replay.u_macro.wen_in,,0.0355,,
estimate,gen_port[3].u_port.u_replay.u_macro rclk gated,1.5063,,,
memory enable,gen_port[4].u_port.u_replay.u_macro.ren_in,,0.0401,,
memory enable,gen_port[4].u_port.u_replay.u_macro.wen_in,,0.0359,,
estimate,gen_port[4].u_port.u_replay.u_macro rclk gated,1.5063,,,
memory enable,gen_port[5].u_port.u_replay.u_macro.ren_in,,0.0495,,
memory enable,gen_port[5].u_port.u_replay.u_macro.wen_in,,0.0361,,
estimate,gen_port[5].u_port.u_replay.u_macro rclk gated,1.4919,,,
memory enable,gen_port[6].u_port.u_replay.u_macro.ren_in,,0.0412,,
memory enable,gen_port[6].u_port.u_replay.u_macro.wen_in,,0.0378,,
estimate,gen_port[6].u_port.u_replay.u_macro rclk gated,1.5073,,,
memory enable,gen_port[7].u_port.u_replay.u_macro.ren_in,,0.0400,,
memory enable,gen_port[7].u_port.u_replay.u_macro.wen_in,,0.0361,,
estimate,gen_port[7].u_port.u_replay.u_macro rclk gated,1.5068,,,
estimate,"memory clocks gated, sum",12.0753,,,
