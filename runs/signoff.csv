name,figure,value
tsu,bench_merge_events_per_cycle,1
tsu,bench_merge_events_per_cycle_all_channels,1
tsu,bench_merge_events_per_cycle_one_channel,1
tsu,bench_sample_to_merge_cycles,10
tsu,cell_area_um2,1.26115e+06
tsu,core_area_um2,5.18378e+06
tsu,die_area_um2,5.28354e+06
tsu,excepted_endpoints,13282
tsu,exceptions,22
tsu,hold_slack_ns,-0.140245
tsu,max_delays_ns,12
tsu,period_ns,12
tsu,power_mw,264.685
tsu,setup_slack_ns,-6.20632
tsu,synth_cells,97906
tsu,timed_endpoints,118444
tsu,wire_length_um,9.69041e+06
