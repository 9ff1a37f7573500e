level,unit,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct
top,queue,3788,2.402678,0.000000,0.002020,2.404697,8.0468
top,ingest,238,0.315069,0.000000,0.000068,0.315138,1.0545
top,dispatch,756,0.635170,0.000000,0.000158,0.635328,2.1260
top,bus stages,1375,1.400773,0.000000,0.000421,1.401193,4.6888
top,collector,269,0.301098,0.000000,0.000100,0.301198,1.0079
top,APB and CDC,2226,1.763156,0.026378,0.000545,1.790078,5.9901
top,mode,374,0.356708,0.000000,0.000102,0.356809,1.1940
top,BIST,566,0.554417,0.000000,0.000143,0.554560,1.8557
top,reset synchronizers,15,0.031113,0.000000,0.000009,0.031122,0.1041
top,detectors,4,13.612049,3.973163,0.023143,17.608355,58.9223
top,clock tree,779,1.820335,2.664790,0.000204,4.485328,15.0091
top,spares,651,0.000000,0.000000,0.000095,0.000095,0.0003
top,other,84331,-0.000000,0.000000,0.000098,0.000098,0.0003
top,unassigned,128,0.000000,0.000000,0.000026,0.000026,0.0001
