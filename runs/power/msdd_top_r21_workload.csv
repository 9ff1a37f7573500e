level,unit,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct
top,queue,3788,2.358875,0.078856,0.002030,2.439762,1.4090
top,ingest,238,0.302332,0.002983,0.000069,0.305385,0.1764
top,dispatch,756,0.571868,0.027073,0.000158,0.599099,0.3460
top,bus stages,1375,1.505841,0.072381,0.000428,1.578650,0.9117
top,collector,269,0.299299,0.000230,0.000101,0.299630,0.1730
top,APB and CDC,2226,1.750407,0.024573,0.000544,1.775523,1.0254
top,mode,374,0.350722,0.000055,0.000101,0.350878,0.2026
top,BIST,566,0.555192,0.000360,0.000133,0.555685,0.3209
top,reset synchronizers,15,0.031118,0.000000,0.000009,0.031127,0.0180
top,detectors,4,109.958181,50.699715,0.023967,160.681864,92.7940
top,clock tree,779,1.828250,2.697263,0.000203,4.525717,2.6136
top,spares,651,0.000000,0.000000,0.000095,0.000095,0.0001
top,other,84331,0.004201,0.011386,0.000097,0.015684,0.0091
top,unassigned,128,0.000448,0.000153,0.000026,0.000627,0.0004
