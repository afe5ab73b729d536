name,figure,value
jota_erb,bench_cut_through_ns,212
jota_erb,bench_cycles,8029
jota_erb,bench_eth_words_per_kcycle,951
jota_erb,bench_release_wait_cycles,0
jota_erb,bench_release_wait_frames,0
jota_erb,bench_release_wait_ns,0
jota_erb,cell_area_um2,1.15042e+06
jota_erb,core_area_um2,6.15246e+06
jota_erb,die_area_um2,6.23833e+06
jota_erb,excepted_endpoints,11248
jota_erb,exceptions,10
jota_erb,hold_slack_ns,0.0445
jota_erb,max_delays_ns,61.133
jota_erb,period_ns,8.333
jota_erb,power_mw,16.7949
jota_erb,setup_slack_ns,1.11996
jota_erb,synth_cells,45884
jota_erb,timed_endpoints,54955
jota_erb,wire_length_um,4.78268e+06
jota_erb_133,bench_cut_through_ns,210
jota_erb_133,bench_cycles,10194
jota_erb_133,bench_eth_words_per_kcycle,951
jota_erb_133,bench_release_wait_cycles,0
jota_erb_133,bench_release_wait_frames,0
jota_erb_133,bench_release_wait_ns,0
jota_erb_133,cell_area_um2,1.15042e+06
jota_erb_133,core_area_um2,6.15246e+06
jota_erb_133,die_area_um2,6.23833e+06
jota_erb_133,excepted_endpoints,11248
jota_erb_133,exceptions,10
jota_erb_133,hold_slack_ns,0.0445
jota_erb_133,max_delays_ns,60.3
jota_erb_133,period_ns,7.5
jota_erb_133,power_mw,18.1641
jota_erb_133,setup_slack_ns,0.31196
jota_erb_133,synth_cells,45884
jota_erb_133,timed_endpoints,54955
jota_erb_133,wire_length_um,4.78268e+06
jota_erb_compact,bench_cut_through_ns,212
jota_erb_compact,bench_cycles,8029
jota_erb_compact,bench_eth_words_per_kcycle,951
jota_erb_compact,bench_release_wait_cycles,0
jota_erb_compact,bench_release_wait_frames,0
jota_erb_compact,bench_release_wait_ns,0
jota_erb_compact,cell_area_um2,1.12672e+06
jota_erb_compact,core_area_um2,5.68764e+06
jota_erb_compact,die_area_um2,5.76979e+06
jota_erb_compact,excepted_endpoints,11240
jota_erb_compact,exceptions,10
jota_erb_compact,hold_slack_ns,0.055148
jota_erb_compact,max_delays_ns,61.133
jota_erb_compact,period_ns,8.333
jota_erb_compact,power_mw,15.4851
jota_erb_compact,setup_slack_ns,0.062165
jota_erb_compact,synth_cells,45620
jota_erb_compact,timed_endpoints,53875
jota_erb_compact,wire_length_um,4.52403e+06
