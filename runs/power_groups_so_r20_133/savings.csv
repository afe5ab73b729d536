group,clock,flops,enable_share,gates,power_mw,change_max,saving_mw,saving_tree_mw,closed_flops
u_ackq.reply_sequence_q[*],core_clk,256,1.00000,16,1.464,0.00000,1.432,1.949,256.0
u_ackq.nak_sequence_q[*],core_clk,256,1.00000,16,1.462,0.00004,1.430,1.933,256.0
u_txsend.queue_entry[*][*],core_clk,296,1.00000,19,1.481,0.01096,1.427,1.981,292.8
u_retx.synced[*],core_clk,256,0.00000,16,1.457,0.00008,1.425,2.021,256.0
u_ackq.ack_timer_q[*],core_clk,256,0.00000,16,1.461,0.01456,1.408,1.900,252.3
u_retx.resync_seq[*][*],core_clk,128,1.00000,8,0.733,0.00000,0.717,1.037,128.0
u_retx.resync_beyond[*][*],core_clk,128,1.00000,8,0.732,0.00000,0.716,0.969,128.0
u_retx.resync_next[*][*],core_clk,128,1.00000,8,0.731,0.00013,0.714,0.973,128.0
u_ackq.ack_count_q[*],core_clk,128,0.00000,8,0.731,0.00364,0.712,0.955,127.5
u_ackq.entry_flow_q[*],core_clk,128,1.00000,8,0.717,0.00127,0.700,0.947,127.8
u_reorder.buffer_data_q[*][*],core_clk,128,1.00000,8,0.685,0.00080,0.669,1.020,127.9
u_retx.desc_timer[*][*],core_clk,128,1.00000,16,0.634,0.02883,0.584,0.899,124.3
u_txsend.stage_data[*][*],core_clk,96,0.00000,6,0.555,0.08131,0.498,0.686,88.2
u_txflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.361,0.00406,0.351,0.570,63.7
u_rxflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.360,0.00542,0.350,0.507,63.7
u_regs.table_rdata[*],core_clk,64,1.00000,4,0.357,0.00135,0.349,0.558,63.9
u_retx.resync_flow[*][*],core_clk,64,1.00000,8,0.362,0.00008,0.346,0.506,64.0
u_retx.resync_timer[*][*],core_clk,64,1.00000,8,0.361,0.00326,0.344,0.471,63.8
u_retx.desc_tries[*][*],core_clk,64,1.00000,16,0.359,0.00038,0.327,0.470,64.0
u_encap.destination_mac[*],core_clk,48,1.00000,3,0.274,0.00004,0.268,0.362,48.0
u_txsend.current_mac[*],core_clk,48,1.00000,3,0.273,0.00004,0.267,0.358,48.0
u_txsend.slot_mac[*],core_clk,48,1.00000,3,0.273,0.00004,0.266,0.361,48.0
u_reorder_ram.u_bank1.read_data[*],core_clk,32,0.00000,2,0.184,0.00000,0.180,0.289,32.0
u_encap.window_write_data[*],core_clk,32,1.00000,2,0.196,0.06565,0.179,0.251,29.9
u_reorder_ram.u_bank2.read_data[*],core_clk,32,0.00000,2,0.183,0.00000,0.179,0.263,32.0
u_reorder_ram.u_bank3.read_data[*],core_clk,32,0.00000,2,0.183,0.00000,0.179,0.268,32.0
u_rxparse.in_data_q[*],core_clk,32,1.00000,2,0.194,0.08745,0.173,0.248,29.2
u_window.u_bank3.read_data[*],core_clk,32,0.00000,2,0.177,0.01219,0.171,0.262,31.6
u_reorder_ram.u_bank0.read_data[*],core_clk,32,0.00000,2,0.175,0.00267,0.170,0.252,31.9
u_window.u_bank2.read_data[*],core_clk,32,0.00000,2,0.170,0.01587,0.164,0.248,31.5
u_rxparse.out_data_q[*],core_clk,32,1.00000,2,0.176,0.05376,0.162,0.230,30.3
u_window.u_bank0.read_data[*],core_clk,32,0.00000,2,0.166,0.02298,0.158,0.246,31.3
u_window.u_bank1.read_data[*],core_clk,32,0.00000,2,0.160,0.01951,0.153,0.247,31.4
u_retx.desc_sending[*][*],core_clk,32,1.00000,16,0.182,0.00051,0.150,0.221,32.0
u_eth_tx_out.data_q[*],eth_tx_clk,37,1.00000,3,0.170,0.14540,0.139,0.246,31.6
u_rio_rx_skid.main_data[*],rio_clk,45,1.00000,3,0.155,0.08881,0.137,0.231,41.0
u_rio_tx_out.data_q[*],rio_clk,46,1.00000,3,0.155,0.09234,0.137,0.234,41.8
u_rio_rx_skid.skid_data[*],rio_clk,45,1.00000,3,0.136,0.00058,0.133,0.234,45.0
u_eth_rx_skid.skid_data[*],eth_rx_clk,38,1.00000,3,0.130,0.00000,0.126,0.218,38.0
u_eth_rx_skid.main_data[*],eth_rx_clk,38,1.00000,3,0.141,0.14926,0.116,0.194,32.3
u_retx.stat_event[*],core_clk,18,0.00000,2,0.104,0.00542,0.099,0.151,17.9
u_encap.stat_event[*],core_clk,18,0.00000,2,0.103,0.00000,0.099,0.154,18.0
u_rxparse.check_sum_q[*],core_clk,18,1.00000,2,0.095,0.00389,0.091,0.138,17.9
u_encap.check_raw[*],core_clk,18,0.00000,2,0.095,0.00440,0.090,0.126,17.9
u_regs.timer_config[*],fab_clk,32,1.00000,2,0.092,0.00008,0.090,0.149,32.0
u_rxparse.patch_expected_q[*],core_clk,16,1.00000,1,0.092,0.00000,0.090,0.137,16.0
u_retx.desc_replay[*],core_clk,16,1.00000,1,0.092,0.00008,0.090,0.129,16.0
u_ackq.resync_owed_q[*],core_clk,16,0.00000,1,0.092,0.00000,0.090,0.124,16.0
u_retx.giveup_next[*],core_clk,16,1.00000,1,0.092,0.00000,0.090,0.124,16.0
u_ackq.ack_due_q[*],core_clk,16,0.00000,1,0.092,0.00008,0.090,0.123,16.0
u_reorder.compare_hit_q[*],core_clk,16,1.00000,1,0.092,0.00008,0.090,0.144,16.0
u_retx.giveup_match[*],core_clk,16,1.00000,1,0.091,0.00000,0.089,0.129,16.0
u_retx.giveup_seq[*],core_clk,16,1.00000,1,0.091,0.00000,0.089,0.124,16.0
u_reorder.pick_q[*],core_clk,16,0.00000,1,0.091,0.00017,0.089,0.123,16.0
u_reorder.slot_open_q[*],core_clk,16,1.00000,1,0.091,0.00008,0.089,0.121,16.0
u_reorder.slot_check_q[*],core_clk,16,1.00000,1,0.091,0.00017,0.089,0.123,16.0
u_retx.giveup_lost[*],core_clk,16,1.00000,1,0.091,0.00000,0.089,0.121,16.0
u_ackq.nak_owed_q[*],core_clk,16,0.00000,1,0.091,0.00008,0.089,0.122,16.0
u_ackq.reply_owed_q[*],core_clk,16,0.00000,1,0.091,0.00051,0.089,0.122,16.0
u_reorder.slot_valid_q[*],core_clk,16,1.00000,1,0.091,0.00008,0.089,0.123,16.0
u_regs.ahb_hrdata[*],fab_clk,32,1.00000,2,0.092,0.00762,0.089,0.174,31.8
u_ackq.ack_expired_q[*],core_clk,16,0.00000,1,0.091,0.00360,0.089,0.119,15.9
u_rxparse.engine_read_expected_q[*],core_clk,16,1.00000,1,0.091,0.00008,0.089,0.130,16.0
u_retx.desc_held[*],core_clk,16,1.00000,1,0.090,0.00008,0.088,0.125,16.0
u_reorder.compare_flow_q[*],core_clk,16,1.00000,1,0.090,0.00008,0.088,0.122,16.0
u_retx.desc_sync_held[*],core_clk,16,1.00000,1,0.090,0.00008,0.088,0.123,16.0
u_reorder.engine_expected_q[*],core_clk,16,1.00000,1,0.090,0.00017,0.088,0.132,16.0
u_ackq.ack_owed_q[*],core_clk,16,0.00000,1,0.090,0.00364,0.088,0.120,15.9
u_ackq.entry_valid_q[*],core_clk,16,0.00000,1,0.090,0.00423,0.088,0.119,15.9
u_regs.commit_high[*],fab_clk,32,1.00000,2,0.089,0.00677,0.086,0.145,31.8
u_txsend.check_sum[*],core_clk,17,0.00000,2,0.090,0.00212,0.086,0.118,17.0
u_rxparse.end_event_sequence_q[*],core_clk,16,1.00000,1,0.088,0.00296,0.086,0.134,16.0
u_retx.desc_unsent[*],core_clk,16,1.00000,1,0.088,0.00042,0.086,0.123,16.0
u_retx.event_seq[*],core_clk,16,0.00000,1,0.088,0.00296,0.086,0.129,16.0
u_rxparse.event_sequence_q[*],core_clk,16,1.00000,1,0.088,0.00195,0.086,0.123,16.0
u_rxparse.rx_ctl_seq_q[*],core_clk,16,1.00000,1,0.088,0.00296,0.086,0.118,16.0
u_ackq.ctl_seq_q[*],core_clk,16,1.00000,1,0.088,0.00169,0.086,0.137,16.0
u_txsend.current_seq[*],core_clk,16,1.00000,1,0.088,0.00169,0.086,0.116,16.0
u_txsend.slot_seq[*],core_clk,16,1.00000,1,0.088,0.00169,0.086,0.117,16.0
u_rxparse.sequence_q[*],core_clk,16,1.00000,1,0.088,0.00296,0.086,0.125,16.0
u_reorder.query_sequence_q[*],core_clk,16,0.00000,1,0.088,0.00296,0.085,0.138,16.0
u_encap.sequence_number[*],core_clk,16,1.00000,1,0.088,0.00169,0.085,0.118,16.0
u_rxparse.context_expected_q[*],core_clk,16,1.00000,1,0.088,0.00402,0.085,0.130,15.9
u_encap.writeback_seq[*],core_clk,16,1.00000,1,0.087,0.00169,0.085,0.122,16.0
u_reorder.free_expected_q[*],core_clk,16,1.00000,1,0.087,0.00182,0.085,0.125,16.0
u_ackq.read_expected_q[*],core_clk,16,1.00000,1,0.087,0.00165,0.085,0.123,16.0
u_encap.tail_data[*],core_clk,16,1.00000,1,0.087,0.00152,0.085,0.120,16.0
u_encap.check_folded[*],core_clk,17,0.00000,2,0.089,0.00440,0.085,0.118,16.9
u_rxparse.previous_q[*],core_clk,16,1.00000,1,0.091,0.05443,0.084,0.120,15.1
u_encap.held_upper[*],core_clk,16,1.00000,1,0.090,0.05164,0.083,0.116,15.2
u_txsend.slot_check[*],core_clk,16,0.00000,1,0.085,0.00216,0.083,0.113,16.0
u_rxparse.check_word_q[*],core_clk,16,1.00000,1,0.085,0.00381,0.083,0.119,15.9
u_txsend.current_check[*],core_clk,16,1.00000,1,0.084,0.00207,0.081,0.112,16.0
u_encap.check_sum[*],core_clk,16,0.00000,1,0.084,0.00440,0.081,0.113,15.9
u_retx.oldest_mask[*],core_clk,16,1.00000,1,0.083,0.00038,0.081,0.114,16.0
u_txsend.stat_event[*],core_clk,18,0.00000,2,0.104,0.19607,0.079,0.117,14.5
u_rxparse.stat_skip_count_q[*],core_clk,16,1.00000,1,0.077,0.00351,0.075,0.109,15.9
u_retx.desc_valid[*],core_clk,16,1.00000,1,0.076,0.00042,0.074,0.113,16.0
u_rxparse.stat_event_q[*],core_clk,18,0.00000,2,0.107,0.26980,0.074,0.120,13.1
u_rxparse.distance_q[*],core_clk,16,0.00000,1,0.074,0.00444,0.072,0.121,15.9
u_retx.desc_armed[*],core_clk,16,1.00000,1,0.071,0.00051,0.069,0.116,16.0
u_retx.desc_expired[*],core_clk,16,1.00000,1,0.069,0.00021,0.067,0.104,16.0
u_txsend.stage_keep[*][*],core_clk,12,0.00000,3,0.070,0.01249,0.063,0.084,11.9
u_reorder.free_base_q[*],core_clk,11,0.00000,1,0.063,0.00008,0.061,0.085,11.0
u_reorder.write_address_q[*],core_clk,11,1.00000,1,0.061,0.00461,0.058,0.090,10.9
u_reorder.read_address_q[*],core_clk,11,1.00000,1,0.060,0.00461,0.058,0.084,10.9
u_retx.window_used[*],core_clk,12,1.00000,1,0.060,0.00398,0.058,0.085,12.0
u_retx.frame_start[*],core_clk,11,0.00000,1,0.058,0.00279,0.056,0.083,11.0
u_encap.packet_start[*],core_clk,11,1.00000,1,0.053,0.00199,0.051,0.074,11.0
u_txsend.slot_start[*],core_clk,11,1.00000,1,0.053,0.00182,0.051,0.075,11.0
u_retx.window_head[*],core_clk,11,1.00000,1,0.053,0.00199,0.051,0.072,11.0
u_encap.payload_address[*],core_clk,11,1.00000,1,0.055,0.09968,0.048,0.067,9.9
u_encap.window_write_address[*],core_clk,11,1.00000,1,0.055,0.11751,0.047,0.070,9.7
u_txsend.current_address[*],core_clk,11,1.00000,1,0.056,0.14921,0.046,0.066,9.4
u_rxparse.length_q[*],core_clk,9,1.00000,1,0.048,0.00313,0.045,0.070,9.0
u_txsend.window_read_address[*],core_clk,11,0.00000,1,0.056,0.14921,0.045,0.065,9.4
u_regs.ack_holdoff[*],fab_clk,16,1.00000,1,0.046,0.00000,0.045,0.082,16.0
u_regs.ethertype[*],fab_clk,16,1.00000,1,0.046,0.00008,0.045,0.079,16.0
u_retx.resync_stale[*],core_clk,8,1.00000,1,0.046,0.00000,0.044,0.063,8.0
u_retx.resync_skip[*],core_clk,8,1.00000,1,0.046,0.00000,0.044,0.064,8.0
u_retx.commit_entry_match[*],core_clk,8,0.00000,1,0.046,0.00034,0.044,0.065,8.0
u_retx.giveup_flow[*],core_clk,8,1.00000,1,0.046,0.00000,0.044,0.064,8.0
u_retx.resync_pending[*],core_clk,8,1.00000,1,0.046,0.00025,0.044,0.061,8.0
u_encap.length[*],core_clk,9,1.00000,1,0.045,0.00182,0.043,0.061,9.0
u_retx.quiet_timer[*],core_clk,8,1.00000,1,0.045,0.00131,0.043,0.059,8.0
u_txflow.clear_index[*],core_clk,8,1.00000,1,0.046,0.01084,0.043,0.059,7.9
u_rxflow.clear_index[*],core_clk,8,1.00000,1,0.046,0.01084,0.043,0.060,7.9
u_retx.resync_valid[*],core_clk,8,1.00000,1,0.045,0.00017,0.043,0.063,8.0
u_rxflow.stage2_flow[*],core_clk,8,0.00000,1,0.045,0.02662,0.041,0.057,7.8
u_txflow.stage2_flow[*],core_clk,8,0.00000,1,0.044,0.02095,0.041,0.061,7.8
u_rxflow.stage1_flow[*],core_clk,8,0.00000,1,0.044,0.02662,0.041,0.057,7.8
u_txflow.stage1_flow[*],core_clk,8,0.00000,1,0.044,0.02095,0.041,0.061,7.8
u_rxparse.flow_q[*],core_clk,8,1.00000,1,0.041,0.00381,0.039,0.057,8.0
u_encap.packet_flow[*],core_clk,8,1.00000,1,0.040,0.00152,0.038,0.054,8.0
u_reorder.free_flow_q[*],core_clk,8,1.00000,1,0.040,0.00195,0.038,0.058,8.0
u_encap.writeback_flow[*],core_clk,8,1.00000,1,0.040,0.00152,0.038,0.054,8.0
u_rxparse.end_event_flow_q[*],core_clk,8,1.00000,1,0.040,0.00381,0.038,0.056,8.0
u_rxparse.rx_ctl_flow_q[*],core_clk,8,1.00000,1,0.040,0.00381,0.038,0.055,8.0
u_retx.event_flow[*],core_clk,8,0.00000,1,0.040,0.00381,0.038,0.058,8.0
u_reorder.query_flow_q[*],core_clk,8,0.00000,1,0.040,0.00381,0.038,0.056,8.0
u_rxparse.event_flow_q[*],core_clk,8,1.00000,1,0.040,0.00203,0.038,0.054,8.0
u_ackq.ctl_flow_q[*],core_clk,8,1.00000,1,0.040,0.00195,0.038,0.054,8.0
u_reorder.engine_flow_q[*],core_clk,8,1.00000,1,0.040,0.00004,0.038,0.055,8.0
u_txsend.slot_flow[*],core_clk,8,1.00000,1,0.039,0.00229,0.037,0.055,8.0
u_txsend.current_flow[*],core_clk,8,1.00000,1,0.039,0.00229,0.037,0.052,8.0
u_regs.ack_threshold[*],fab_clk,8,1.00000,1,0.024,0.00000,0.023,0.039,8.0
u_regs.table_flow[*],fab_clk,8,1.00000,1,0.022,0.00093,0.021,0.035,8.0
u_retx.prescale_count[*],core_clk,16,0.00000,1,0.101,0.99922,-0.002,-0.002,0.0
