run,date,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC count,area (um2)
place_first,2026-12-25,placement (N_TRACK 24),0.853,0.0,,,,
backend_first,2026-12-25,final (N_TRACK 24),-2.678,-42.48,0.033,1793,95,1152999
pd_tables_apart,2026-12-25,global route,0.443,0.0,0.096,1421,,
pd_receive_centred,2026-12-25,global route,0.858,0.0,0.097,643,,
pd_tables_east,2026-12-25,global route,0.752,0.0,0.101,157,,
pd_lockup_bound,2026-12-25,global route,0.860,0.0,0.100,136,,
pd_padding,2026-12-25,global route,0.846,0.0,0.102,120,,
pd_register_region,2026-12-25,global route,-0.690,,-0.349,11989,,
pd_routed,2026-12-25,final and GDS,0.586,0.0,0.088,23,0,1101138
pd_port_buffers,2026-12-25,final and GDS,0.341,0.0,0.090,7,0,1099485
freeze,2026-12-25,final and GDS (RTL freeze dfe86af),0.861,0.0,0.064,30,0,1098828
freeze_ackq,2026-12-25,final and GDS (RTL 0b82d61),0.640,0.0,0.076,452,0,1096946
freeze_ports,2026-12-25,final and GDS (flow f6012ce),0.566,0.0,0.089,445,0,1097197
pd_corner_keepout,2026-12-25,global route (gate),0.725,0.0,0.099,12,,
pd_grid_budget,2026-12-25,global route (gate),0.547,0.0,0.076,106,,
pd_corner_density,2026-12-25,global route (gate),0.605,0.0,0.084,13,,
pd_table_raised,2026-12-25,global route (gate),0.610,0.0,0.099,1,,
pd_table_gap,2026-12-25,global route (gate),0.151,0.0,0.098,1,,
pd_route_aim,2026-12-25,global route (gate; same layout as pd_table_gap),0.151,0.0,0.098,1,,
pd_place_density,2026-12-25,global route (gate),0.568,0.0,0.096,25,,
pd_crossing_density,2026-12-25,final and GDS,0.329,0.0,0.068,0,0,1097157
pd_crossing_seed,2026-12-25,global route (gate; placer seed 2 set by hand),0.440,0.0,0.100,1,,
pd_band_both_sides,2026-12-25,final and GDS,0.644,0.0,0.093,0,0,1098982
pd_band_seed,2026-12-25,detailed route (placer seed 2 set by hand; slack at the route gate),0.670,0.0,0.099,0,0,
views_freeze_ports,2026-12-25,hand-off views and view check (layout freeze_ports),0.566,0.0,0.089,445,0,1097197
trial_o1,2026-12-25,global route (gate; RTL with the O-1 rule),0.804,0.0,0.099,1,,
trial_o1b,2026-12-25,global route (gate; tables one channel west),0.535,0.0,0.101,0,,
trial_o1b_seed2,2026-12-25,global route (gate; placer seed 2 by hand),0.819,0.0,0.096,1,,
trial_band_s0,2026-12-25,global route (gate; band to the table's back),0.671,0.0,0.099,1,,
trial_band_s2,2026-12-25,global route (gate; placer seed 2 by hand),0.663,0.0,0.097,0,,
trial_band2_s0,2026-12-25,global route (gate; band below the corner),0.812,0.0,0.095,0,,
trial_band2_s2,2026-12-25,global route (gate; placer seed 2 by hand),0.700,0.0,0.081,0,,
clean1_route,2026-12-25,global route (gate; final RTL; clean checkout),0.788,0.0,0.099,1,,
clean1_m2,2026-12-25,global route (gate; Metal2 reserve 0.3),0.777,0.0,0.098,0,,
clean1_m2_s2,2026-12-25,global route (gate; placer seed 2 by hand),0.806,0.0,0.075,0,,
so_clean2,2026-12-25,whole sign-off from a clean checkout (956dd3a): SIGNOFF FAIL on ir and goals (outline sized anew),0.715,,0.053,0,0,1109758
frozen_m2,2026-12-25,global route (gate; frozen outline),0.279,0.0,0.098,0,,
frozen_m2_s2,2026-12-25,global route (gate; placer seed 2 by hand),0.859,0.0,0.096,0,,
so_clean3,2026-12-25,whole sign-off from a clean checkout (75fa14e): SIGNOFF PASS,0.144,0.0,0.047,0,0,1115415
so_release,2026-12-25,release bars on the build of so_clean3: SIGNOFF PASS,0.144,0.0,0.047,0,0,1115415
pd_spares_control,2026-12-25,placement without spares (commit 7384ff3; 4 threads),0.849,0.0,,,,1070028
pd_spares,2026-12-25,final with 66 spare clusters (4 threads; sign-off groups in runs/pd_spares.rst),0.748,0.0,0.023,0,0,1130892
