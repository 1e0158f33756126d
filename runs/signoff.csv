name,figure,value
bse_engine,bench_frame_cycles,34304
bse_engine,cell_area_um2,417464
bse_engine,core_area_um2,1.24412e+06
bse_engine,die_area_um2,1.26449e+06
bse_engine,excepted_endpoints,0
bse_engine,exceptions,4
bse_engine,hold_slack_ns,0.066993
bse_engine,period_ns,6.4
bse_engine,power_mw,64.814
bse_engine,setup_slack_ns,0.608757
bse_engine,synth_cells,17349
bse_engine,timed_endpoints,16834
bse_engine,wire_length_um,1.48128e+06
bse_engine_eco,bench_frame_cycles,34304
bse_engine_eco,cell_area_um2,421687
bse_engine_eco,core_area_um2,1.24412e+06
bse_engine_eco,die_area_um2,1.26449e+06
bse_engine_eco,excepted_endpoints,0
bse_engine_eco,exceptions,4
bse_engine_eco,hold_slack_ns,0.066504
bse_engine_eco,moved_per_resized,0.68801
bse_engine_eco,period_ns,6.4
bse_engine_eco,power_mw,65.4385
bse_engine_eco,rerouted_per_resized,1.71336
bse_engine_eco,setup_slack_ns,0.510939
bse_engine_eco,synth_cells,17349
bse_engine_eco,timed_endpoints,16834
bse_engine_eco,wire_length_um,1.48713e+06
bse_top,bench_frame_cycles,34304
bse_top,bench_idle_end_ns,950227
bse_top,bench_idle_start_ns,924627
bse_top,bench_load_end_ns,878618
bse_top,bench_load_start_ns,219994
bse_top,cell_area_um2,942926
bse_top,core_area_um2,6.93812e+06
bse_top,die_area_um2,6.98414e+06
bse_top,excepted_endpoints,972
bse_top,exceptions,20
bse_top,hold_slack_ns,0.106223
bse_top,max_delays_ns,46.4
bse_top,period_ns,6.4
bse_top,power_mw,317.942
bse_top,setup_slack_ns,0.350421
bse_top,synth_cells,44278
bse_top,timed_endpoints,33501
bse_top,wire_length_um,3.62884e+06
bse_top_eco,bench_frame_cycles,34304
bse_top_eco,bench_idle_end_ns,950227
bse_top_eco,bench_idle_start_ns,924627
bse_top_eco,bench_load_end_ns,878618
bse_top_eco,bench_load_start_ns,219994
bse_top_eco,cell_area_um2,961207
bse_top_eco,core_area_um2,6.93812e+06
bse_top_eco,die_area_um2,6.98414e+06
bse_top_eco,excepted_endpoints,972
bse_top_eco,exceptions,20
bse_top_eco,hold_slack_ns,0.102269
bse_top_eco,max_delays_ns,46.4
bse_top_eco,period_ns,6.4
bse_top_eco,power_mw,321.237
bse_top_eco,setup_slack_ns,0.019839
bse_top_eco,synth_cells,44278
bse_top_eco,timed_endpoints,33501
bse_top_eco,wire_length_um,3.67794e+06
