name,figure,value
fct_subtable,bench_activity_end_ns,15348
fct_subtable,bench_activity_start_ns,258
fct_subtable,bench_descriptors_per_kcycle,500
fct_subtable,cell_area_um2,2343.4
fct_subtable,core_area_um2,29002.2
fct_subtable,die_area_um2,29416.8
fct_subtable,excepted_endpoints,0
fct_subtable,exceptions,6
fct_subtable,hold_slack_ns,-0.022335
fct_subtable,period_ns,0.943
fct_subtable,power_mw,13.1773
fct_subtable,setup_slack_ns,-0.125321
fct_subtable,synth_cells,12017
fct_subtable,timed_endpoints,17395
fct_subtable,wire_length_um,346325
