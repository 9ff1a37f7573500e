level,unit,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct
top,queue,4199,7.246586,0.000000,0.001962,7.248548,11.9881
top,ingest,272,0.416258,0.000000,0.000079,0.416337,0.6886
top,dispatch,774,0.635247,0.000000,0.000161,0.635407,1.0509
top,bus stages,1326,2.619609,0.000000,0.000396,2.620005,4.3331
top,collector,309,0.402339,0.000000,0.000110,0.402450,0.6656
top,APB and CDC,2373,1.769570,0.039713,0.000554,1.809838,2.9932
top,mode,422,0.356637,0.000000,0.000106,0.356744,0.5900
top,BIST,561,0.554327,0.000000,0.000123,0.554450,0.9170
top,reset synchronizers,9,0.031085,0.000000,0.000005,0.031090,0.0514
top,detectors,4,34.299288,6.151566,0.023399,40.474254,66.9389
top,clock tree,435,2.518455,3.396550,0.000169,5.915173,9.7829
top,spares,693,0.000000,0.000000,0.000101,0.000101,0.0002
top,other,84666,-0.000000,0.000000,0.000091,0.000091,0.0002
top,unassigned,117,0.000000,0.000000,0.000021,0.000021,0.0000
