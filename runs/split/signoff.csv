name,figure,value
grouper,bench_hit_to_word_cycles,7
grouper,bench_quad_rate_pct,99.89
grouper,bench_query_rate_pct,49.98
grouper,bench_split_share_pct,94.37
grouper,cell_area_um2,9053.89
grouper,core_area_um2,11349.2
grouper,die_area_um2,11842
grouper,excepted_endpoints,0
grouper,exceptions,2
grouper,hold_slack_ns,0.004207
grouper,period_ns,0.909
grouper,power_mw,18.3275
grouper,setup_slack_ns,0.003129
grouper,synth_cells,57964
grouper,timed_endpoints,36194
grouper,wire_length_um,480485
palisade,bench_hit_to_word_cycles,7
palisade,bench_quad_rate_pct,99.89
palisade,cell_area_um2,1293.73
palisade,core_area_um2,78545.7
palisade,die_area_um2,79152.2
palisade,excepted_endpoints,12
palisade,exceptions,10
palisade,hold_slack_ns,0.005922
palisade,max_delays_ns,10.909
palisade,period_ns,0.909
palisade,power_mw,153.472
palisade,setup_slack_ns,0.022261
palisade,synth_cells,9704
palisade,timed_endpoints,6611
palisade,wire_length_um,106616
