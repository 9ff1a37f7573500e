name,figure,value
msdd_detector,bench_bist_from_ns,512
msdd_detector,bench_bist_to_ns,33813
msdd_detector,bench_bursts_per_s,58336
msdd_detector,bench_cycles,75215
msdd_detector,bench_engines,1
msdd_detector,bench_latency_cycles,10819
msdd_detector,bench_traffic_from_ns,407
msdd_detector,bench_traffic_to_ns,488870
msdd_detector,cell_area_um2,470889
msdd_detector,core_area_um2,931698
msdd_detector,die_area_um2,950325
msdd_detector,excepted_endpoints,576
msdd_detector,exceptions,9
msdd_detector,hold_slack_ns,0.12969
msdd_detector,max_delays_ns,15
msdd_detector,period_ns,6.51
msdd_detector,power_mw,46.7892
msdd_detector,setup_slack_ns,0.470378
msdd_detector,synth_cells,24705
msdd_detector,timed_endpoints,23259
msdd_detector,wire_length_um,1.17936e+06
msdd_detector_lean,bench_bist_from_ns,512
msdd_detector_lean,bench_bist_to_ns,33813
msdd_detector_lean,bench_bursts_per_s,58336
msdd_detector_lean,bench_cycles,75215
msdd_detector_lean,bench_engines,1
msdd_detector_lean,bench_latency_cycles,10819
msdd_detector_lean,bench_traffic_from_ns,407
msdd_detector_lean,bench_traffic_to_ns,488870
msdd_detector_lean,cell_area_um2,466883
msdd_detector_lean,core_area_um2,931698
msdd_detector_lean,die_area_um2,950325
msdd_detector_lean,excepted_endpoints,576
msdd_detector_lean,exceptions,9
msdd_detector_lean,hold_slack_ns,0.091691
msdd_detector_lean,max_delays_ns,15
msdd_detector_lean,period_ns,6.51
msdd_detector_lean,power_mw,46.5563
msdd_detector_lean,setup_slack_ns,0.416093
msdd_detector_lean,synth_cells,24145
msdd_detector_lean,timed_endpoints,23259
msdd_detector_lean,wire_length_um,1.23661e+06
msdd_detector_r2,bench_bist_from_ns,512
msdd_detector_r2,bench_bist_to_ns,33813
msdd_detector_r2,bench_bursts_per_s,58336
msdd_detector_r2,bench_cycles,75215
msdd_detector_r2,bench_engines,1
msdd_detector_r2,bench_latency_cycles,10819
msdd_detector_r2,bench_traffic_from_ns,407
msdd_detector_r2,bench_traffic_to_ns,488870
msdd_detector_r2,cell_area_um2,467738
msdd_detector_r2,core_area_um2,974048
msdd_detector_r2,die_area_um2,993291
msdd_detector_r2,excepted_endpoints,576
msdd_detector_r2,exceptions,9
msdd_detector_r2,hold_slack_ns,0.069459
msdd_detector_r2,max_delays_ns,15
msdd_detector_r2,period_ns,6.51
msdd_detector_r2,power_mw,45.7657
msdd_detector_r2,setup_slack_ns,0.315192
msdd_detector_r2,synth_cells,24145
msdd_detector_r2,timed_endpoints,23259
msdd_detector_r2,wire_length_um,1.14752e+06
msdd_detector_r21,bench_bist_from_ns,493
msdd_detector_r21,bench_bist_to_ns,33793
msdd_detector_r21,bench_bursts_per_s,58336
msdd_detector_r21,bench_cycles,75212
msdd_detector_r21,bench_engines,1
msdd_detector_r21,bench_latency_cycles,10819
msdd_detector_r21,bench_traffic_from_ns,387
msdd_detector_r21,bench_traffic_to_ns,488851
msdd_detector_r21,cell_area_um2,460527
msdd_detector_r21,core_area_um2,974048
msdd_detector_r21,die_area_um2,993291
msdd_detector_r21,excepted_endpoints,576
msdd_detector_r21,exceptions,9
msdd_detector_r21,hold_slack_ns,0.078205
msdd_detector_r21,max_delays_ns,15
msdd_detector_r21,period_ns,6.51
msdd_detector_r21,power_mw,40.1704
msdd_detector_r21,setup_slack_ns,0.378338
msdd_detector_r21,synth_cells,22925
msdd_detector_r21,timed_endpoints,23556
msdd_detector_r21,wire_length_um,1.19627e+06
msdd_detector_spares,bench_bist_from_ns,512
msdd_detector_spares,bench_bist_to_ns,33813
msdd_detector_spares,bench_bursts_per_s,58336
msdd_detector_spares,bench_cycles,75215
msdd_detector_spares,bench_engines,1
msdd_detector_spares,bench_latency_cycles,10819
msdd_detector_spares,bench_traffic_from_ns,407
msdd_detector_spares,bench_traffic_to_ns,488870
msdd_detector_spares,cell_area_um2,479120
msdd_detector_spares,core_area_um2,931698
msdd_detector_spares,die_area_um2,950325
msdd_detector_spares,excepted_endpoints,576
msdd_detector_spares,exceptions,9
msdd_detector_spares,hold_slack_ns,0.129673
msdd_detector_spares,max_delays_ns,15
msdd_detector_spares,period_ns,6.51
msdd_detector_spares,power_mw,46.796
msdd_detector_spares,setup_slack_ns,0.470632
msdd_detector_spares,synth_cells,24705
msdd_detector_spares,timed_endpoints,23259
msdd_detector_spares,wire_length_um,1.18471e+06
msdd_top,bench_bist_from_ns,512
msdd_top,bench_bist_to_ns,33813
msdd_top,bench_bursts_per_s,58336
msdd_top,bench_cycles,75215
msdd_top,bench_engines,1
msdd_top,bench_latency_cycles,10819
msdd_top,bench_traffic_from_ns,407
msdd_top,bench_traffic_to_ns,488870
msdd_top,cell_area_um2,238900
msdd_top,core_area_um2,5.86391e+06
msdd_top,die_area_um2,5.90642e+06
msdd_top,die_aspect_ratio,2.04134
msdd_top,excepted_endpoints,3256
msdd_top,exceptions,17
msdd_top,hold_slack_ns,0.119263
msdd_top,latency_margin_cycles,173
msdd_top,max_delays_ns,42
msdd_top,period_ns,6.51
msdd_top,power_mw,206.783
msdd_top,setup_slack_ns,0.759311
msdd_top,synth_cells,5403
msdd_top,timed_endpoints,20140
msdd_top,wire_length_um,1.34682e+06
msdd_top_eco,bench_bist_from_ns,512
msdd_top_eco,bench_bist_to_ns,33813
msdd_top_eco,bench_bursts_per_s,58336
msdd_top_eco,bench_cycles,75215
msdd_top_eco,bench_engines,1
msdd_top_eco,bench_latency_cycles,10819
msdd_top_eco,bench_traffic_from_ns,407
msdd_top_eco,bench_traffic_to_ns,488870
msdd_top_eco,cell_area_um2,239002
msdd_top_eco,core_area_um2,5.86391e+06
msdd_top_eco,die_area_um2,5.90642e+06
msdd_top_eco,die_aspect_ratio,2.04134
msdd_top_eco,excepted_endpoints,3256
msdd_top_eco,exceptions,17
msdd_top_eco,hold_slack_ns,0.119263
msdd_top_eco,latency_margin_cycles,173
msdd_top_eco,max_delays_ns,42
msdd_top_eco,period_ns,6.51
msdd_top_eco,power_mw,206.784
msdd_top_eco,setup_slack_ns,0.759323
msdd_top_eco,synth_cells,5433
msdd_top_eco,timed_endpoints,20140
msdd_top_eco,wire_length_um,1.34967e+06
msdd_top_lean,bench_bist_from_ns,512
msdd_top_lean,bench_bist_to_ns,33813
msdd_top_lean,bench_bursts_per_s,58336
msdd_top_lean,bench_cycles,75215
msdd_top_lean,bench_engines,1
msdd_top_lean,bench_latency_cycles,10819
msdd_top_lean,bench_traffic_from_ns,407
msdd_top_lean,bench_traffic_to_ns,488870
msdd_top_lean,cell_area_um2,248408
msdd_top_lean,core_area_um2,5.86391e+06
msdd_top_lean,die_area_um2,5.90642e+06
msdd_top_lean,die_aspect_ratio,2.04134
msdd_top_lean,excepted_endpoints,3258
msdd_top_lean,exceptions,17
msdd_top_lean,hold_slack_ns,0.119447
msdd_top_lean,latency_margin_cycles,173
msdd_top_lean,max_delays_ns,42
msdd_top_lean,period_ns,6.51
msdd_top_lean,power_mw,205.856
msdd_top_lean,setup_slack_ns,0.460149
msdd_top_lean,synth_cells,5443
msdd_top_lean,timed_endpoints,20149
msdd_top_lean,wire_length_um,1.35651e+06
msdd_top_metal_eco,bench_bist_from_ns,512
msdd_top_metal_eco,bench_bist_to_ns,33813
msdd_top_metal_eco,bench_bursts_per_s,58336
msdd_top_metal_eco,bench_cycles,75215
msdd_top_metal_eco,bench_engines,1
msdd_top_metal_eco,bench_latency_cycles,10819
msdd_top_metal_eco,bench_traffic_from_ns,407
msdd_top_metal_eco,bench_traffic_to_ns,488870
msdd_top_metal_eco,cell_area_um2,248408
msdd_top_metal_eco,core_area_um2,5.86391e+06
msdd_top_metal_eco,die_area_um2,5.90642e+06
msdd_top_metal_eco,die_aspect_ratio,2.04134
msdd_top_metal_eco,excepted_endpoints,3258
msdd_top_metal_eco,exceptions,17
msdd_top_metal_eco,hold_slack_ns,0.119447
msdd_top_metal_eco,latency_margin_cycles,173
msdd_top_metal_eco,max_delays_ns,42
msdd_top_metal_eco,period_ns,6.51
msdd_top_metal_eco,power_mw,206.816
msdd_top_metal_eco,setup_slack_ns,0.759247
msdd_top_metal_eco,synth_cells,5443
msdd_top_metal_eco,timed_endpoints,20149
msdd_top_metal_eco,wire_length_um,1.35651e+06
msdd_top_r2,bench_bist_from_ns,512
msdd_top_r2,bench_bist_to_ns,33813
msdd_top_r2,bench_bursts_per_s,58336
msdd_top_r2,bench_cycles,75215
msdd_top_r2,bench_engines,1
msdd_top_r2,bench_latency_cycles,10819
msdd_top_r2,bench_traffic_from_ns,407
msdd_top_r2,bench_traffic_to_ns,488870
msdd_top_r2,cell_area_um2,247682
msdd_top_r2,core_area_um2,6.08642e+06
msdd_top_r2,die_area_um2,6.12955e+06
msdd_top_r2,die_aspect_ratio,1.96703
msdd_top_r2,excepted_endpoints,3258
msdd_top_r2,exceptions,17
msdd_top_r2,hold_slack_ns,0.110128
msdd_top_r2,latency_margin_cycles,173
msdd_top_r2,max_delays_ns,42
msdd_top_r2,period_ns,6.51
msdd_top_r2,power_mw,202.783
msdd_top_r2,setup_slack_ns,0.29844
msdd_top_r2,synth_cells,5443
msdd_top_r2,timed_endpoints,20149
msdd_top_r2,wire_length_um,1.34667e+06
msdd_top_r21,bench_bist_from_ns,512
msdd_top_r21,bench_bist_to_ns,33813
msdd_top_r21,bench_bursts_per_s,58336
msdd_top_r21,bench_cycles,75215
msdd_top_r21,bench_engines,1
msdd_top_r21,bench_latency_cycles,10819
msdd_top_r21,bench_traffic_from_ns,407
msdd_top_r21,bench_traffic_to_ns,488870
msdd_top_r21,cell_area_um2,249707
msdd_top_r21,core_area_um2,6.08642e+06
msdd_top_r21,die_area_um2,6.12955e+06
msdd_top_r21,die_aspect_ratio,1.96703
msdd_top_r21,excepted_endpoints,3258
msdd_top_r21,exceptions,17
msdd_top_r21,hold_slack_ns,0.128771
msdd_top_r21,latency_margin_cycles,173
msdd_top_r21,max_delays_ns,42
msdd_top_r21,period_ns,6.51
msdd_top_r21,power_mw,173.16
msdd_top_r21,setup_slack_ns,0.516071
msdd_top_r21,synth_cells,5258
msdd_top_r21,timed_endpoints,20521
msdd_top_r21,wire_length_um,1.38405e+06
msdd_top_r22,bench_bist_from_ns,493
msdd_top_r22,bench_bist_to_ns,33793
msdd_top_r22,bench_bursts_per_s,58336
msdd_top_r22,bench_cycles,75212
msdd_top_r22,bench_engines,1
msdd_top_r22,bench_latency_cycles,10819
msdd_top_r22,bench_traffic_from_ns,387
msdd_top_r22,bench_traffic_to_ns,488851
msdd_top_r22,cell_area_um2,249921
msdd_top_r22,core_area_um2,6.08642e+06
msdd_top_r22,die_area_um2,6.12955e+06
msdd_top_r22,die_aspect_ratio,1.96703
msdd_top_r22,excepted_endpoints,3266
msdd_top_r22,exceptions,17
msdd_top_r22,hold_slack_ns,0.119076
msdd_top_r22,latency_margin_cycles,173
msdd_top_r22,max_delays_ns,42
msdd_top_r22,period_ns,6.51
msdd_top_r22,power_mw,173.848
msdd_top_r22,setup_slack_ns,0.565106
msdd_top_r22,synth_cells,5284
msdd_top_r22,timed_endpoints,20365
msdd_top_r22,wire_length_um,1.35487e+06
msdd_top_spares,bench_bist_from_ns,512
msdd_top_spares,bench_bist_to_ns,33813
msdd_top_spares,bench_bursts_per_s,58336
msdd_top_spares,bench_cycles,75215
msdd_top_spares,bench_engines,1
msdd_top_spares,bench_latency_cycles,10819
msdd_top_spares,bench_traffic_from_ns,407
msdd_top_spares,bench_traffic_to_ns,488870
msdd_top_spares,cell_area_um2,248408
msdd_top_spares,core_area_um2,5.86391e+06
msdd_top_spares,die_area_um2,5.90642e+06
msdd_top_spares,die_aspect_ratio,2.04134
msdd_top_spares,excepted_endpoints,3256
msdd_top_spares,exceptions,17
msdd_top_spares,hold_slack_ns,0.119447
msdd_top_spares,latency_margin_cycles,173
msdd_top_spares,max_delays_ns,42
msdd_top_spares,period_ns,6.51
msdd_top_spares,power_mw,206.813
msdd_top_spares,setup_slack_ns,0.759247
msdd_top_spares,synth_cells,5433
msdd_top_spares,timed_endpoints,20140
msdd_top_spares,wire_length_um,1.3554e+06
