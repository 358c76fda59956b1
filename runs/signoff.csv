name,figure,value
fct,bench_activity_end_ns,15348
fct,bench_activity_start_ns,258
fct,bench_descriptors_per_kcycle,500
fct,bench_storm_evict_end_ns,19298
fct,bench_storm_evict_start_ns,7984
fct,cell_area_um2,2557
fct,core_area_um2,141688
fct,die_area_um2,141688
fct,excepted_endpoints,762
fct,exceptions,45
fct,hold_slack_ns,0.003001
fct,max_delays_ns,14.943
fct,period_ns,0.943
fct,power_mw,106.557
fct,setup_slack_ns,0.015271
fct,synth_cells,11229
fct,timed_endpoints,22799
fct,wire_length_um,325806
fct_eco1,bench_activity_end_ns,15348
fct_eco1,bench_activity_start_ns,258
fct_eco1,bench_descriptors_per_kcycle,500
fct_eco1,cell_area_um2,2519.64
fct_eco1,core_area_um2,141688
fct_eco1,die_area_um2,141688
fct_eco1,excepted_endpoints,762
fct_eco1,exceptions,45
fct_eco1,hold_slack_ns,0.003388
fct_eco1,max_delays_ns,14.943
fct_eco1,period_ns,0.943
fct_eco1,power_mw,80.1136
fct_eco1,setup_slack_ns,0.021588
fct_eco1,synth_cells,11138
fct_eco1,timed_endpoints,22667
fct_eco1,wire_length_um,326321
fct_subtable,bench_activity_end_ns,15348
fct_subtable,bench_activity_start_ns,258
fct_subtable,bench_descriptors_per_kcycle,500
fct_subtable,bench_storm_evict_end_ns,19298
fct_subtable,bench_storm_evict_start_ns,7984
fct_subtable,cell_area_um2,2330.79
fct_subtable,core_area_um2,28071.3
fct_subtable,die_area_um2,28441.9
fct_subtable,excepted_endpoints,0
fct_subtable,exceptions,6
fct_subtable,hold_slack_ns,0.002335
fct_subtable,period_ns,0.943
fct_subtable,power_mw,18.7662
fct_subtable,setup_slack_ns,0.002867
fct_subtable,synth_cells,12996
fct_subtable,timed_endpoints,18057
fct_subtable,wire_length_um,337646
