name,figure,value
jota_erb,bench_cut_through_ns,212
jota_erb,bench_cycles,8029
jota_erb,bench_eth_words_per_kcycle,951
jota_erb,bench_release_wait_cycles,0
jota_erb,bench_release_wait_frames,0
jota_erb,bench_release_wait_ns,0
jota_erb,cell_area_um2,1.14695e+06
jota_erb,core_area_um2,6.15246e+06
jota_erb,die_area_um2,6.23833e+06
jota_erb,excepted_endpoints,11248
jota_erb,exceptions,10
jota_erb,hold_slack_ns,0.056323
jota_erb,max_delays_ns,61.133
jota_erb,period_ns,8.333
jota_erb,power_mw,16.5969
jota_erb,setup_slack_ns,1.08735
jota_erb,synth_cells,45871
jota_erb,timed_endpoints,54951
jota_erb,wire_length_um,4.83114e+06
jota_erb_133,bench_cut_through_ns,210
jota_erb_133,bench_cycles,10194
jota_erb_133,bench_eth_words_per_kcycle,951
jota_erb_133,bench_release_wait_cycles,0
jota_erb_133,bench_release_wait_frames,0
jota_erb_133,bench_release_wait_ns,0
jota_erb_133,cell_area_um2,1.14695e+06
jota_erb_133,core_area_um2,6.15246e+06
jota_erb_133,die_area_um2,6.23833e+06
jota_erb_133,excepted_endpoints,11248
jota_erb_133,exceptions,10
jota_erb_133,hold_slack_ns,0.056323
jota_erb_133,max_delays_ns,60.3
jota_erb_133,period_ns,7.5
jota_erb_133,power_mw,17.9322
jota_erb_133,setup_slack_ns,0.279353
jota_erb_133,synth_cells,45871
jota_erb_133,timed_endpoints,54951
jota_erb_133,wire_length_um,4.83114e+06
jota_erb_compact,bench_cut_through_ns,212
jota_erb_compact,bench_cycles,8029
jota_erb_compact,bench_eth_words_per_kcycle,951
jota_erb_compact,bench_release_wait_cycles,0
jota_erb_compact,bench_release_wait_frames,0
jota_erb_compact,bench_release_wait_ns,0
jota_erb_compact,cell_area_um2,1.12077e+06
jota_erb_compact,core_area_um2,5.68764e+06
jota_erb_compact,die_area_um2,5.76979e+06
jota_erb_compact,excepted_endpoints,11240
jota_erb_compact,exceptions,10
jota_erb_compact,hold_slack_ns,0.063429
jota_erb_compact,max_delays_ns,61.133
jota_erb_compact,period_ns,8.333
jota_erb_compact,power_mw,15.1021
jota_erb_compact,setup_slack_ns,0.124578
jota_erb_compact,synth_cells,45644
jota_erb_compact,timed_endpoints,53871
jota_erb_compact,wire_length_um,4.51248e+06
