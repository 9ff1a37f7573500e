name,figure,value
msdd_detector,bench_bursts_per_s,58336
msdd_detector,bench_cycles,75215
msdd_detector,bench_engines,1
msdd_detector,bench_latency_cycles,10819
msdd_detector,cell_area_um2,466118
msdd_detector,core_area_um2,931698
msdd_detector,die_area_um2,950325
msdd_detector,excepted_endpoints,576
msdd_detector,exceptions,9
msdd_detector,hold_slack_ns,0.077948
msdd_detector,max_delays_ns,15
msdd_detector,period_ns,6.51
msdd_detector,power_mw,45.5685
msdd_detector,setup_slack_ns,0.308626
msdd_detector,synth_cells,25390
msdd_detector,timed_endpoints,23259
msdd_detector,wire_length_um,1.18407e+06
