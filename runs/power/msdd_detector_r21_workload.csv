level,unit,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct
detector,engine,16982,19.038178,5.946424,0.003428,24.988031,62.2050
detector,NCO,5043,3.964292,2.007323,0.000838,5.972453,14.8678
detector,engine clock gates,1,0.004413,0.003867,0.000000,0.008280,0.0206
detector,sample buffer,973,0.714532,0.049616,0.000503,0.764651,1.9035
detector,traceback,428,0.319470,0.005081,0.000164,0.324716,0.8083
detector,best,240,0.119653,0.000192,0.000077,0.119922,0.2985
detector,result,828,0.424551,0.005388,0.000305,0.430245,1.0710
detector,sequencer,733,0.216022,0.061054,0.000123,0.277199,0.6901
detector,burst configuration and descriptor,229,0.027816,0.000013,0.000085,0.027914,0.0695
detector,port registers,118,0.332399,0.007324,0.000050,0.339773,0.8458
detector,BIST,323,0.524041,0.000408,0.000081,0.524530,1.3058
detector,reset synchronizer,2,0.013397,0.000000,0.000001,0.013399,0.0334
detector,clock tree,708,1.786600,4.581362,0.000212,6.368175,15.8529
detector,spares,567,0.000000,0.000000,0.000083,0.000083,0.0002
detector,other,36926,0.004181,0.006876,0.000041,0.011098,0.0276
detector,unassigned,0,0.000000,0.000000,0.000000,0.000000,0.0000
