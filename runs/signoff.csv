name,figure,value
rex_engine,bench_bytes_per_cycle,15.758
rex_engine,bench_crowded_steps_per_cycle,0.998
rex_engine,bench_runs_steps_per_cycle,0.969
rex_engine,bench_steps_per_cycle,0.979
rex_engine,bench_window_end_ns,26505.6
rex_engine,bench_window_start_ns,24357.5
rex_engine,cell_area_um2,6553.37
rex_engine,core_area_um2,24891
rex_engine,die_area_um2,25604.8
rex_engine,excepted_endpoints,0
rex_engine,exceptions,2
rex_engine,hold_slack_ns,0.00786
rex_engine,period_ns,1
rex_engine,power_mw,74.6275
rex_engine,setup_slack_ns,0.00293
rex_engine,synth_cells,38554
rex_engine,timed_endpoints,30312
rex_engine,wire_length_um,345019
