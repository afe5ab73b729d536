group,clock,flops,enable_share,gates,power_mw,change_max,saving_mw,saving_tree_mw,closed_flops
u_txflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.359,0.00406,0.350,0.537,63.7
u_rxflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.358,0.00542,0.348,0.555,63.7
u_reorder_ram.u_bank2.read_data[*],core_clk,32,0.00000,2,0.184,0.00000,0.180,0.293,32.0
u_reorder_ram.u_bank3.read_data[*],core_clk,32,0.00000,2,0.184,0.00000,0.180,0.286,32.0
u_reorder_ram.u_bank1.read_data[*],core_clk,32,0.00000,2,0.183,0.00000,0.179,0.325,32.0
u_reorder_ram.u_bank0.read_data[*],core_clk,32,0.00000,2,0.174,0.00267,0.170,0.272,31.9
u_window.u_bank3.read_data[*],core_clk,32,0.00000,2,0.174,0.01219,0.167,0.275,31.6
u_window.u_bank0.read_data[*],core_clk,32,0.00000,2,0.169,0.02298,0.161,0.251,31.3
u_window.u_bank2.read_data[*],core_clk,32,0.00000,2,0.165,0.01587,0.158,0.272,31.5
u_window.u_bank1.read_data[*],core_clk,32,0.00000,2,0.165,0.01951,0.157,0.251,31.4
u_eth_tx_out.data_q[*],eth_tx_clk,37,1.00000,3,0.174,0.14540,0.142,0.249,31.6
u_rio_tx_out.data_q[*],rio_clk,46,1.00000,3,0.156,0.09234,0.138,0.245,41.8
u_rio_rx_skid.main_data[*],rio_clk,45,1.00000,3,0.150,0.08881,0.133,0.209,41.0
u_rio_rx_skid.skid_data[*],rio_clk,45,1.00000,3,0.136,0.00058,0.132,0.214,45.0
u_eth_rx_skid.skid_data[*],eth_rx_clk,38,1.00000,3,0.129,0.00000,0.125,0.192,38.0
u_eth_rx_skid.main_data[*],eth_rx_clk,38,1.00000,3,0.141,0.14926,0.116,0.174,32.3
u_encap.stat_event[*],core_clk,18,0.00000,2,0.103,0.00000,0.099,0.154,18.0
u_retx.stat_event[*],core_clk,18,0.00000,2,0.103,0.00542,0.098,0.154,17.9
u_regs.timer_config[*],fab_clk,32,1.00000,2,0.093,0.00008,0.091,0.179,32.0
u_retx.oldest_mask[*],core_clk,16,1.00000,1,0.083,0.00038,0.080,0.118,16.0
u_txsend.stat_event[*],core_clk,18,0.00000,2,0.104,0.19607,0.079,0.127,14.5
u_rxparse.stat_event_q[*],core_clk,18,0.00000,2,0.106,0.26980,0.073,0.113,13.1
u_retx.window_used[*],core_clk,12,1.00000,1,0.060,0.00398,0.058,0.087,12.0
u_retx.frame_start[*],core_clk,11,0.00000,1,0.058,0.00279,0.056,0.082,11.0
u_retx.window_head[*],core_clk,11,1.00000,1,0.053,0.00199,0.051,0.081,11.0
u_txsend.current_address[*],core_clk,11,1.00000,1,0.056,0.14921,0.046,0.070,9.4
u_txsend.window_read_address[*],core_clk,11,0.00000,1,0.056,0.14921,0.045,0.069,9.4
u_regs.ack_holdoff[*],fab_clk,16,1.00000,1,0.046,0.00000,0.045,0.075,16.0
u_regs.ethertype[*],fab_clk,16,1.00000,1,0.046,0.00008,0.045,0.084,16.0
u_retx.commit_entry_match[*],core_clk,8,0.00000,1,0.046,0.00034,0.044,0.080,8.0
u_retx.quiet_timer[*],core_clk,8,1.00000,1,0.045,0.00131,0.043,0.067,8.0
u_rxflow.stage1_flow[*],core_clk,8,0.00000,1,0.044,0.02662,0.041,0.060,7.8
u_txflow.stage1_flow[*],core_clk,8,0.00000,1,0.044,0.02095,0.041,0.063,7.8
u_regs.ack_threshold[*],fab_clk,8,1.00000,1,0.023,0.00000,0.022,0.038,8.0
u_retx.prescale_count[*],core_clk,16,0.00000,1,0.101,0.99922,-0.002,-0.002,0.0
