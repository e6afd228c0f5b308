name,figure,value
naranjilla_cor,bench_bist_e10_end_ns,155069
naranjilla_cor,bench_bist_e10_start_ns,146877
naranjilla_cor,bench_bist_e11_end_ns,163261
naranjilla_cor,bench_bist_e11_start_ns,155069
naranjilla_cor,bench_bist_e12_end_ns,167357
naranjilla_cor,bench_bist_e12_start_ns,163261
naranjilla_cor,bench_bist_e1_end_ns,89533.3
naranjilla_cor,bench_bist_e1_start_ns,85437.3
naranjilla_cor,bench_bist_e2_end_ns,97725.3
naranjilla_cor,bench_bist_e2_start_ns,89533.3
naranjilla_cor,bench_bist_e3_end_ns,105917
naranjilla_cor,bench_bist_e3_start_ns,97725.3
naranjilla_cor,bench_bist_e4_end_ns,114109
naranjilla_cor,bench_bist_e4_start_ns,105917
naranjilla_cor,bench_bist_e5_end_ns,122301
naranjilla_cor,bench_bist_e5_start_ns,114109
naranjilla_cor,bench_bist_e6_end_ns,126397
naranjilla_cor,bench_bist_e6_start_ns,122301
naranjilla_cor,bench_bist_e7_end_ns,130493
naranjilla_cor,bench_bist_e7_start_ns,126397
naranjilla_cor,bench_bist_e8_end_ns,138685
naranjilla_cor,bench_bist_e8_start_ns,130493
naranjilla_cor,bench_bist_e9_end_ns,146877
naranjilla_cor,bench_bist_e9_start_ns,138685
naranjilla_cor,bench_bist_peak_end_ns,167687
naranjilla_cor,bench_bist_peak_start_ns,85247.3
naranjilla_cor,bench_idle_end_ns,99843.1
naranjilla_cor,bench_idle_start_ns,3843.1
naranjilla_cor,bench_peak_end_ns,944623
naranjilla_cor,bench_peak_start_ns,935823
naranjilla_cor,bench_shot_cycles,1100
naranjilla_cor,cell_area_um2,2.2808e+06
naranjilla_cor,core_area_um2,5.23089e+06
naranjilla_cor,die_area_um2,5.33252e+06
naranjilla_cor,die_aspect,1.49283
naranjilla_cor,excepted_endpoints,2872
naranjilla_cor,exceptions,14
naranjilla_cor,hold_slack_ns,0.15103
naranjilla_cor,max_delays_ns,8
naranjilla_cor,period_ns,8
naranjilla_cor,power_mw,173.515
naranjilla_cor,setup_slack_ns,1.16731
naranjilla_cor,synth_cells,112408
naranjilla_cor,timed_endpoints,136311
naranjilla_cor,wire_length_um,8.04257e+06
naranjilla_cor_g150,bench_bist_e10_end_ns,129187
naranjilla_cor_g150,bench_bist_e10_start_ns,122360
naranjilla_cor_g150,bench_bist_e11_end_ns,136014
naranjilla_cor_g150,bench_bist_e11_start_ns,129187
naranjilla_cor_g150,bench_bist_e12_end_ns,139427
naranjilla_cor_g150,bench_bist_e12_start_ns,136014
naranjilla_cor_g150,bench_bist_e1_end_ns,74570.8
naranjilla_cor_g150,bench_bist_e1_start_ns,71157.3
naranjilla_cor_g150,bench_bist_e2_end_ns,81397.8
naranjilla_cor_g150,bench_bist_e2_start_ns,74570.8
naranjilla_cor_g150,bench_bist_e3_end_ns,88224.8
naranjilla_cor_g150,bench_bist_e3_start_ns,81397.8
naranjilla_cor_g150,bench_bist_e4_end_ns,95051.8
naranjilla_cor_g150,bench_bist_e4_start_ns,88224.8
naranjilla_cor_g150,bench_bist_e5_end_ns,101879
naranjilla_cor_g150,bench_bist_e5_start_ns,95051.8
naranjilla_cor_g150,bench_bist_e6_end_ns,105292
naranjilla_cor_g150,bench_bist_e6_start_ns,101879
naranjilla_cor_g150,bench_bist_e7_end_ns,108706
naranjilla_cor_g150,bench_bist_e7_start_ns,105292
naranjilla_cor_g150,bench_bist_e8_end_ns,115533
naranjilla_cor_g150,bench_bist_e8_start_ns,108706
naranjilla_cor_g150,bench_bist_e9_end_ns,122360
naranjilla_cor_g150,bench_bist_e9_start_ns,115533
naranjilla_cor_g150,bench_bist_peak_end_ns,139807
naranjilla_cor_g150,bench_bist_peak_start_ns,71007.3
naranjilla_cor_g150,bench_idle_end_ns,83406.4
naranjilla_cor_g150,bench_idle_start_ns,3390.4
naranjilla_cor_g150,bench_peak_end_ns,897559
naranjilla_cor_g150,bench_peak_start_ns,890224
naranjilla_cor_g150,bench_shot_cycles,1100
naranjilla_cor_g150,cell_area_um2,2.29061e+06
naranjilla_cor_g150,core_area_um2,5.23089e+06
naranjilla_cor_g150,die_area_um2,5.33252e+06
naranjilla_cor_g150,die_aspect,1.49283
naranjilla_cor_g150,excepted_endpoints,2896
naranjilla_cor_g150,exceptions,14
naranjilla_cor_g150,hold_slack_ns,0.154557
naranjilla_cor_g150,max_delays_ns,6.667
naranjilla_cor_g150,period_ns,6.667
naranjilla_cor_g150,power_mw,209.634
naranjilla_cor_g150,setup_slack_ns,0.55168
naranjilla_cor_g150,synth_cells,112188
naranjilla_cor_g150,timed_endpoints,136310
naranjilla_cor_g150,wire_length_um,8.26722e+06
