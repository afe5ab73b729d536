group,clock,flops,enable_share,gates,power_mw,change_max,saving_mw,saving_tree_mw,closed_flops
u_txflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.331,0.00000,0.323,0.500,64.0
u_rxflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.330,0.00000,0.322,0.511,64.0
u_reorder_ram.u_bank0.read_data[*],core_clk,32,0.00000,2,0.166,0.00000,0.162,0.243,32.0
u_window.u_bank0.read_data[*],core_clk,32,0.00000,2,0.165,0.00000,0.161,0.240,32.0
u_reorder_ram.u_bank1.read_data[*],core_clk,32,0.00000,2,0.165,0.00000,0.161,0.244,32.0
u_window.u_bank1.read_data[*],core_clk,32,0.00000,2,0.165,0.00000,0.161,0.232,32.0
u_rio_tx_out.data_q[*],rio_clk,46,1.00000,3,0.156,0.00000,0.153,0.273,46.0
u_rio_rx_skid.main_data[*],rio_clk,45,1.00000,3,0.153,0.00000,0.150,0.235,45.0
u_rio_rx_skid.skid_data[*],rio_clk,45,1.00000,3,0.153,0.00000,0.149,0.234,45.0
u_eth_rx_skid.main_data[*],eth_rx_clk,38,1.00000,3,0.128,0.00000,0.125,0.200,38.0
u_eth_rx_skid.skid_data[*],eth_rx_clk,38,1.00000,3,0.128,0.00000,0.125,0.200,38.0
u_eth_tx_out.data_q[*],eth_tx_clk,37,1.00000,3,0.126,0.00000,0.121,0.252,37.0
u_rxparse.stat_event_q[*],core_clk,18,0.00000,2,0.093,0.00000,0.089,0.136,18.0
u_txsend.stat_event[*],core_clk,18,0.00000,2,0.093,0.00000,0.089,0.142,18.0
u_encap.stat_event[*],core_clk,18,0.00000,2,0.093,0.00000,0.089,0.138,18.0
u_retx.stat_event[*],core_clk,18,0.00000,2,0.093,0.00000,0.089,0.137,18.0
u_regs.timer_config[*],fab_clk,32,1.00000,2,0.083,0.00000,0.081,0.145,32.0
u_retx.oldest_mask[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.117,16.0
u_retx.window_used[*],core_clk,12,1.00000,1,0.062,0.00000,0.060,0.088,12.0
u_txsend.window_read_address[*],core_clk,11,0.00000,1,0.057,0.00000,0.055,0.076,11.0
u_txsend.current_address[*],core_clk,11,1.00000,1,0.057,0.00000,0.055,0.077,11.0
u_retx.window_head[*],core_clk,11,1.00000,1,0.057,0.00000,0.055,0.080,11.0
u_retx.frame_start[*],core_clk,11,0.00000,1,0.057,0.00000,0.055,0.084,11.0
u_regs.ethertype[*],fab_clk,16,1.00000,1,0.041,0.00000,0.041,0.077,16.0
u_regs.ack_holdoff[*],fab_clk,16,1.00000,1,0.041,0.00000,0.041,0.071,16.0
u_txflow.stage1_flow[*],core_clk,8,0.00000,1,0.042,0.00000,0.040,0.058,8.0
u_rxflow.stage1_flow[*],core_clk,8,0.00000,1,0.042,0.00000,0.040,0.060,8.0
u_retx.quiet_timer[*],core_clk,8,1.00000,1,0.041,0.00000,0.039,0.058,8.0
u_retx.commit_entry_match[*],core_clk,8,0.00000,1,0.041,0.00000,0.039,0.071,8.0
u_regs.ack_threshold[*],fab_clk,8,1.00000,1,0.022,0.00000,0.021,0.036,8.0
u_retx.prescale_count[*],core_clk,16,0.00000,1,0.094,1.00008,-0.002,-0.002,-0.0
