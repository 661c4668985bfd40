name,figure,value
tsu,bench_merge_events_per_cycle,1
tsu,bench_merge_events_per_cycle_all_channels,1
tsu,bench_merge_events_per_cycle_one_channel,1
tsu,bench_sample_to_merge_cycles,10
tsu,cell_area_um2,1.25953e+06
tsu,core_area_um2,5.18378e+06
tsu,die_area_um2,5.28354e+06
tsu,excepted_endpoints,13282
tsu,exceptions,22
tsu,hold_slack_ns,-0.064489
tsu,max_delays_ns,12
tsu,period_ns,12
tsu,power_mw,268.062
tsu,setup_slack_ns,-4.7862
tsu,synth_cells,97906
tsu,timed_endpoints,118444
tsu,wire_length_um,9.80655e+06
tsu_eco,bench_merge_events_per_cycle,1
tsu_eco,bench_merge_events_per_cycle_all_channels,1
tsu_eco,bench_merge_events_per_cycle_one_channel,1
tsu_eco,bench_sample_to_merge_cycles,10
tsu_eco,cell_area_um2,1.26053e+06
tsu_eco,core_area_um2,5.18378e+06
tsu_eco,die_area_um2,5.28354e+06
tsu_eco,eco_cells_changed,146
tsu_eco,excepted_endpoints,13296
tsu_eco,exceptions,22
tsu_eco,hold_slack_ns,-0.056599
tsu_eco,max_delays_ns,12
tsu_eco,period_ns,12
tsu_eco,power_mw,267.997
tsu_eco,setup_slack_ns,-4.99066
tsu_eco,synth_cells,98999
tsu_eco,timed_endpoints,118493
tsu_eco,wire_length_um,9.82903e+06
