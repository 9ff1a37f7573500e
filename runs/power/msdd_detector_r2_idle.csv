level,unit,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct
detector,engine,17057,0.000770,0.000000,0.003234,0.004004,0.0396
detector,NCO,5167,0.000647,0.002641,0.000810,0.004098,0.0405
detector,engine clock gates,1,0.002273,0.000000,0.000000,0.002274,0.0225
detector,sample buffer,1039,2.082618,0.003717,0.000496,2.086831,20.6238
detector,traceback,411,0.744662,0.000000,0.000158,0.744821,7.3609
detector,best,316,0.547707,0.000103,0.000077,0.547887,5.4147
detector,result,1451,2.174475,0.000000,0.000341,2.174816,21.4933
detector,sequencer,791,0.376806,0.033122,0.000124,0.410052,4.0525
detector,burst configuration and descriptor,431,0.580475,0.004755,0.000099,0.585329,5.7847
detector,port registers,122,0.377160,0.000000,0.000047,0.377207,3.7279
detector,BIST,306,0.520725,0.000000,0.000080,0.520805,5.1470
detector,reset synchronizer,2,0.013363,0.000000,0.000001,0.013365,0.1321
detector,clock tree,558,1.153140,1.493553,0.000241,2.646933,26.1592
detector,spares,651,0.000000,0.000000,0.000095,0.000095,0.0009
detector,other,37193,0.000000,0.000000,0.000047,0.000047,0.0005
detector,unassigned,0,0.000000,0.000000,0.000000,0.000000,0.0000
