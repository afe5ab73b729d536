name,figure,value
jota_erb,bench_cut_through_ns,212
jota_erb,bench_cycles,8029
jota_erb,bench_eth_words_per_kcycle,951
jota_erb,bench_release_wait_cycles,0
jota_erb,bench_release_wait_frames,0
jota_erb,bench_release_wait_ns,0
jota_erb,cell_area_um2,1.13884e+06
jota_erb,core_area_um2,6.15246e+06
jota_erb,die_area_um2,6.23833e+06
jota_erb,excepted_endpoints,11190
jota_erb,exceptions,10
jota_erb,hold_slack_ns,0.036558
jota_erb,max_delays_ns,61.133
jota_erb,period_ns,8.333
jota_erb,power_mw,42.5811
jota_erb,setup_slack_ns,0.865073
jota_erb,synth_cells,46050
jota_erb,timed_endpoints,54529
jota_erb,wire_length_um,4.65191e+06
jota_erb_eco1,bench_cut_through_ns,212
jota_erb_eco1,bench_cycles,8029
jota_erb_eco1,bench_eth_words_per_kcycle,951
jota_erb_eco1,bench_release_wait_cycles,0
jota_erb_eco1,bench_release_wait_frames,0
jota_erb_eco1,bench_release_wait_ns,0
jota_erb_eco1,cell_area_um2,1.13884e+06
jota_erb_eco1,core_area_um2,6.15246e+06
jota_erb_eco1,die_area_um2,6.23833e+06
jota_erb_eco1,excepted_endpoints,11198
jota_erb_eco1,exceptions,10
jota_erb_eco1,hold_slack_ns,0.035932
jota_erb_eco1,max_delays_ns,61.133
jota_erb_eco1,period_ns,8.333
jota_erb_eco1,power_mw,42.6181
jota_erb_eco1,setup_slack_ns,0.865053
jota_erb_eco1,synth_cells,46165
jota_erb_eco1,timed_endpoints,54553
jota_erb_eco1,wire_length_um,4.66088e+06
