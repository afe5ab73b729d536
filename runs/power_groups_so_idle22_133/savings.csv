group,clock,flops,enable_share,gates,power_mw,change_max,saving_mw,saving_tree_mw,closed_flops
u_txflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.367,0.00000,0.359,0.547,64.0
u_rxflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.367,0.00000,0.359,0.568,64.0
u_window.u_bank2.read_data[*],core_clk,32,0.00000,2,0.185,0.00000,0.181,0.296,32.0
u_window.u_bank0.read_data[*],core_clk,32,0.00000,2,0.184,0.00000,0.180,0.272,32.0
u_window.u_bank1.read_data[*],core_clk,32,0.00000,2,0.184,0.00000,0.180,0.275,32.0
u_reorder_ram.u_bank0.read_data[*],core_clk,32,0.00000,2,0.183,0.00000,0.179,0.282,32.0
u_reorder_ram.u_bank2.read_data[*],core_clk,32,0.00000,2,0.183,0.00000,0.179,0.292,32.0
u_window.u_bank3.read_data[*],core_clk,32,0.00000,2,0.183,0.00000,0.179,0.288,32.0
u_reorder_ram.u_bank1.read_data[*],core_clk,32,0.00000,2,0.183,0.00000,0.179,0.325,32.0
u_reorder_ram.u_bank3.read_data[*],core_clk,32,0.00000,2,0.183,0.00000,0.179,0.285,32.0
u_rio_tx_out.data_q[*],rio_clk,46,1.00000,3,0.156,0.00000,0.152,0.271,46.0
u_rio_rx_skid.skid_data[*],rio_clk,45,1.00000,3,0.153,0.00000,0.149,0.231,45.0
u_rio_rx_skid.main_data[*],rio_clk,45,1.00000,3,0.152,0.00000,0.149,0.232,45.0
u_eth_rx_skid.main_data[*],eth_rx_clk,38,1.00000,3,0.128,0.00000,0.125,0.193,38.0
u_eth_rx_skid.skid_data[*],eth_rx_clk,38,1.00000,3,0.128,0.00000,0.125,0.192,38.0
u_eth_tx_out.data_q[*],eth_tx_clk,37,1.00000,3,0.126,0.00000,0.120,0.245,37.0
u_retx.stat_event[*],core_clk,18,0.00000,2,0.103,0.00000,0.099,0.155,18.0
u_encap.stat_event[*],core_clk,18,0.00000,2,0.103,0.00000,0.099,0.155,18.0
u_rxparse.stat_event_q[*],core_clk,18,0.00000,2,0.103,0.00000,0.099,0.154,18.0
u_txsend.stat_event[*],core_clk,18,0.00000,2,0.103,0.00000,0.099,0.158,18.0
u_regs.timer_config[*],fab_clk,32,1.00000,2,0.094,0.00000,0.092,0.179,32.0
u_retx.oldest_mask[*],core_clk,16,1.00000,1,0.092,0.00000,0.090,0.127,16.0
u_retx.window_used[*],core_clk,12,1.00000,1,0.069,0.00000,0.067,0.096,12.0
u_txsend.current_address[*],core_clk,11,1.00000,1,0.063,0.00000,0.061,0.090,11.0
u_txsend.window_read_address[*],core_clk,11,0.00000,1,0.063,0.00000,0.061,0.089,11.0
u_retx.window_head[*],core_clk,11,1.00000,1,0.063,0.00000,0.061,0.092,11.0
u_retx.frame_start[*],core_clk,11,0.00000,1,0.063,0.00000,0.061,0.088,11.0
u_regs.ethertype[*],fab_clk,16,1.00000,1,0.046,0.00000,0.045,0.084,16.0
u_regs.ack_holdoff[*],fab_clk,16,1.00000,1,0.046,0.00000,0.045,0.075,16.0
u_rxflow.stage1_flow[*],core_clk,8,0.00000,1,0.046,0.00000,0.044,0.064,8.0
u_txflow.stage1_flow[*],core_clk,8,0.00000,1,0.046,0.00000,0.044,0.067,8.0
u_retx.quiet_timer[*],core_clk,8,1.00000,1,0.046,0.00000,0.044,0.067,8.0
u_retx.commit_entry_match[*],core_clk,8,0.00000,1,0.046,0.00000,0.044,0.080,8.0
u_regs.ack_threshold[*],fab_clk,8,1.00000,1,0.023,0.00000,0.022,0.038,8.0
u_retx.prescale_count[*],core_clk,16,0.00000,1,0.101,1.00000,-0.002,-0.002,0.0
