name,figure,value
tsu,bench_merge_events_per_cycle,1
tsu,bench_merge_events_per_cycle_all_channels,1
tsu,bench_merge_events_per_cycle_one_channel,1
tsu,bench_sample_to_merge_cycles,10
tsu,cell_area_um2,1.25488e+06
tsu,core_area_um2,5.18378e+06
tsu,die_area_um2,5.28354e+06
tsu,excepted_endpoints,13280
tsu,exceptions,21
tsu,hold_slack_ns,-3.7283
tsu,max_delays_ns,12
tsu,period_ns,12
tsu,power_mw,264.67
tsu,setup_slack_ns,-5.79976
tsu,synth_cells,97906
tsu,timed_endpoints,118442
tsu,wire_length_um,9.66532e+06
