name,figure,value
bse_engine,bench_frame_cycles,34304
bse_engine,cell_area_um2,427242
bse_engine,core_area_um2,1.24412e+06
bse_engine,die_area_um2,1.26449e+06
bse_engine,excepted_endpoints,0
bse_engine,exceptions,4
bse_engine,hold_slack_ns,0.16516
bse_engine,period_ns,6.4
bse_engine,power_mw,64.2913
bse_engine,setup_slack_ns,0.536385
bse_engine,synth_cells,18719
bse_engine,timed_endpoints,14460
bse_engine,wire_length_um,1.35642e+06
