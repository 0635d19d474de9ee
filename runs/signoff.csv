name,figure,value
count_core,bench_full_load_views,20
count_core,bench_incr_latency_max,5
count_core,bench_incr_per_cycle,4
count_core,bench_lost_counts,0
count_core,bench_readout_cycles,1536
count_core,cell_area_um2,152957
count_core,core_area_um2,5.81385e+06
count_core,die_area_um2,5.95809e+06
count_core,excepted_endpoints,1656
count_core,exceptions,11
count_core,hold_slack_ns,0.112556
count_core,max_delays_ns,149.332
count_core,period_ns,13.333
count_core,power_mw,180.858
count_core,setup_slack_ns,1.86029
count_core,synth_cells,7569
count_core,timed_endpoints,17037
count_core,wire_length_um,1.24124e+06
count_core_82mhz,bench_full_load_views,20
count_core_82mhz,bench_incr_latency_max,5
count_core_82mhz,bench_incr_per_cycle,4
count_core_82mhz,bench_lost_counts,0
count_core_82mhz,bench_readout_cycles,1536
count_core_82mhz,cell_area_um2,152957
count_core_82mhz,core_area_um2,5.81385e+06
count_core_82mhz,die_area_um2,5.95809e+06
count_core_82mhz,excepted_endpoints,1656
count_core_82mhz,exceptions,11
count_core_82mhz,hold_slack_ns,0.112556
count_core_82mhz,max_delays_ns,146.302
count_core_82mhz,period_ns,12.121
count_core_82mhz,power_mw,195.428
count_core_82mhz,setup_slack_ns,0.648292
count_core_82mhz,synth_cells,7569
count_core_82mhz,timed_endpoints,17037
count_core_82mhz,wire_length_um,1.24124e+06
count_core_eco,bench_full_load_views,20
count_core_eco,bench_incr_latency_max,5
count_core_eco,bench_incr_per_cycle,4
count_core_eco,bench_lost_counts,0
count_core_eco,bench_readout_cycles,1536
count_core_eco,bench_saturated_increments,8
count_core_eco,cell_area_um2,166171
count_core_eco,core_area_um2,6.05011e+06
count_core_eco,die_area_um2,6.19744e+06
count_core_eco,excepted_endpoints,1784
count_core_eco,exceptions,11
count_core_eco,hold_slack_ns,0.10234
count_core_eco,max_delays_ns,149.332
count_core_eco,period_ns,13.333
count_core_eco,power_mw,135.021
count_core_eco,setup_slack_ns,1.67036
count_core_eco,synth_cells,7886
count_core_eco,timed_endpoints,17810
count_core_eco,wire_length_um,1.35415e+06
count_core_eco_82mhz,bench_full_load_views,20
count_core_eco_82mhz,bench_incr_latency_max,5
count_core_eco_82mhz,bench_incr_per_cycle,4
count_core_eco_82mhz,bench_lost_counts,0
count_core_eco_82mhz,bench_readout_cycles,1536
count_core_eco_82mhz,bench_saturated_increments,8
count_core_eco_82mhz,cell_area_um2,166171
count_core_eco_82mhz,core_area_um2,6.05011e+06
count_core_eco_82mhz,die_area_um2,6.19744e+06
count_core_eco_82mhz,excepted_endpoints,1784
count_core_eco_82mhz,exceptions,11
count_core_eco_82mhz,hold_slack_ns,0.10234
count_core_eco_82mhz,max_delays_ns,146.302
count_core_eco_82mhz,period_ns,12.121
count_core_eco_82mhz,power_mw,144.652
count_core_eco_82mhz,setup_slack_ns,0.45836
count_core_eco_82mhz,synth_cells,7886
count_core_eco_82mhz,timed_endpoints,17810
count_core_eco_82mhz,wire_length_um,1.35415e+06
strip_group,bench_full_load_views,20
strip_group,bench_incr_latency_max,5
strip_group,bench_incr_per_cycle,4
strip_group,bench_lost_counts,0
strip_group,bench_readout_cycles,1536
strip_group,cell_area_um2,257062
strip_group,core_area_um2,534010
strip_group,die_area_um2,550150
strip_group,excepted_endpoints,1610
strip_group,exceptions,6
strip_group,hold_slack_ns,0.106322
strip_group,max_delays_ns,53.333
strip_group,period_ns,13.333
strip_group,power_mw,12.7493
strip_group,setup_slack_ns,0.559867
strip_group,synth_cells,17771
strip_group,timed_endpoints,31971
strip_group,wire_length_um,1.00418e+06
strip_group_82mhz,bench_full_load_views,20
strip_group_82mhz,bench_incr_latency_max,5
strip_group_82mhz,bench_incr_per_cycle,4
strip_group_82mhz,bench_lost_counts,0
strip_group_82mhz,bench_readout_cycles,1536
strip_group_82mhz,cell_area_um2,257062
strip_group_82mhz,core_area_um2,534010
strip_group_82mhz,die_area_um2,550150
strip_group_82mhz,excepted_endpoints,1610
strip_group_82mhz,exceptions,6
strip_group_82mhz,hold_slack_ns,0.106322
strip_group_82mhz,max_delays_ns,52.121
strip_group_82mhz,period_ns,12.121
strip_group_82mhz,power_mw,13.883
strip_group_82mhz,setup_slack_ns,0.12409
strip_group_82mhz,synth_cells,17771
strip_group_82mhz,timed_endpoints,31971
strip_group_82mhz,wire_length_um,1.00418e+06
