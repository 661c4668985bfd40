name,figure,value
tsu,bench_merge_events_per_cycle,1
tsu,bench_merge_events_per_cycle_all_channels,1
tsu,bench_merge_events_per_cycle_one_channel,1
tsu,bench_sample_to_merge_cycles,10
tsu,cell_area_um2,1.34717e+06
tsu,core_area_um2,5.18378e+06
tsu,die_area_um2,5.28354e+06
tsu,excepted_endpoints,16116
tsu,exceptions,22
tsu,hold_slack_ns,-0.138549
tsu,max_delays_ns,12
tsu,period_ns,12
tsu,power_mw,271.711
tsu,setup_slack_ns,-4.13147
tsu,synth_cells,98353
tsu,timed_endpoints,118593
tsu,wire_length_um,9.83353e+06
tsu_eco,bench_merge_events_per_cycle,1
tsu_eco,bench_merge_events_per_cycle_all_channels,1
tsu_eco,bench_merge_events_per_cycle_one_channel,1
tsu_eco,bench_sample_to_merge_cycles,10
tsu_eco,cell_area_um2,1.30037e+06
tsu_eco,core_area_um2,5.18378e+06
tsu_eco,die_area_um2,5.28354e+06
tsu_eco,eco_cells_changed,144
tsu_eco,excepted_endpoints,15534
tsu_eco,exceptions,22
tsu_eco,hold_slack_ns,-0.066916
tsu_eco,max_delays_ns,12
tsu_eco,period_ns,12
tsu_eco,power_mw,270.601
tsu_eco,setup_slack_ns,-3.89345
tsu_eco,synth_cells,98634
tsu_eco,timed_endpoints,118344
tsu_eco,wire_length_um,9.81805e+06
