group,clock,flops,enable_share,gates,power_mw,change_max,saving_mw,saving_tree_mw,closed_flops
u_txflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.324,0.00382,0.315,0.491,63.8
u_rxflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.322,0.00513,0.313,0.500,63.7
u_reorder_ram.u_bank1.read_data[*],core_clk,32,0.00000,2,0.165,0.00000,0.161,0.244,32.0
u_window.u_bank1.read_data[*],core_clk,32,0.00000,2,0.158,0.02843,0.150,0.219,31.1
u_eth_tx_out.data_q[*],eth_tx_clk,37,1.00000,3,0.175,0.13691,0.146,0.260,31.9
u_window.u_bank0.read_data[*],core_clk,32,0.00000,2,0.152,0.04339,0.142,0.217,30.6
u_reorder_ram.u_bank0.read_data[*],core_clk,32,0.00000,2,0.145,0.00098,0.141,0.222,32.0
u_rio_tx_out.data_q[*],rio_clk,46,1.00000,3,0.156,0.09014,0.138,0.247,41.9
u_rio_rx_skid.main_data[*],rio_clk,45,1.00000,3,0.151,0.08742,0.134,0.212,41.1
u_rio_rx_skid.skid_data[*],rio_clk,45,1.00000,3,0.136,0.00107,0.132,0.216,45.0
u_eth_rx_skid.skid_data[*],eth_rx_clk,38,1.00000,3,0.130,0.00000,0.126,0.202,38.0
u_eth_rx_skid.main_data[*],eth_rx_clk,38,1.00000,3,0.141,0.14574,0.116,0.181,32.5
u_encap.stat_event[*],core_clk,18,0.00000,2,0.093,0.00000,0.089,0.138,18.0
u_retx.stat_event[*],core_clk,18,0.00000,2,0.093,0.00569,0.088,0.136,17.9
u_regs.timer_config[*],fab_clk,32,1.00000,2,0.083,0.00009,0.081,0.145,32.0
u_retx.oldest_mask[*],core_clk,16,1.00000,1,0.077,0.00042,0.075,0.111,16.0
u_txsend.stat_event[*],core_clk,18,0.00000,2,0.093,0.17477,0.073,0.117,14.9
u_rxparse.stat_event_q[*],core_clk,18,0.00000,2,0.096,0.23238,0.070,0.106,13.8
u_retx.window_used[*],core_clk,12,1.00000,1,0.055,0.00419,0.053,0.081,11.9
u_retx.frame_start[*],core_clk,11,0.00000,1,0.052,0.00289,0.050,0.079,11.0
u_retx.window_head[*],core_clk,11,1.00000,1,0.049,0.00214,0.047,0.071,11.0
u_txsend.window_read_address[*],core_clk,11,0.00000,1,0.052,0.15450,0.042,0.059,9.3
u_txsend.current_address[*],core_clk,11,1.00000,1,0.051,0.15450,0.042,0.060,9.3
u_regs.ack_holdoff[*],fab_clk,16,1.00000,1,0.041,0.00000,0.041,0.071,16.0
u_regs.ethertype[*],fab_clk,16,1.00000,1,0.041,0.00009,0.040,0.077,16.0
u_retx.commit_entry_match[*],core_clk,8,0.00000,1,0.041,0.00037,0.039,0.071,8.0
u_retx.quiet_timer[*],core_clk,8,1.00000,1,0.041,0.00144,0.039,0.057,8.0
u_rxflow.stage1_flow[*],core_clk,8,0.00000,1,0.040,0.03127,0.037,0.056,7.7
u_txflow.stage1_flow[*],core_clk,8,0.00000,1,0.039,0.02428,0.037,0.054,7.8
u_regs.ack_threshold[*],fab_clk,8,1.00000,1,0.022,0.00000,0.021,0.036,8.0
u_retx.prescale_count[*],core_clk,16,0.00000,1,0.094,0.99914,-0.002,-0.002,0.0
