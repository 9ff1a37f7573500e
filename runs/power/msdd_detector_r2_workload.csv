level,unit,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct
detector,engine,17057,18.980897,5.866570,0.003393,24.850860,54.3002
detector,NCO,5167,3.960458,1.923743,0.000842,5.885043,12.8591
detector,engine clock gates,1,0.004447,0.003911,0.000000,0.008359,0.0183
detector,sample buffer,1039,1.983929,0.068562,0.000503,2.052995,4.4859
detector,traceback,411,0.742037,0.008709,0.000159,0.750905,1.6408
detector,best,316,0.535563,0.016008,0.000081,0.551651,1.2054
detector,result,1451,1.807081,0.010194,0.000363,1.817638,3.9716
detector,sequencer,791,0.356638,0.063611,0.000129,0.420378,0.9185
detector,burst configuration and descriptor,431,0.561742,0.004796,0.000104,0.566642,1.2381
detector,port registers,122,0.324428,0.010087,0.000048,0.334562,0.7310
detector,BIST,306,0.523161,0.000954,0.000078,0.524193,1.1454
detector,reset synchronizer,2,0.013398,0.000000,0.000001,0.013399,0.0293
detector,clock tree,558,3.573025,4.407741,0.000221,7.980987,17.4388
detector,spares,651,0.000000,0.000000,0.000095,0.000095,0.0002
detector,other,37193,0.004562,0.003387,0.000046,0.007996,0.0175
detector,unassigned,0,0.000000,0.000000,0.000000,0.000000,0.0000
