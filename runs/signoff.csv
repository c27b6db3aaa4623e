name,figure,value
rex_cluster,bench_apb_access_pclk,7
rex_cluster,bench_apb_first_access_in_rise_pclk,9
rex_cluster,bench_apb_first_access_pclk,8
rex_cluster,bench_apb_refused_access_pclk,3
rex_cluster,bench_bytes_per_cycle,15.721
rex_cluster,bench_crowded_steps_per_cycle,0.999
rex_cluster,bench_runs_steps_per_cycle_random1,0.976
rex_cluster,bench_steps_per_cycle,0.973
rex_cluster,bench_window_end_ns,115081
rex_cluster,bench_window_start_ns,112933
rex_cluster,cell_area_um2,7796.68
rex_cluster,core_area_um2,328536
rex_cluster,die_area_um2,331068
rex_cluster,excepted_endpoints,180
rex_cluster,exceptions,11
rex_cluster,hold_slack_ns,0.000491
rex_cluster,max_delays_ns,1
rex_cluster,period_ns,1
rex_cluster,power_mw,356.531
rex_cluster,setup_slack_ns,0.009533
rex_cluster,synth_cells,33798
rex_cluster,timed_endpoints,45232
rex_cluster,wire_length_um,1.17038e+06
rex_engine,bench_bytes_per_cycle,15.718
rex_engine,bench_crowded_steps_per_cycle,1
rex_engine,bench_runs_steps_per_cycle,0.993
rex_engine,bench_runs_steps_per_cycle_random1,0.993
rex_engine,bench_runs_steps_per_cycle_seed1,0.993
rex_engine,bench_runs_steps_per_cycle_seed19,0.988
rex_engine,bench_runs_steps_per_cycle_seed2,0.993
rex_engine,bench_runs_steps_per_cycle_seed52,0.988
rex_engine,bench_runs_steps_per_cycle_seed60,0.988
rex_engine,bench_steps_per_cycle,0.975
rex_engine,bench_window_end_ns,115081
rex_engine,bench_window_start_ns,112933
rex_engine,cell_area_um2,6871.34
rex_engine,core_area_um2,24891
rex_engine,die_area_um2,25604.8
rex_engine,excepted_endpoints,0
rex_engine,exceptions,2
rex_engine,hold_slack_ns,0.01203
rex_engine,period_ns,1
rex_engine,power_mw,42.1342
rex_engine,setup_slack_ns,0.006201
rex_engine,synth_cells,41992
rex_engine,timed_endpoints,32652
rex_engine,wire_length_um,415182
