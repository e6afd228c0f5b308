name,figure,value
naranjilla_cor,bench_bist_peak_end_ns,167687
naranjilla_cor,bench_bist_peak_start_ns,85247.3
naranjilla_cor,bench_idle_end_ns,99843.1
naranjilla_cor,bench_idle_start_ns,3843.1
naranjilla_cor,bench_peak_end_ns,944623
naranjilla_cor,bench_peak_start_ns,935823
naranjilla_cor,bench_shot_cycles,1100
naranjilla_cor,cell_area_um2,2.1991e+06
naranjilla_cor,core_area_um2,5.22999e+06
naranjilla_cor,die_area_um2,5.33161e+06
naranjilla_cor,excepted_endpoints,2860
naranjilla_cor,exceptions,14
naranjilla_cor,hold_slack_ns,0.111218
naranjilla_cor,max_delays_ns,8
naranjilla_cor,period_ns,8
naranjilla_cor,power_mw,187.435
naranjilla_cor,setup_slack_ns,0.119583
naranjilla_cor,synth_cells,112335
naranjilla_cor,timed_endpoints,136110
naranjilla_cor,wire_length_um,7.07812e+06
