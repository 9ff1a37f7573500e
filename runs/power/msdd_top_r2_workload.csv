level,unit,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct
top,queue,4199,7.033823,0.111042,0.001983,7.146847,3.5244
top,ingest,272,0.401269,0.001959,0.000080,0.403309,0.1989
top,dispatch,774,0.570814,0.027821,0.000160,0.598795,0.2953
top,bus stages,1326,2.395418,0.108820,0.000401,2.504639,1.2351
top,collector,309,0.395918,0.000447,0.000111,0.396475,0.1955
top,APB and CDC,2373,1.757164,0.039087,0.000554,1.796804,0.8861
top,mode,422,0.351146,0.002415,0.000107,0.353667,0.1744
top,BIST,561,0.555622,0.000277,0.000114,0.556013,0.2742
top,reset synchronizers,9,0.031088,0.000000,0.000005,0.031093,0.0153
top,detectors,4,133.485466,49.553091,0.024254,183.062811,90.2750
top,clock tree,435,2.518609,3.396753,0.000169,5.915530,2.9172
top,spares,693,0.000000,0.000000,0.000101,0.000101,0.0001
top,other,84666,0.003831,0.012354,0.000091,0.016276,0.0080
top,unassigned,117,0.000863,0.000248,0.000021,0.001132,0.0006
