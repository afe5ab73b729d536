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
trial_release,2026-12-25,abstract trial on the abstract of so_clean3: detailed route of the test top (FAIL on router markers and antennas),,,,190,190,
trial_fixed,2026-12-25,abstract trial on the abstract of so_clean3 written again by the corrected generator (FAIL on antennas),,,,190,0,
trial_gate_layer,2026-12-25,abstract trial on trial_fixed's abstract with per-layer gate area on nine pins (PASS),,,,190,0,
trial_fixed_buried,2026-12-25,abstract trial fault case: eth_tx_tvalid under an obstruction (caught),,,,190,2,
trial_fixed_raised,2026-12-25,abstract trial on trial_fixed's abstract with both copies 3.36 um higher (global-route overflow at the notch's vertical edges),,,,62,0,
trial_fixed_offset,2026-12-25,abstract trial on trial_fixed's abstract with the copies moved off the gcells' notch overlap (FAIL on antennas only),,,,0,0,
trial_layer_gate,2026-12-25,abstract trial on the release 1.1 abstract (a buffer at each data pin) with gate area per layer on four clock pins (PASS),,,,190,0,
trial_layer_gate_single_gate,2026-12-25,abstract trial fault case: the release 1.1 abstract with one gate area for all layers as the earlier generator wrote it (FAIL on antennas at core_clk and rio_clk; caught),,,,190,0,
trial_layer_gate_buried,2026-12-25,abstract trial fault case: the release 1.1 abstract with eth_tx_tvalid under an obstruction (caught),,,,190,2,
trial_layer_gate_r10,2026-12-25,abstract trial on the abstract of so_clean3's routed DEF with gate area per layer on 48 pins (PASS),,,,190,0,
trial_layer_gate_r10_single_gate,2026-12-25,abstract trial fault case: so_clean3's abstract with one gate area for all layers (FAIL on antennas at the nine pins; caught),,,,190,0,
trial_layer_gate_cut,2026-12-25,abstract trial on the release 1.1 abstract with ahb_hwdata[0]'s gate area given on Via1 only by hand (FAIL on antennas at Via1 and Metal2; the check's reading of the per-layer form),,,,190,0,
trial_layer_gate_cut_A,2026-12-25,as trial_layer_gate_cut with 0.001 um2 on Via1 and on Metal2 (FAIL on antennas; values not summed),,,,190,0,
trial_layer_gate_cut_C,2026-12-25,as trial_layer_gate_cut with 0.002 um2 on Via1 and 0.001 um2 on Metal2 (FAIL on antennas at Metal2; each layer its own value),,,,190,0,
trial_layer_gate_maxcar,2026-12-25,abstract trial on the release 1.1 abstract with ANTENNAMAXAREACAR 150 on rio_clk's Metal5 by hand (PASS; the check reports 150.00 in place of 99.69),,,,190,0,
trial_layer_gate_maxcar50,2026-12-25,as trial_layer_gate_maxcar with 50 (PASS; the check reports 99.69),,,,190,0,
pd_spares_control,2026-12-25,placement without spares (commit 7384ff3; 4 threads),0.849,0.0,,,,1070028
pd_spares,2026-12-25,final with 66 spare clusters (4 threads; sign-off groups in runs/pd_spares.rst),0.748,0.0,0.023,0,0,1130892
pd_spares_pb_control,2026-12-25,placement with boundary buffers and without spares (commit 1817ea3; 4 threads),0.852,0.0,,,,1069569
pd_spares_pb,2026-12-25,final with boundary buffers and 66 spare clusters (4 threads; sign-off groups in runs/pd_spares.rst),0.854,0.0,0.046,0,0,1138866
decap_after_route,2026-12-25,fill trial on so_clean3's ECO database (decaps after routing) and the kit's DRC deck; markers all in the kit's 1P SRAM (metal1_pin_Offgrid),,,,,1024,
decap_route,2026-12-25,final and GDS (2.0 nF of decaps before detailed routing; on so_clean3's clock-tree database); sign-off placement routing antenna ir drc lvs slack electrical pass; kit deck as in decap_after_route,0.326,0.0,0.042,0,0,1115390
decap_spares,2026-12-25,final with decaps before detailed routing on pd_spares_pb's clock-tree database (4 threads); sign-off placement antenna slack pass,0.865,0.0,0.037,0,,1138844
pd_boundary,2026-12-25,final with one sg13g2_buf_4 at each data pin (branch commit a4ed14d; 4 threads); sign-off slack electrical structure clocks constrained routing antenna placement pass,0.873,0.0,0.031,0,0,1113800
trial_ports,2026-12-25,abstract trial on pd_boundary's abstract before the per-layer gate area (FAIL on antennas at core_clk and rio_clk of each copy),,,,190,0,
trial_r11,2026-12-25,abstract trial on the abstract of so_r11 (PASS; both fault cases caught),,,,190,0,
so_r11,2026-12-25,whole sign-off from a clean checkout (acbd4e0; release 1.1): SIGNOFF PASS,0.865,0.0,0.037,0,0,1138800
so_r11_release,2026-12-25,release bars on the build of so_r11: SIGNOFF PASS,0.865,0.0,0.037,0,0,1138800
so_r11_tb,2026-12-25,sign-off design bench gatesim on the build of so_r11 with the outage bench of f6fad84: 3 passed (gatesim 24 of 24),,,,,,
so_ir,2026-12-25,sign-off ir on a build of release 1.1 (final DEF as so_r11's): PASS; VDD 4.91 mV (0.41%) at the west end of the rail at y 1523.34 um; VSS 2.19 mV (0.18%),,,,,,
ir_base,2026-12-25,IR trial of VDD on release 1.1's final DEF with so_ir's power and feed points: 4.91 mV (0.41%),,,,,,
ir_rail_decaps,2026-12-25,IR trial as ir_base with the six decaps on the rail end at y 1523.34 um removed in memory: 4.39 mV (0.37%); that rail end 2.28 mV,,,,,,
ir_no_decaps,2026-12-25,IR trial as ir_base with all 61027 decaps removed in memory: 2.59 mV (0.22%),,,,,,
so_eco_bench,2026-12-25,sign-off lock design bench of jota_erb_eco1 (bench of ECO 1 on the patched RTL): design and bench pass (12 of 12 runs; 50 s of runs),,,,,,
so_base_bench,2026-12-25,sign-off design bench of jota_erb beside ECO 1: design and bench pass (47 s of runs),,,,,,
so_eco_mut,2026-12-25,sign-off lock design bench coverage mutants of jota_erb_eco1: 4 passed (coverage 98.9% / 97.5%; mutants 29 of 30 and 20 of 20),,,,,,
eco_unpatched,2026-12-25,make eco-bench-unpatched (ECO 1 bench on release 1.1 RTL): bench fails as expected (3 of 12 runs; IRQ_STATUS bit 6 and ID),,,,,,
so_eco_bench2,2026-12-25,sign-off lock design bench of jota_erb_eco1 on the committed bench patch (20ae926): design and bench pass (59 s of runs),,,,,,
so_eco_try,2026-12-25,ECO 1 trial layout: sign-off frozen equiv: FAIL (clock_tree 4 new sinks not excepted; irq_status[6] and irq_pending[6] unpaired; then irq_pending[6] reset tree),,,,,,
so_eco_t1,2026-12-25,ECO 1 trial layout: sign-off timing and layout groups: FAIL (slew 3.287 ns at spare_23_a21oi_0/B1; fab_clk port skew 0.506 ns),0.865,0.0,0.036,,0,
so_eco_t2,2026-12-25,ECO 1 trial layout with buffer and leaf fixes: frozen equiv slack electrical clocks PASS,0.865,0.0,0.037,,,
so_eco_t3,2026-12-25,ECO 1 trial layout: routing grid drc lvs power ir macros PASS (42.622 mW; VDD 0.41%),,,,,0,
so_eco_t4,2026-12-25,ECO 1 layout of 13b7e50 (four clusters; register leaves only): frozen equiv antenna electrical slack clocks PASS; 74 nets rerouted,0.865,0.0,0.036,,0,
so_r12,2026-12-25,whole sign-off of jota_erb from a clean checkout (13b7e50; release 1.1 rebuilt under release 1.2): SIGNOFF PASS,0.865,0.0,0.037,0,0,1138844
so_r12_eco1,2026-12-25,whole sign-off of jota_erb_eco1 from the same checkout (ECO 1; release 1.2): SIGNOFF PASS; 0 cells added removed moved resized; 74 nets rerouted,0.865,0.0,0.036,,0,1138844
ci12,2026-12-25,.ci/run from an empty build folder with an empty HOME at 13b7e50 (both levels' lock design bench coverage mutants; flow through placement): passed in 843 s,,,,,,
so_r12_release,2026-12-25,release bars of jota_erb on the build of so_r12: SIGNOFF PASS (30 passed; record 21 of 21),0.865,0.0,0.037,0,0,1138844
so_r12_release_eco1,2026-12-25,release bars of jota_erb_eco1 on the build of so_r12: SIGNOFF PASS (31 passed; record 21 of 21),0.865,0.0,0.036,,0,1138844
ci12b,2026-12-25,.ci/run from an empty build folder with an empty HOME at e703aa9 (release 1.2 records): passed in 879 s,,,,,,
pd_grade133_r12,2026-12-26,sign-off timing of release 1.2's routed layout (jota_erb_eco1 of so_r12) under the 133 MHz constraints: 8 timing checks pass; no path fails (runs/pd_grade133_r12.rst),0.057,0.0,0.036,,,
so_b133,2026-12-26,sign-off lock design bench of jota_erb_133 at 7.5 ns on the folded sources: lock and design pass; bench started beside trial t1,,,,,,
t0,2026-12-26,final and GDS (stages aim at 7.5 ns; route gate passed by ROUTE_ACCEPT_MISS),0.023,0.0,0.073,1,0,
t1,2026-12-26,final and GDS (B_CLK taps one level up; t2 the same DEF),0.070,0.0,0.042,0,0,
so1_133,2026-12-26,whole sign-off of trial t1 at 133 MHz (no --record): every check passes but record (no row for jota_erb_133),0.133,0.0,0.020,0,0,1138500
so1_120,2026-12-26,whole sign-off of trial t1 at 120 MHz (no --record): every check passes but record (excepted_endpoints and wire_length_um moved),0.941,0.0,0.020,0,0,1138500
t3,2026-12-26,global route (tap drivers sg13g2_buf_4): route gate stopped the trial,0.082,,0.091,1,,
t4,2026-12-26,global route (tap driver size by measured advance): route gate stopped the trial,0.164,,0.102,1,,
t5,2026-12-26,global route (flow tables two channels short of W/2): route gate stopped the trial,0.154,,0.101,1,,
t6,2026-12-26,final and GDS (density limit between the tables to W/2),0.030,0.0,0.078,0,0,
t7,2026-12-26,final and GDS (feeds measured: tap up the macros' own branch direct or through a buffer),0.174,0.0,0.059,0,0,
so2_133,2026-12-26,whole sign-off of trial t7 at 133 MHz (no --record): every check passes but electrical (fanout 9 on a tap) and record,0.139,0.0,0.030,0,0,1135500
so2_120,2026-12-26,whole sign-off of trial t7 at 120 MHz (no --record): every check passes but electrical (fanout 9 on a tap) and record,,,0.030,0,0,1135500
t8,2026-12-26,final and GDS (feeds on the read registers' branch),0.037,0.0,0.072,0,0,
so3_133t,2026-12-26,sign-off timing of trial t8 at 133 MHz: electrical fails (taps drive 10 and 11 pins),0.057,0.0,0.071,,,
t9,2026-12-26,final and GDS (no tap over 8 pins),0.045,0.0,0.078,0,0,
t10,2026-12-26,final and GDS (one feed per facing pair),0.030,0.0,0.056,0,0,
t11,2026-12-26,final and GDS (feeds kept on a tap offered to later pairs; read slack from scripts/grade_paths.tcl),0.030,0.0,,0,0,
t12,2026-12-26,final and GDS (sg13g2_buf_1 among the feed sizes; commit bc6ebc7),0.134,0.0,0.060,0,0,
so3_133t_t12,2026-12-26,sign-off timing of trial t12 at 133 MHz: 8 timing checks pass,0.107,0.0,0.057,,,
ci20,2026-12-26,.ci/run from an empty build folder with an empty HOME at c583a53 (both levels' lock design bench coverage mutants; flow through placement; early sign-off of both levels): passed in 921 s beside make signoff,,,,,,
so_r20,2026-12-26,whole sign-off of jota_erb (120 MHz) from a clean checkout of c583a53 (release 2.0): SIGNOFF PASS (29 passed),0.915,0.0,0.057,0,0,1136500
so_r20_133,2026-12-26,whole sign-off of jota_erb_133 (133 MHz) on the same build: SIGNOFF PASS (29 passed),0.107,0.0,0.057,0,0,1136500
trial_r20,2026-12-26,make abstract-trial on release 2.0's final abstract: 588 pins; 0 markers; 0 antenna violations; both fault targets fail as they must (runs/abstract_trial.rst section 7),,,,,,
so_r20_release,2026-12-26,release bars of jota_erb on the build of so_r20: SIGNOFF PASS (30 passed; record 21 of 21),0.915,0.0,0.057,0,0,1136500
so_r20_release_133,2026-12-26,release bars of jota_erb_133 on the build of so_r20: SIGNOFF PASS (30 passed; record 21 of 21),0.107,0.0,0.057,0,0,1136500
ci20b,2026-12-26,.ci/run from an empty build folder with an empty HOME at 10bbfb8 (release 2.0 records; mutant-100 unit test): passed in 822 s,,,,,,
so_idle,2026-12-26,power check alone on the build of so_r20 over the workload run's quiet window 80 to 130 us: PASS; idle power 41.216 mW (96.8% of so_r20's 42.560 mW),,,,,,
pt0,2026-12-26,global route (tree trial on release 2.0's placement and flow; runs/pd_power_tree.rst),0.111,,0.105,0,,
pt1,2026-12-26,global route (gates moved to their groups after global placement),0.187,,0.087,1,,
pt2,2026-12-26,global route (pt1 with -buf_list buf_1 to buf_8),0.215,,0.094,0,,
pt3,2026-12-26,global route (pt1 with buf_4 leaves): core_clk skew 0.664 ns at placement,0.086,,0.101,0,,
pt4,2026-12-26,global route (pt1 with the gates held through the tree),0.203,,0.100,0,,
pt5,2026-12-26,global route (pt2 with root sg13g2_buf_16): core_clk skew 0.716 ns at placement,-0.023,,0.100,0,,
pt6,2026-12-26,global route (pt2 with -max_slew 0.13),0.068,,0.099,0,,
pg1,2026-12-26,global route (release 2.1 RTL at 5f50cc1 and 58fc9a1; the flow's own tree),0.133,,0.082,3,,
pg1_final,2026-12-26,final stage of pg1 past the route gate (ROUTE_ACCEPT_MISS); flow's extraction; 0 router and antenna violations; hold cells 0.95%,0.043,0.0,0.077,3,0,
pg2,2026-12-26,global route (pg1 with -buf_list buf_1 to buf_8),-0.192,,0.094,3,,
pg3,2026-12-26,global route (pg1 with root sg13g2_buf_8),0.142,,0.093,5,,
pg4,2026-12-26,global route (pg1 with -sink_clustering_max_diameter 50),0.113,,0.100,2,,
pg5,2026-12-26,global route (pg1 on the placement of PLACE_SEED=7),-0.004,,0.096,0,,
pg6,2026-12-26,global route (pg2 on the placement of PLACE_SEED=7): core_clk skew 0.603 ns at placement,-0.129,,0.103,0,,
i1,2026-12-26,global route of the merged release 2.1 RTL (c2ca8a6): overflow 3 at the transmit table's north-east corner,0.163,,0.096,3,,
i2,2026-12-26,global route with the third density band (72bdf57): overflow 0; so_i2 and so_i2_133 (timing power ir): 15.58 and 16.81 mW,0.943,,0.066,0,,
i3,2026-12-26,decaps 2.7 nF (cb27f9a): routed; so_i3_fn failed crossings and rtl (reset at gate enables; unpacked array as memory),,,,0,,
so_mut,2026-12-26,mutants alone on 0decca1: 26 of 30 and 18 of 20 (PASS),,,,,,
r21_0decca1,2026-12-26,make signoff from a clean checkout of 0decca1: SIGNOFF PASS at both levels (29 passed each); gate proof failed on u_reorder (array order),1.074,,0.063,0,,
r21b,2026-12-26,make signoff from a clean checkout of 5c78432: stopped at the route gate (overflow 2 at the transmit table's south-east corner),0.170,,0.099,2,,
so_idle21,2026-12-26,power check alone over the quiet window 80 to 130 us on the layout of 0decca1 (byte-equal to 28449cc's): PASS; idle power 13.254 mW (82% of 16.16 mW),,,,,,
trial_r21,2026-12-26,make abstract-trial on release 2.1's final abstract (layout of 0decca1 = 28449cc): 588 pins; 0 markers; 0 antenna violations; fault targets not run again,,,,,,
so_r21,2026-12-26,make signoff from a clean checkout of 28449cc (4181 s): SIGNOFF PASS jota_erb (29 passed; --record),1.074,0.0,0.063,0,0,1139674
so_r21_133,2026-12-26,make signoff from a clean checkout of 28449cc: SIGNOFF PASS jota_erb_133 (29 passed; --record),0.266,0.0,0.063,0,0,1139674
so_r21_release,2026-12-26,release bars of jota_erb on the build of so_r21: SIGNOFF PASS (30 passed; record 21 of 21),1.074,0.0,0.063,0,0,1139674
so_r21_release_133,2026-12-26,release bars of jota_erb_133 on the build of so_r21: SIGNOFF PASS (30 passed; record 21 of 21),0.266,0.0,0.063,0,0,1139674
ci21,2026-12-26,.ci/run from an empty build folder with an empty HOME at 28449cc beside make signoff: passed in 1785 s,,,,,,
ci21b,2026-12-26,.ci/run from an empty build folder with an empty HOME at 28449cc alone: passed in 1301 s,,,,,,
rs_erb,2026-12-26,route of jota_erb with the read slack check (8 threads; 6_cts.def and 7_route.def byte-equal to release 2.1's; figures at global route),0.268,0.0,0.092,0,0,
rs_compact_tree,2026-12-26,tree stage of jota_erb_compact at 31a3c17 (8 threads): fails the read slack check (window pair -0.027 ns),-0.027,-0.176,0.100,,,
rs_compact_gr,2026-12-26,global route on rs_compact_tree's refused database (8 threads): window pair read slack -0.042 ns,-0.042,-0.285,0.083,1,,
so_compact_verify,2026-12-26,lock design bench coverage mutants of jota_erb_compact on 992316d: bench 12 of 12 at 8.333 ns; 951 words/kcycle; lines 98.97% and branches 95.97%; mutants 25 of 30 (FAIL; survivor 10 undecided by the command) and 18 of 20,,,,,,
so_jota_verify,2026-12-26,lock design bench coverage mutants of jota_erb on 031dfbe: bench 12 of 12 at 8.333 ns; 951 words/kcycle; lines 98.97% and branches 95.97%; mutants 26 of 30 and 18 of 20 as in so_mut (PARTIAL; 5 passed),,,,,,
rs_merge_tree,2026-12-26,tree stage of jota_erb_compact with the read slack check merged with 3e5cabe (feeds by read-port slack; 8 threads): every read slack +0.238 to +0.302 ns,0.238,0.0,0.100,,,
rs_merge_gr,2026-12-26,global route of jota_erb_compact after rs_merge_tree (8 threads): read slack +0.244 to +0.298 ns,0.244,0.0,0.100,0,,
m10_equiv,2026-12-26,make mutant10-equiv at a958452: MUTANT10 EQUIVALENT in 9.7 s (prove PASS by k-induction in 1 s; wrong_select; read_select; read_in_reset and reset_again fail as expected at steps 3; 3; 2; 3),,,,,,
c0,2026-12-26,jota_erb_compact first floorplan to global route (8 threads; feed nearest 0.3 ns of advance): window read registers at the channel's far end -0.029 ns after the tree; overflow 1 under the receive table's east end,-0.042,,0.083,1,,4210210
c0_decaps,2026-12-26,decap-placement trial on c0's tree-stage database (scripts/decap_place_trial.tcl): 80891 cells 2700.0 pF within the caps of 115146 candidates (3864.1 pF); the caps allow 3042.3 pF,,,,,,4210210
c1,2026-12-26,jota_erb_compact: passage band two channels west of the receive table's east end; feed by read-port slack within 0.45 ns: overflow 16 at the window channel's west mouth and under the transmit table's south-east corner,0.192,,0.099,16,,4210210
c2,2026-12-26,jota_erb_compact: window channel 120 um; third band west and below the transmit table's east end: overflow 1 beside the receive table's south-west corner,0.142,,0.099,1,,4210210
c3,2026-12-26,jota_erb_compact: fourth band west of the tables: overflow 1 under the transmit table's south-east corner again,0.164,,0.096,1,,4210210
c4,2026-12-26,jota_erb_compact: transmit table at 62% of the free height above the receive table: overflow 0 at global route; routed with 0 markers and 0 antenna violations,0.244,,0.100,0,0,4210210
so_c4,2026-12-26,whole sign-off of c4's layout (jota_erb_compact; no --record): 27 passed; failed mutants (25 of 30; survivor 10 undecided by the command's set-aside proof at 26 s of CPU) goals (only the stale die-area pending row) and record (no row yet); power 14.95 mW; IR VDD 0.23% VSS 0.11%,0.255,0.0,0.056,0,0,5769792
so_c_mut,2026-12-26,mutants of jota_erb_compact at patience 10: 25 of 30 and 18 of 20 as at patience 3; the set-aside proof of mutant 10 still stopped at 26 s of CPU,,,,,,
ci22_t1,2026-12-26,.ci/run at 3ec0228 under load beside so_c4 and other runs: failed (the derivative's floorplan check on the pairs' edge test and its mutant bar before its pending row); 2662 s,,,,,,
ci22_t2,2026-12-26,.ci/run at 7663c13 beside make signoff of ee2112a: every layout job with its checks and early sign-off of the three levels passed; ring unit test and gate proof and lockstep passed; stopped before the mutant runs ended to give the release build the cores,,,,,,
so_r22,2026-12-26,make signoff from a clean checkout of ee2112a (5236 s; both layouts): SIGNOFF PASS jota_erb (29 passed; --record; release 2.1's layout byte-equal),1.074,0.0,0.063,0,0,1139674
so_r22_133,2026-12-26,make signoff from a clean checkout of ee2112a: SIGNOFF PASS jota_erb_133 (29 passed; --record),0.266,0.0,0.063,0,0,1139674
so_c22,2026-12-26,make signoff from a clean checkout of ee2112a: SIGNOFF OPEN jota_erb_compact (28 passed; open: mutants on its tool: row; --record; layout byte-equal to trial c4's),0.255,0.0,0.056,0,0,1118806
so_r22_release,2026-12-26,release bars of jota_erb on the build of so_r22 (3614 s for the three): SIGNOFF PASS (30 passed; record 21 of 21),1.074,0.0,0.063,0,0,1139674
so_r22_release_133,2026-12-26,release bars of jota_erb_133 on the build of so_r22: SIGNOFF PASS (30 passed; record 21 of 21),0.266,0.0,0.063,0,0,1139674
so_c22_release,2026-12-26,release bars of jota_erb_compact on the build of so_c22: SIGNOFF FAIL on its one pending row (mutants 25 of 30); 29 passed; record 21 of 21,0.255,0.0,0.056,0,0,1118806
ci22,2026-12-26,.ci/run from an empty build folder with an empty HOME at 1b1138d alone: passed in 1007 s (make ci 1002 s; the derivative's mutants open on its pending row),,,,,,
so_c_retry23,2026-12-26,mutants of jota_erb_compact tried again at signoff 1.6d on the release build of ee2112a (676 s): 25 of 30 and 18 of 20 as before; the set-aside proof of mutant 10 stopped again (spread10 last frame 32 at 18.7 s); open on its tool: row,,,,,,
so_cidle22,2026-12-26,power check alone of jota_erb_compact over the quiet window 80 to 130 us on the release build of ee2112a (signoff/jota_erb_compact_idle.toml of da2dd08; 492 s): PASS; idle power 12.111 mW (81% of so_c22's 14.953 mW),,,,,,
est_c22,2026-12-26,flow's power estimate of jota_erb_compact at 8.333 ns on the release build of ee2112a (da2dd08): final 16.27 mW and tree 16.78 mW against so_c22's 14.95 mW,,,,,,
trial_r22,2026-12-26,router trial on jota_erb's release abstract of ee2112a (byte-equal to 2.1's) at 977eb4f: PASS (588 pins; 0 markers; 0 antennas); buried pin and one-gate-area fault cases both caught,,,,,,
so_idle22_133,2026-12-26,power check alone of jota_erb_133 over the quiet window 88.4 to 133.4 us at 7.5 ns on the release build of ee2112a (signoff/jota_erb_133_idle.toml; 568 s): PASS; idle power 14.408 mW (82.6% of so_r22_133's 17.45 mW),,,,,,
sweeps22,2026-12-26,seed sweeps at 977eb4f: reset 32 of 32 (jota_erb) and 16 of 16 (compact); outage seeds 1-24 48 of 48 and 24 of 24; release wait with seeds 1-4 48 of 48 and 24 of 24 runs agree; worst in-order frame behind a release 2123 ns at 8.333 ns (reorder seed 3),,,,,,
drc_extra22,2026-12-26,kit's main and extra DRC rules (862) on jota_erb's release GDS of ee2112a by scripts/extra_drc.sh (drc check alone; 3126 s on 7 cores): PASS; 0 markers,,,,0,
drc_extra22_compact,2026-12-26,kit's main and extra DRC rules (862) on jota_erb_compact's release GDS of ee2112a by scripts/extra_drc.sh (drc check alone; 3041 s on 7 cores): PASS; 0 markers,,,,0,
ci23_t1,2026-12-26,.ci/run at f0c6e1b started under env -i: FAIL within a minute (PDK_ROOT and FLOW_HOME of the machine cleared; ring unit test lockstep and synthesis stopped on them),,,,,,
ci23,2026-12-26,.ci/run from an empty build folder with an empty HOME at ccd2b4d alone: passed in 958 s (make ci 954 s; the derivative's mutants open on its pending row),,,,,,
trial_c22,2026-12-26,router trial on jota_erb_compact's release abstract of ee2112a at 8b47dce: PASS (588 pins; 0 markers; 0 antennas); buried pin and one-gate-area fault cases both caught,,,,,,
rename_c22,2026-12-26,derivative's release views renamed to jota_erb_compact and checked at 1cf7ea9 (make views-renamed-fault; 71 s): pass; 15 views; 22 renamed lines; GDS equal in 356 cells; read back by the layout tool; 3 fault cases caught,,,,,,
density22,2026-12-26,kit's density rules on jota_erb's release GDS of ee2112a (drc check alone with decks.density = true; 2097 s on 7 cores): FAIL as expected without fill; global minimum fails on Activ M1-M5 TM1 TM2 (25.96/25.01/12.93/15.60/13.86/10.43/1.49/0.00 % of the box),,,,,,
density22_compact,2026-12-26,kit's density rules on jota_erb_compact's release GDS of ee2112a (1992 s on 7 cores): FAIL as expected without fill; global minimum fails on Activ M1-M5 TM1 TM2 (26.24/25.31/12.81/15.26/13.65/10.54/1.45/0.00 %),,,,,,
ci23b,2026-12-26,.ci/run from an empty build folder with an empty HOME at 74fa20a alone: passed in 1000 s (make ci 994 s; the derivative's mutants open on its pending row),,,,,,
so_bench_base,2026-12-26,signoff run --only design bench of jota_erb at ac6cbf0 (bench version 2 with section markers): PASS; the twelve runs 57 s of CPU (reset run 10.65 s),,,,,,
perf_reset23,2026-12-26,perf record of the sign-off build's reset run of so_bench_base: 33.7% in the simulator's timing scheduler (coroutine resumes) and 19.9% in trigger evaluation; 11.6 s for 795 us simulated,,,,,,
so_bench_int1,2026-12-26,signoff run --only design bench of jota_erb on the first merge of bench version 3: FAIL; the commit sweep's summary line began with FIGURE and was not a figure line (mended),,,,,,
so_bench_int2,2026-12-26,signoff run --only design bench of jota_erb at 7e8589b (bench version 3 merged): PASS; the twelve runs 73 s of CPU beside two scratch builds,,,,,,
ci24,2026-12-26,.ci/run from an empty build folder with an empty HOME at 14bc19e alone (bench version 3): passed in 1353 s (make ci 1348 s); mutants jota_erb 29 of 30 and 20 of 20; jota_erb_compact 28 of 30 and 20 of 20; coverage 99.18/96.64 % at both,,,,,,
sweeps23,2026-12-26,seed sweeps on bench version 3 at 9a14615 beside make signoff: reset 32 of 32 and 16 of 16; outage seeds 1-24 48 of 48 and 24 of 24; release wait with seeds 1-4 48 of 48 and 24 of 24 runs agree; worst in-order frame behind a release 2123 ns at 8.333 ns and 2263 ns at 7.5 ns,,,,,,
so_r23,2026-12-26,make signoff from a clean checkout of 9a14615 (bench version 3; the three sign-off runs ended at 5946 s): SIGNOFF PASS jota_erb (29 passed; --record; layouts byte-equal to release 2.2's but for GDS dates); mutants 29 of 30 and 20 of 20; coverage 99.18/96.64 %,1.074,0.0,0.063,0,0,1139674
so_r23_133,2026-12-26,make signoff from a clean checkout of 9a14615: SIGNOFF PASS jota_erb_133 (29 passed; --record); mutants 29 of 30 and 20 of 20; coverage 99.54/97.20 %,0.266,0.0,0.063,0,0,1139674
so_c23,2026-12-26,make signoff from a clean checkout of 9a14615: SIGNOFF PASS jota_erb_compact (29 passed; --record); mutants 28 of 30 and 20 of 20 (survivors 5 and 10); coverage 99.18/96.64 %,0.255,0.0,0.056,0,0,1118806
r23_bench_catches,2026-12-26,make bench-catches inside make signoff at 9a14615: FAIL 4 of 46 cases not as expected (mutant 106 at three settings and bit 6 kept through reset in the sweeps run caught by lines without the listed words); its fault case stopped by hand and with it make signoff after every other part had ended,,,,,,
so_r23_release,2026-12-27,release bars of jota_erb on the build of so_r23 (6423 s for the three): SIGNOFF PASS (30 passed; record 21 of 21),1.074,0.0,0.063,0,0,1139674
so_r23_release_133,2026-12-27,release bars of jota_erb_133 on the build of so_r23: SIGNOFF PASS (30 passed; record 21 of 21),0.266,0.0,0.063,0,0,1139674
so_c23_release,2026-12-27,release bars of jota_erb_compact on the build of so_c23: SIGNOFF PASS (30 passed; record 21 of 21),0.255,0.0,0.056,0,0,1118806
catches23,2026-12-27,make bench-catches at 15cfe19 beside make release (8381 s): 46 of 46 cases as expected but the script stopped with a syntax error before its verdict (its file was edited while it ran); not counted as a pass,,,,,,
catches23_fault,2026-12-27,make bench-catches-fault (1010 s): the RTL as a case that must be caught reported not as expected; SELFTEST bench_catches rtl_as_mutant: caught,,,,,,
catches23b,2026-12-27,make bench-catches with the builds of catches23 kept (257 s): BENCH_CATCHES PASS 46 cases as expected,,,,,,
base23,2026-12-27,release 2.3's RTL and flow through global route on this machine (6 threads): jota_erb overflow 0; jota_erb_compact overflow 0 (setup +0.244 at the gate),0.268,0.0,0.092,0,,
r24_t0,2026-12-27,mended RTL with release 2.3's flow: route gate stopped at jota_erb on 2 tracks over at the flow tables' south-east corners,0.013,0.0,0.098,2,,
c24_t0,2026-12-27,mended RTL with release 2.3's flow at jota_erb_compact: route gate stopped on 33 tracks over at the window channel's mouth,0.245,0.0,0.101,33,,
r24_bandslack,2026-12-27,jota_erb with the band under the tables and the slack feed rule: route gate passed; routed with 0 markers (r24_bandslack_s2 with seed 2: overflow 0); slack and electrical: jota_erb_133 +0.131 / +0.064,0.126,0.0,0.099,0,0,
c24_ch140,2026-12-27,jota_erb_compact with the 140 um window channel: route gate passed; routed with 0 markers (c24_ch140_s2 with seed 2: overflow 2 under the receive table); slack and electrical +0.225 / +0.059,0.249,0.0,0.100,0,0,
so_r24,2026-12-27,make signoff from a clean checkout of dadd3b7 (3878 s; FAIL on the derivative's far-feed self test only): SIGNOFF PASS jota_erb (29 passed; --record); mutants 29 of 30 and 20 of 20; coverage 99.09/96.69 %,0.939,0.0,0.064,0,0,1144870
so_r24_133,2026-12-27,make signoff from a clean checkout of dadd3b7: SIGNOFF PASS jota_erb_133 (29 passed; --record); mutants 29 of 30 and 20 of 20; coverage 99.44/97.02 %,0.131,0.0,0.064,0,0,1144870
so_c24,2026-12-27,make signoff from a clean checkout of dadd3b7: SIGNOFF PASS jota_erb_compact (29 passed; --record); mutants 28 of 30 and 20 of 20 (survivors 5 and 10); coverage 99.09/96.69 %,0.225,0.0,0.059,0,0,1117940
r24_bench_catches,2026-12-27,make bench-catches inside make signoff at dadd3b7: BENCH_CATCHES PASS 70 cases as expected; its fault case caught,,,,,,
selftest_c24,2026-12-27,make LEVEL=jota_erb_compact selftest-compact at 4258fb7 on the layout of dadd3b7's flow: PASS (notch_short caught; far feed caught at the tree and at global route),,,,,,
rebuild24,2026-12-27,both layouts built again at 4258fb7 from the tree stage on: DEF; netlists; LEF; slow Liberty and SPEF byte-equal to the release build of dadd3b7; GDS equal with dates zeroed; jota_erb's far-feed case caught,,,,,,
so_r24_release,2026-12-27,release bars of jota_erb on the build of so_r24 (2812 s for the three): SIGNOFF PASS (30 passed; record 21 of 21),0.939,0.0,0.064,0,0,1144870
so_r24_release_133,2026-12-27,release bars of jota_erb_133 on the build of so_r24: SIGNOFF PASS (30 passed; record 21 of 21),0.131,0.0,0.064,0,0,1144870
so_c24_release,2026-12-27,release bars of jota_erb_compact on the build of so_c24: SIGNOFF PASS (30 passed; record 21 of 21),0.225,0.0,0.059,0,0,1117940
trial_r24,2026-12-27,router trial on jota_erb's abstract (rebuild at 4258fb7; LEF byte-equal to the release): 588 pins; 0 opens; 0 markers; 0 antennas; PASS; buried pin and single gate area both caught,,,,,,
trial_c24,2026-12-27,router trial on jota_erb_compact's abstract (rebuild at 4258fb7): 588 pins; 0 opens; 0 markers; 0 antennas; PASS; buried pin caught; single gate area MISSED (no antenna violation on the bad abstract),,,,,,
ci_r24,2026-12-27,.ci/run from an empty folder with an empty HOME at bd234eb alone: passed in 920 s (make ci 917 s),,,,,,
idle_r24,2026-12-27,make power-idle IDLE_LEVEL=jota_erb on the rebuild at 4258fb7 (layout byte-equal to the release): 13.32 mW over 80-130 us of the workload run,,,,,,
idle_r24_133,2026-12-27,make power-idle IDLE_LEVEL=jota_erb_133 on the same build: 14.47 mW over 88.4-133.4 us,,,,,,
idle_c24,2026-12-27,make LEVEL=jota_erb_compact power-idle on the same build: 12.31 mW over 80-130 us,,,,,,
drc_extra24,2026-12-27,make extra-drc on jota_erb's GDS of the rebuild at 4258fb7 (equal to the release's with dates zeroed; 5 cores): pass; 862 KLayout rules; 0 markers,,,,,0,
drc_extra24_compact,2026-12-27,make LEVEL=jota_erb_compact extra-drc on the same rebuild (5 cores): pass; 862 KLayout rules; 0 markers,,,,,0,
sweeps24,2026-12-27,seed sweeps at 4258fb7 (make reset-random; outage-seeds; release-wait-check) at jota_erb and jota_erb_compact: reset 32/32 and 16/16; outage 48/48 and 24/24; release wait 24/24 and 12/12 runs agree; worst frame behind a release 2263 ns at 7.5 ns,,,,,,
ci34,2026-12-27,.ci/run from an empty folder with an empty HOME at 80d709c (documents changed since bd234eb) alone: passed in 947 s (make ci 944 s),,,,,,
r25_trial,2026-12-27,make backend at 7f9fc4c (erb_ackq take-over mend; flow and level settings of release 2.4) at jota_erb and jota_erb_compact side by side (8 threads each): final and views; route gate overflow 0 at both; router markers 0 and antenna violations 0 at both; 45881 and 45650 cells after synthesis,,,,0,0,
so38,2026-12-27,"signoff run --only lock,design,size,structure,crossings,equiv,rtl,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir (4 cores each) on r25_trial at jota_erb, jota_erb_133 and jota_erb_compact: SIGNOFF PARTIAL 24 passed at each (bench, coverage, mutants and gatesim not run: the bench still held the old rule)",,,,,,
lockstep38,2026-12-27,make lockstep at 7f9fc4c (release 2.0 with the mends including defect_ackq_wait.patch): 22 of 24 runs pass; slots at 8.333 and 7.5 ns FAIL on the bench's version-3 check that asserted the old wait (changed by 8826304); no LOCKSTEP DIFFERENCE line in any run up to its end,,,,,,
so_r25,2026-12-27,make signoff at 6fcc2fc (clean checkout; both layouts side by side; three sign-off runs side by side with --record at 5 cores): jota_erb SIGNOFF PASS (28 passed; lock not applicable: no locked copy beside the checkout),1.087,0.0,0.056,0,0,1146900
so_r25_133,2026-12-27,the same make signoff: jota_erb_133 SIGNOFF PASS (28 passed; lock not applicable),0.279,0.0,0.056,0,0,1146900
so_c25,2026-12-27,the same make signoff: jota_erb_compact SIGNOFF PASS (28 passed; lock not applicable); make signoff ended FAIL after 5107 s on one own check: the derivative's route-stage far-feed fault case (read slack +0.032 ns at global route on the fault database; the stage stopped on overflow 2),0.125,0.0,0.063,0,0,1120800
survivors25,2026-12-27,make survivors21-unit at ba69605: mutants 2; 3; 29; 105 and release 2.5's mutant 3 (tests/mutants/mutant3_r25.patch) caught at 8.333 and 7.5 ns; the RTL passes,,,,,,
so_r25_release,2026-12-27,make release on the build of so_r25 from a second checkout of 6fcc2fc beside the locked limits (side by side with the other two levels; 3199 s beside the seed sweeps): jota_erb SIGNOFF PASS 30 passed; lock PASS; record 21 of 21,1.087,0.0,0.056,0,0,1146900
so_r25_release_133,2026-12-27,the same make release: jota_erb_133 SIGNOFF PASS 30 passed; lock PASS; record 21 of 21,0.279,0.0,0.056,0,0,1146900
so_c25_release,2026-12-27,the same make release: jota_erb_compact SIGNOFF PASS 30 passed; lock PASS; record 21 of 21,0.125,0.0,0.063,0,0,1120800
sweeps25,2026-12-27,seed sweeps on the RTL of 6fcc2fc (make reset-random; outage-seeds; release-wait-check) at jota_erb and jota_erb_compact beside make release and CI: reset 32/32 and 16/16; outage 48/48 and 24/24; release wait 24/24 and 12/12 runs agree; worst frame behind a release 2263 ns at 7.5 ns; 2899 s,,,,,,
ci38,2026-12-27,.ci/run from an empty folder with an empty HOME at 91345ef (a fresh clone; the seed sweeps of sweeps25 ran beside it for its first 15 minutes): passed in 1151 s (make ci 1147 s),,,,,,
r26_t0,2026-12-27,release 2.6's RTL (868ddd8) with release 2.5's flow at jota_erb: route gate passed; routed with 0 markers and 0 antenna violations; flow's timing after the ECO stage +0.280 / +0.071,0.362,0.0,0.065,0,0,
c26_t0,2026-12-27,release 2.6's RTL with release 2.5's flow at jota_erb_compact: route gate stopped on 2 tracks over in the gap between the flow tables (the flow-enable bank's selects on a TopMetal1 strap),0.214,0.0,0.097,2,,
c26_gap50,2026-12-27,jota_erb_compact with the gap band at 50%: the selects moved under the receive table; route gate stopped,0.237,0.0,0.100,2,,
c26_flops3,2026-12-27,jota_erb_compact with the bank's 256 registers padded by 3 sites: route gate stopped,0.206,0.0,0.098,1,,
c26_pad3,2026-12-27,jota_erb_compact with the bank's registers and the first gates of its selects (1120 cells) padded by 3 sites: route gate passed; routed with 0 markers and 0 antenna violations; flow's timing after the ECO stage +0.075 / +0.050,0.076,0.0,0.082,0,0,
c26_pad5,2026-12-27,the same padded by 5 sites: route gate stopped under the receive table's south edge,0.167,0.0,0.099,1,,
c26_pad3_s2,2026-12-27,c26_pad3 with PLACE_SEED=2: route gate stopped on 13 tracks over under the receive table's south edge (listed open),0.108,0.0,0.099,13,,
c26_pad3_bands,2026-12-27,c26_pad3 with jota_erb's bands under the tables' south edges (c26_pad3_bands_s2 with seed 2: overflow 13): the same figures as without them,0.076,0.0,0.082,0,,
c26_region,2026-12-27,c26_pad3 with the 1120 cells held to an inclusive region over the gap (c26_region_s2 with seed 2: overflow 468): not kept,0.153,0.0,0.089,537,,
so_r26,2026-12-28,make signoff at b85e93d (clean checkout beside the locked limits; both layouts side by side; three sign-off runs side by side with --record at 5 cores): jota_erb SIGNOFF PASS (29 passed; lock PASS),1.120,0.0,0.044,0,0,1150420
so_r26_133,2026-12-28,the same make signoff: jota_erb_133 SIGNOFF PASS (29 passed; lock PASS),0.312,0.0,0.044,0,0,1150420
so_c26,2026-12-28,the same make signoff: jota_erb_compact SIGNOFF PASS (29 passed; lock PASS); make signoff ended after 6298 s with every check and run passed (bench catches 81 of 81; the derivative's route-stage far-feed case caught at -0.077 ns),0.062,0.0,0.055,0,0,1126720
so_r26_release,2026-12-28,make release on the build of so_r26 in the same checkout of b85e93d beside the locked limits (side by side with the other two levels; 3872 s beside the end of make signoff's proofs and ci26): jota_erb SIGNOFF PASS 30 passed; lock PASS; record 21 of 21,1.120,0.0,0.044,0,0,1150420
so_r26_release_133,2026-12-28,the same make release: jota_erb_133 SIGNOFF PASS 30 passed; lock PASS; record 21 of 21,0.312,0.0,0.044,0,0,1150420
so_c26_release,2026-12-28,the same make release: jota_erb_compact SIGNOFF PASS 30 passed; lock PASS; record 21 of 21,0.062,0.0,0.055,0,0,1126720
ci26,2026-12-28,.ci/run from an empty folder with an empty HOME at 3de8353 (a fresh clone beside the locked limits; make release ran beside it): passed in 1657 s (make ci 1651 s),,,,,,
sweeps26,2026-12-28,seed sweeps on the RTL of b85e93d (make reset-random; outage-seeds; release-wait-check) at jota_erb and jota_erb_compact in three streams after make release: reset 32/32 and 16/16; outage 48/48 and 24/24; release wait 24/24 and 12/12 runs agree; worst frame behind a release 2263 ns at 7.5 ns; 1288 s,,,,,,
