name,figure,value
grouper,bench_quad_rate_pct,99.89
grouper,cell_area_um2,6596.72
grouper,core_area_um2,11349.2
grouper,die_area_um2,11842
grouper,excepted_endpoints,0
grouper,exceptions,2
grouper,hold_slack_ns,0.000863
grouper,period_ns,0.909
grouper,power_mw,13.0666
grouper,setup_slack_ns,0.016673
grouper,synth_cells,38264
grouper,timed_endpoints,28994
grouper,wire_length_um,354107
match_bank,bench_hit_to_word_cycles,7
match_bank,bench_quad_rate_pct,99.89
match_bank,cell_area_um2,3136.32
match_bank,core_area_um2,6684.04
match_bank,die_area_um2,7041.89
match_bank,excepted_endpoints,0
match_bank,exceptions,2
match_bank,hold_slack_ns,0.009191
match_bank,period_ns,0.909
match_bank,power_mw,32.5877
match_bank,setup_slack_ns,0.003067
match_bank,synth_cells,22097
match_bank,timed_endpoints,13432
match_bank,wire_length_um,146456
palisade,bench_hit_to_word_cycles,7
palisade,bench_quad_rate_pct,99.89
palisade,cell_area_um2,1335.34
palisade,core_area_um2,78545.7
palisade,die_area_um2,79152.2
palisade,excepted_endpoints,12
palisade,exceptions,10
palisade,hold_slack_ns,0.004028
palisade,max_delays_ns,10.909
palisade,period_ns,0.909
palisade,power_mw,148.073
palisade,setup_slack_ns,0.028976
palisade,synth_cells,9704
palisade,timed_endpoints,6527
palisade,wire_length_um,106874
