section,name,internal_mw,switching_mw,leakage_mw,total_mw
group,physical cells,0.0000,0.0000,0.0000,0.0000
group,combinational,1.8871,3.5178,0.0347,5.4397
group,clock network,1.3991,1.9171,0.0048,3.3210
group,registers,5.3240,0.4925,0.0035,5.8200
group,memories (Liberty),36.4353,0.2275,1.0312,37.6940
group,memories (added per instance),32.0000,0.0000,0.0000,32.0000
group,link buffers,0.0003,0.0008,0.0000,0.0011
threshold,RVT,6.3161,3.3481,0.0032,9.6674
threshold,SLVT,0.4678,0.5210,0.0344,1.0232
threshold,LVT,1.8266,2.0591,0.0054,3.8911
unit,clock tree,1.0993,1.7672,0.0010,2.8675
unit,coalescer,1.0705,0.4306,0.0042,1.5053
unit,port 0 SEC-DED,0.0003,0.0003,0.0000,0.0006
unit,port 0 link state,0.4533,0.4819,0.0027,0.9379
unit,port 0 prefetch buffer,0.1524,0.0901,0.0007,0.2432
unit,port 0 replay buffer,8.4793,0.0208,0.1289,8.6290
unit,port 1 SEC-DED,0.0003,0.0002,0.0000,0.0006
unit,port 1 link state,0.4070,0.1381,0.0024,0.5475
unit,port 1 prefetch buffer,0.1666,0.1012,0.0006,0.2684
unit,port 1 replay buffer,8.5301,0.0257,0.1290,8.6848
unit,port 2 SEC-DED,0.0001,0.0002,0.0000,0.0003
unit,port 2 link state,0.4070,0.1477,0.0019,0.5567
unit,port 2 prefetch buffer,0.1885,0.1229,0.0008,0.3122
unit,port 2 replay buffer,8.5421,0.0325,0.1290,8.7035
unit,port 3 SEC-DED,0.0002,0.0002,0.0000,0.0005
unit,port 3 link state,0.4165,0.1587,0.0028,0.5780
unit,port 3 prefetch buffer,0.1943,0.1251,0.0009,0.3203
unit,port 3 replay buffer,8.5397,0.0388,0.1289,8.7074
unit,port 4 SEC-DED,0.0004,0.0003,0.0000,0.0007
unit,port 4 link state,0.4213,0.1871,0.0023,0.6107
unit,port 4 prefetch buffer,0.1970,0.1254,0.0009,0.3233
unit,port 4 replay buffer,8.5645,0.0444,0.1289,8.7379
unit,port 5 SEC-DED,0.0001,0.0002,0.0000,0.0003
unit,port 5 link state,0.4318,0.1231,0.0021,0.5570
unit,port 5 prefetch buffer,0.2330,0.1629,0.0009,0.3969
unit,port 5 replay buffer,8.5780,0.0565,0.1290,8.7635
unit,port 6 SEC-DED,0.0001,0.0002,0.0000,0.0003
unit,port 6 link state,0.4278,0.1626,0.0024,0.5928
unit,port 6 prefetch buffer,0.2073,0.1363,0.0006,0.3443
unit,port 6 replay buffer,8.6574,0.0360,0.1290,8.8223
unit,port 7 SEC-DED,0.0002,0.0012,0.0000,0.0015
unit,port 7 link state,0.4038,0.1254,0.0021,0.5313
unit,port 7 prefetch buffer,0.1878,0.1342,0.0008,0.3228
unit,port 7 replay buffer,8.5727,0.0335,0.1290,8.7352
unit,slice input,0.2167,0.1045,0.0002,0.3214
unit,slice registers,1.0165,0.0290,0.0117,1.0572
unit,unattributed,0.2816,1.0108,0.0005,1.2929
gating,memory clock pins behind a gate,8,,,
gating,memory clock pins on the free tree,8,,,
gating,registers behind a gate,4107,,,
gating,registers on the free tree,1764,,,
gate,gen_port[0].u_port.gen_prefetch[0].u_gate.u_icg,58,0.3395,,
gate,gen_port[0].u_port.gen_prefetch[1].u_gate.u_icg,58,0.3395,,
gate,gen_port[0].u_port.u_eg_gate.u_icg,66,0.6693,,
gate,gen_port[0].u_port.u_issue_gate.u_icg,65,0.4745,,
gate,gen_port[0].u_port.u_replay.u_write_gate.u_icg,1,0.4745,,
gate,gen_port[1].u_port.gen_prefetch[0].u_gate.u_icg,58,0.3608,,
gate,gen_port[1].u_port.gen_prefetch[1].u_gate.u_icg,58,0.3608,,
gate,gen_port[1].u_port.u_eg_gate.u_icg,66,0.7107,,
gate,gen_port[1].u_port.u_issue_gate.u_icg,65,0.4913,,
gate,gen_port[1].u_port.u_replay.u_write_gate.u_icg,1,0.4913,,
gate,gen_port[2].u_port.gen_prefetch[0].u_gate.u_icg,58,0.3738,,
gate,gen_port[2].u_port.gen_prefetch[1].u_gate.u_icg,58,0.3728,,
gate,gen_port[2].u_port.u_eg_gate.u_icg,66,0.7372,,
gate,gen_port[2].u_port.u_issue_gate.u_icg,65,0.4954,,
gate,gen_port[2].u_port.u_replay.u_write_gate.u_icg,1,0.4954,,
gate,gen_port[3].u_port.gen_prefetch[0].u_gate.u_icg,58,0.3876,,
gate,gen_port[3].u_port.gen_prefetch[1].u_gate.u_icg,58,0.3879,,
gate,gen_port[3].u_port.u_eg_gate.u_icg,66,0.7690,,
gate,gen_port[3].u_port.u_issue_gate.u_icg,65,0.4949,,
gate,gen_port[3].u_port.u_replay.u_write_gate.u_icg,1,0.4949,,
gate,gen_port[4].u_port.gen_prefetch[0].u_gate.u_icg,58,0.3912,,
gate,gen_port[4].u_port.gen_prefetch[1].u_gate.u_icg,58,0.3894,,
gate,gen_port[4].u_port.u_eg_gate.u_icg,66,0.7721,,
gate,gen_port[4].u_port.u_issue_gate.u_icg,65,0.5034,,
gate,gen_port[4].u_port.u_replay.u_write_gate.u_icg,1,0.5034,,
gate,gen_port[5].u_port.gen_prefetch[0].u_gate.u_icg,58,0.4371,,
gate,gen_port[5].u_port.gen_prefetch[1].u_gate.u_icg,58,0.4374,,
gate,gen_port[5].u_port.u_eg_gate.u_icg,66,0.8692,,
gate,gen_port[5].u_port.u_issue_gate.u_icg,65,0.5074,,
gate,gen_port[5].u_port.u_replay.u_write_gate.u_icg,1,0.5074,,
gate,gen_port[6].u_port.gen_prefetch[0].u_gate.u_icg,58,0.4051,,
gate,gen_port[6].u_port.gen_prefetch[1].u_gate.u_icg,58,0.4070,,
gate,gen_port[6].u_port.u_eg_gate.u_icg,66,0.8039,,
gate,gen_port[6].u_port.u_issue_gate.u_icg,65,0.5334,,
gate,gen_port[6].u_port.u_replay.u_write_gate.u_icg,1,0.5334,,
gate,gen_port[7].u_port.gen_prefetch[0].u_gate.u_icg,58,0.3910,,
gate,gen_port[7].u_port.gen_prefetch[1].u_gate.u_icg,58,0.3915,,
gate,gen_port[7].u_port.u_eg_gate.u_icg,66,0.7722,,
gate,gen_port[7].u_port.u_issue_gate.u_icg,65,0.5058,,
gate,gen_port[7].u_port.u_replay.u_write_gate.u_icg,1,0.5058,,
gate,u_regs.u_staging_gate.u_icg,18,0.0000,,
gate,u_retire.gen_entry[0].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[0].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[100].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[100].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[101].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[101].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[102].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[102].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[103].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[103].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[104].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[104].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[105].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[105].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[106].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[106].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[107].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[107].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[108].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[108].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[109].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[109].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[10].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[10].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[110].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[110].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[111].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[111].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[112].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[112].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[113].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[113].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[114].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[114].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[115].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[115].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[116].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[116].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[117].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[117].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[118].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[118].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[119].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[119].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[11].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[11].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[120].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[120].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[121].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[121].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[122].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[122].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[123].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[123].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[124].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[124].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[125].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[125].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[126].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[126].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[127].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[127].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[12].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[12].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[13].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[13].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[14].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[14].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[15].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[15].u_odd_gate.u_icg,8,0.0039,,
gate,u_retire.gen_entry[16].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[16].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[17].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[17].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[18].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[18].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[19].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[19].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[1].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[1].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[20].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[20].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[21].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[21].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[22].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[22].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[23].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[23].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[24].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[24].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[25].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[25].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[26].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[26].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[27].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[27].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[28].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[28].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[29].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[29].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[2].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[2].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[30].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[30].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[31].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[31].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[32].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[32].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[33].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[33].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[34].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[34].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[35].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[35].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[36].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[36].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[37].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[37].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[38].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[38].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[39].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[39].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[3].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[3].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[40].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[40].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[41].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[41].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[42].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[42].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[43].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[43].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[44].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[44].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[45].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[45].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[46].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[46].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[47].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[47].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[48].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[48].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[49].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[49].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[4].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[4].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[50].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[50].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[51].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[51].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[52].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[52].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[53].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[53].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[54].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[54].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[55].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[55].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[56].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[56].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[57].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[57].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[58].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[58].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[59].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[59].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[5].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[5].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[60].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[60].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[61].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[61].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[62].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[62].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[63].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[63].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[64].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[64].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[65].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[65].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[66].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[66].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[67].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[67].u_odd_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[68].u_even_gate.u_icg,8,0.0037,,
gate,u_retire.gen_entry[68].u_odd_gate.u_icg,8,0.0039,,
gate,u_retire.gen_entry[69].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[69].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[6].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[6].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[70].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[70].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[71].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[71].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[72].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[72].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[73].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[73].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[74].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[74].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[75].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[75].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[76].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[76].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[77].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[77].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[78].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[78].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[79].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[79].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[7].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[7].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[80].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[80].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[81].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[81].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[82].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[82].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[83].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[83].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[84].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[84].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[85].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[85].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[86].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[86].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[87].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[87].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[88].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[88].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[89].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[89].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[8].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[8].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[90].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[90].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[91].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[91].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[92].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[92].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[93].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[93].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[94].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[94].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[95].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[95].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[96].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[96].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[97].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[97].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[98].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[98].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[99].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[99].u_odd_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[9].u_even_gate.u_icg,8,0.0040,,
gate,u_retire.gen_entry[9].u_odd_gate.u_icg,8,0.0040,,
gate,u_slice_in.u_gate.u_icg,65,0.9975,,
memory enable,gen_port[0].u_port.u_replay.u_macro.ren_in,,0.3767,,
memory enable,gen_port[0].u_port.u_replay.u_macro.wen_in,,0.4745,,
estimate,gen_port[0].u_port.u_replay.u_macro rclk+wclk gated,2.5705,,,
memory enable,gen_port[1].u_port.u_replay.u_macro.ren_in,,0.4338,,
memory enable,gen_port[1].u_port.u_replay.u_macro.wen_in,,0.4913,,
estimate,gen_port[1].u_port.u_replay.u_macro rclk+wclk gated,2.4327,,,
memory enable,gen_port[2].u_port.u_replay.u_macro.ren_in,,0.4680,,
memory enable,gen_port[2].u_port.u_replay.u_macro.wen_in,,0.4954,,
estimate,gen_port[2].u_port.u_replay.u_macro rclk+wclk gated,2.3525,,,
memory enable,gen_port[3].u_port.u_replay.u_macro.ren_in,,0.5467,,
memory enable,gen_port[3].u_port.u_replay.u_macro.wen_in,,0.4949,,
estimate,gen_port[3].u_port.u_replay.u_macro rclk+wclk gated,2.1736,,,
memory enable,gen_port[4].u_port.u_replay.u_macro.ren_in,,0.5464,,
memory enable,gen_port[4].u_port.u_replay.u_macro.wen_in,,0.5034,,
estimate,gen_port[4].u_port.u_replay.u_macro rclk+wclk gated,2.1674,,,
memory enable,gen_port[5].u_port.u_replay.u_macro.ren_in,,0.7422,,
memory enable,gen_port[5].u_port.u_replay.u_macro.wen_in,,0.5074,,
estimate,gen_port[5].u_port.u_replay.u_macro rclk+wclk gated,1.7163,,,
memory enable,gen_port[6].u_port.u_replay.u_macro.ren_in,,0.5853,,
memory enable,gen_port[6].u_port.u_replay.u_macro.wen_in,,0.5334,,
estimate,gen_port[6].u_port.u_replay.u_macro rclk+wclk gated,2.0508,,,
memory enable,gen_port[7].u_port.u_replay.u_macro.ren_in,,0.5414,,
memory enable,gen_port[7].u_port.u_replay.u_macro.wen_in,,0.5058,,
estimate,gen_port[7].u_port.u_replay.u_macro rclk+wclk gated,2.1771,,,
estimate,"memory clocks gated, sum",17.6408,,,
