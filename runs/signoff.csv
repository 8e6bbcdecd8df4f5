name,figure,value
match_bank,bench_hit_to_word_cycles,7
match_bank,bench_quad_rate_pct,99.89
match_bank,cell_area_um2,2863.76
match_bank,core_area_um2,6684.04
match_bank,die_area_um2,7041.89
match_bank,excepted_endpoints,0
match_bank,exceptions,2
match_bank,hold_slack_ns,0.008767
match_bank,period_ns,0.909
match_bank,power_mw,31.0647
match_bank,setup_slack_ns,4.4e-05
match_bank,synth_cells,20117
match_bank,timed_endpoints,12364
match_bank,wire_length_um,133689
