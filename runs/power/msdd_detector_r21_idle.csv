level,unit,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct
detector,engine,16982,0.000000,0.000000,0.003266,0.003266,0.0742
detector,NCO,5043,0.004785,0.003013,0.000807,0.008605,0.1955
detector,engine clock gates,1,0.002255,0.000000,0.000000,0.002255,0.0512
detector,sample buffer,973,0.616517,0.001984,0.000500,0.619001,14.0615
detector,traceback,428,0.291583,0.000000,0.000164,0.291746,6.6275
detector,best,240,0.082523,0.000000,0.000073,0.082596,1.8763
detector,result,828,0.360307,0.000000,0.000286,0.360593,8.1914
detector,sequencer,733,0.192875,0.031930,0.000118,0.224923,5.1095
detector,burst configuration and descriptor,229,0.025281,0.000000,0.000085,0.025365,0.5762
detector,port registers,118,0.375725,0.000000,0.000048,0.375772,8.5362
detector,BIST,323,0.520775,0.000000,0.000083,0.520858,11.8321
detector,reset synchronizer,2,0.013375,0.000000,0.000001,0.013376,0.3039
detector,clock tree,708,0.917012,0.956364,0.000231,1.873607,42.5618
detector,spares,567,0.000000,0.000000,0.000083,0.000083,0.0019
detector,other,36926,0.000000,0.000000,0.000042,0.000042,0.0009
detector,unassigned,0,0.000000,0.000000,0.000000,0.000000,0.0000
