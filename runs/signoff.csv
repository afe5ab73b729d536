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
