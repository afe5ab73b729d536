group,clock,flops,enable_share,gates,power_mw,change_max,saving_mw,saving_tree_mw,closed_flops
u_txsend.queue_entry[*][*],core_clk,296,1.00000,19,1.355,0.01114,1.305,1.804,292.7
u_ackq.reply_sequence_q[*],core_clk,256,1.00000,16,1.318,0.00000,1.289,1.754,256.0
u_ackq.nak_sequence_q[*],core_clk,256,1.00000,16,1.315,0.00005,1.286,1.738,256.0
u_retx.synced[*],core_clk,256,0.00000,16,1.311,0.00009,1.282,1.818,256.0
u_ackq.ack_timer_q[*],core_clk,256,0.00000,16,1.315,0.01305,1.269,1.713,252.7
u_retx.resync_seq[*][*],core_clk,128,1.00000,8,0.660,0.00000,0.645,0.933,128.0
u_retx.resync_beyond[*][*],core_clk,128,1.00000,8,0.659,0.00000,0.644,0.872,128.0
u_retx.resync_next[*][*],core_clk,128,1.00000,8,0.657,0.00019,0.643,0.875,128.0
u_ackq.ack_count_q[*],core_clk,128,0.00000,8,0.658,0.00326,0.641,0.859,127.6
u_ackq.entry_flow_q[*],core_clk,128,1.00000,8,0.633,0.00112,0.618,0.841,127.9
u_reorder.buffer_data_q[*][*],core_clk,128,1.00000,8,0.586,0.00033,0.571,0.888,128.0
u_retx.desc_timer[*][*],core_clk,128,1.00000,16,0.576,0.02652,0.531,0.816,124.6
u_txsend.stage_data[*][*],core_clk,96,0.00000,6,0.504,0.08454,0.450,0.619,87.9
u_txflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.325,0.00382,0.317,0.513,63.8
u_rxflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.325,0.00513,0.316,0.456,63.7
u_regs.table_rdata[*],core_clk,64,1.00000,4,0.320,0.00149,0.312,0.500,63.9
u_retx.resync_flow[*][*],core_clk,64,1.00000,8,0.325,0.00009,0.311,0.454,64.0
u_retx.resync_timer[*][*],core_clk,64,1.00000,8,0.324,0.00452,0.308,0.422,63.7
u_retx.desc_tries[*][*],core_clk,64,1.00000,16,0.323,0.00042,0.294,0.423,64.0
u_encap.destination_mac[*],core_clk,48,1.00000,3,0.246,0.00005,0.241,0.325,48.0
u_txsend.current_mac[*],core_clk,48,1.00000,3,0.245,0.00005,0.240,0.322,48.0
u_txsend.slot_mac[*],core_clk,48,1.00000,3,0.245,0.00005,0.239,0.324,48.0
u_encap.window_write_data[*],core_clk,32,1.00000,2,0.180,0.07219,0.164,0.228,29.7
u_reorder_ram.u_bank1.read_data[*],core_clk,32,0.00000,2,0.165,0.00000,0.162,0.260,32.0
u_reorder_ram.u_bank2.read_data[*],core_clk,32,0.00000,2,0.165,0.00000,0.161,0.237,32.0
u_reorder_ram.u_bank3.read_data[*],core_clk,32,0.00000,2,0.165,0.00000,0.161,0.241,32.0
u_rxparse.in_data_q[*],core_clk,32,1.00000,2,0.177,0.09489,0.157,0.224,29.0
u_window.u_bank3.read_data[*],core_clk,32,0.00000,2,0.159,0.01473,0.153,0.235,31.5
u_window.u_bank2.read_data[*],core_clk,32,0.00000,2,0.157,0.01412,0.151,0.227,31.5
u_rxparse.out_data_q[*],core_clk,32,1.00000,2,0.161,0.05844,0.148,0.209,30.1
u_reorder_ram.u_bank0.read_data[*],core_clk,32,0.00000,2,0.146,0.00098,0.142,0.215,32.0
u_window.u_bank0.read_data[*],core_clk,32,0.00000,2,0.148,0.02512,0.141,0.220,31.2
u_eth_tx_out.data_q[*],eth_tx_clk,37,1.00000,3,0.167,0.13691,0.138,0.246,31.9
u_window.u_bank1.read_data[*],core_clk,32,0.00000,2,0.144,0.01841,0.138,0.222,31.4
u_rio_rx_skid.main_data[*],rio_clk,45,1.00000,3,0.155,0.08742,0.138,0.231,41.1
u_rio_tx_out.data_q[*],rio_clk,46,1.00000,3,0.155,0.09014,0.138,0.235,41.9
u_retx.desc_sending[*][*],core_clk,32,1.00000,16,0.164,0.00056,0.135,0.199,32.0
u_rio_rx_skid.skid_data[*],rio_clk,45,1.00000,3,0.135,0.00107,0.131,0.233,45.0
u_eth_rx_skid.skid_data[*],eth_rx_clk,38,1.00000,3,0.130,0.00000,0.126,0.218,38.0
u_eth_rx_skid.main_data[*],eth_rx_clk,38,1.00000,3,0.141,0.14574,0.116,0.194,32.5
u_encap.stat_event[*],core_clk,18,0.00000,2,0.093,0.00000,0.089,0.139,18.0
u_retx.stat_event[*],core_clk,18,0.00000,2,0.093,0.00569,0.089,0.136,17.9
u_encap.check_raw[*],core_clk,18,0.00000,2,0.087,0.00457,0.083,0.114,17.9
u_rxparse.check_sum_q[*],core_clk,18,1.00000,2,0.085,0.00424,0.081,0.124,17.9
u_regs.timer_config[*],fab_clk,32,1.00000,2,0.083,0.00009,0.081,0.134,32.0
u_rxparse.patch_expected_q[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.124,16.0
u_retx.desc_replay[*],core_clk,16,1.00000,1,0.083,0.00009,0.081,0.116,16.0
u_ackq.resync_owed_q[*],core_clk,16,0.00000,1,0.082,0.00000,0.081,0.111,16.0
u_retx.giveup_next[*],core_clk,16,1.00000,1,0.082,0.00000,0.081,0.111,16.0
u_reorder.compare_hit_q[*],core_clk,16,1.00000,1,0.082,0.00009,0.081,0.130,16.0
u_ackq.ack_due_q[*],core_clk,16,0.00000,1,0.082,0.00000,0.081,0.111,16.0
u_reorder.slot_check_q[*],core_clk,16,1.00000,1,0.082,0.00019,0.081,0.111,16.0
u_reorder.pick_q[*],core_clk,16,0.00000,1,0.082,0.00019,0.081,0.111,16.0
u_reorder.slot_open_q[*],core_clk,16,1.00000,1,0.082,0.00009,0.081,0.109,16.0
u_retx.giveup_seq[*],core_clk,16,1.00000,1,0.082,0.00000,0.080,0.112,16.0
u_retx.giveup_match[*],core_clk,16,1.00000,1,0.082,0.00000,0.080,0.116,16.0
u_retx.giveup_lost[*],core_clk,16,1.00000,1,0.082,0.00000,0.080,0.109,16.0
u_ackq.nak_owed_q[*],core_clk,16,0.00000,1,0.082,0.00009,0.080,0.110,16.0
u_ackq.reply_owed_q[*],core_clk,16,0.00000,1,0.082,0.00084,0.080,0.109,16.0
u_reorder.slot_valid_q[*],core_clk,16,1.00000,1,0.082,0.00009,0.080,0.111,16.0
u_ackq.ack_expired_q[*],core_clk,16,0.00000,1,0.082,0.00331,0.080,0.107,15.9
u_regs.ahb_hrdata[*],fab_clk,32,1.00000,2,0.082,0.00895,0.080,0.156,31.7
u_reorder.compare_flow_q[*],core_clk,16,1.00000,1,0.081,0.00005,0.079,0.110,16.0
u_ackq.ack_owed_q[*],core_clk,16,0.00000,1,0.081,0.00326,0.079,0.108,15.9
u_ackq.entry_valid_q[*],core_clk,16,0.00000,1,0.081,0.00419,0.079,0.107,15.9
u_retx.desc_held[*],core_clk,16,1.00000,1,0.080,0.00019,0.079,0.111,16.0
u_retx.desc_sync_held[*],core_clk,16,1.00000,1,0.080,0.00019,0.078,0.110,16.0
u_rxparse.engine_read_expected_q[*],core_clk,16,1.00000,1,0.080,0.00009,0.078,0.115,16.0
u_rxparse.end_event_sequence_q[*],core_clk,16,1.00000,1,0.080,0.00312,0.078,0.121,16.0
u_encap.check_folded[*],core_clk,17,0.00000,2,0.082,0.00457,0.078,0.107,16.9
u_regs.commit_high[*],fab_clk,32,1.00000,2,0.080,0.00746,0.078,0.130,31.8
u_ackq.ctl_seq_q[*],core_clk,16,1.00000,1,0.079,0.00149,0.077,0.123,16.0
u_rxparse.event_sequence_q[*],core_clk,16,1.00000,1,0.079,0.00191,0.077,0.111,16.0
u_retx.event_seq[*],core_clk,16,0.00000,1,0.080,0.00312,0.077,0.117,16.0
u_reorder.engine_expected_q[*],core_clk,16,1.00000,1,0.079,0.00014,0.077,0.117,16.0
u_reorder.free_expected_q[*],core_clk,16,1.00000,1,0.079,0.00196,0.077,0.113,16.0
u_rxparse.context_expected_q[*],core_clk,16,1.00000,1,0.080,0.00326,0.077,0.118,15.9
u_txsend.current_seq[*],core_clk,16,1.00000,1,0.079,0.00149,0.077,0.104,16.0
u_rxparse.rx_ctl_seq_q[*],core_clk,16,1.00000,1,0.079,0.00312,0.077,0.106,16.0
u_txsend.slot_seq[*],core_clk,16,1.00000,1,0.079,0.00149,0.077,0.106,16.0
u_ackq.read_expected_q[*],core_clk,16,1.00000,1,0.079,0.00140,0.077,0.111,16.0
u_encap.writeback_seq[*],core_clk,16,1.00000,1,0.079,0.00205,0.077,0.110,16.0
u_rxparse.sequence_q[*],core_clk,16,1.00000,1,0.079,0.00312,0.077,0.113,16.0
u_reorder.query_sequence_q[*],core_clk,16,0.00000,1,0.079,0.00312,0.077,0.125,16.0
u_encap.sequence_number[*],core_clk,16,1.00000,1,0.079,0.00200,0.077,0.106,16.0
u_txsend.check_sum[*],core_clk,17,0.00000,2,0.080,0.00256,0.077,0.105,17.0
u_retx.desc_unsent[*],core_clk,16,1.00000,1,0.078,0.00047,0.076,0.109,16.0
u_rxparse.previous_q[*],core_clk,16,1.00000,1,0.083,0.05919,0.076,0.108,15.1
u_retx.oldest_mask[*],core_clk,16,1.00000,1,0.077,0.00042,0.075,0.105,16.0
u_encap.check_sum[*],core_clk,16,0.00000,1,0.077,0.00457,0.074,0.103,15.9
u_txsend.slot_check[*],core_clk,16,0.00000,1,0.076,0.00261,0.074,0.101,16.0
u_txsend.stat_event[*],core_clk,18,0.00000,2,0.093,0.17477,0.073,0.108,14.9
u_encap.tail_data[*],core_clk,16,1.00000,1,0.075,0.00158,0.073,0.104,16.0
u_encap.held_upper[*],core_clk,16,1.00000,1,0.079,0.05695,0.073,0.102,15.1
u_txsend.current_check[*],core_clk,16,1.00000,1,0.074,0.00261,0.072,0.099,16.0
u_rxparse.check_word_q[*],core_clk,16,1.00000,1,0.074,0.00452,0.072,0.105,15.9
u_rxparse.stat_event_q[*],core_clk,18,0.00000,2,0.095,0.23238,0.070,0.114,13.8
u_rxparse.stat_skip_count_q[*],core_clk,16,1.00000,1,0.069,0.00331,0.067,0.097,15.9
u_retx.desc_valid[*],core_clk,16,1.00000,1,0.067,0.00047,0.065,0.100,16.0
u_rxparse.distance_q[*],core_clk,16,0.00000,1,0.066,0.00452,0.064,0.109,15.9
u_retx.desc_armed[*],core_clk,16,1.00000,1,0.065,0.00056,0.063,0.106,16.0
u_retx.desc_expired[*],core_clk,16,1.00000,1,0.063,0.00005,0.061,0.093,16.0
u_txsend.stage_keep[*][*],core_clk,12,0.00000,3,0.063,0.01394,0.057,0.076,11.8
u_reorder.free_base_q[*],core_clk,11,0.00000,1,0.056,0.00009,0.054,0.077,11.0
u_retx.window_used[*],core_clk,12,1.00000,1,0.055,0.00419,0.053,0.078,11.9
u_reorder.write_address_q[*],core_clk,11,1.00000,1,0.053,0.00140,0.051,0.080,11.0
u_reorder.read_address_q[*],core_clk,11,1.00000,1,0.052,0.00140,0.050,0.074,11.0
u_retx.frame_start[*],core_clk,11,0.00000,1,0.052,0.00289,0.050,0.075,11.0
u_retx.window_head[*],core_clk,11,1.00000,1,0.049,0.00214,0.047,0.066,11.0
u_txsend.slot_start[*],core_clk,11,1.00000,1,0.049,0.00210,0.047,0.068,11.0
u_encap.packet_start[*],core_clk,11,1.00000,1,0.049,0.00210,0.047,0.067,11.0
u_encap.payload_address[*],core_clk,11,1.00000,1,0.050,0.10836,0.043,0.060,9.8
u_encap.window_write_address[*],core_clk,11,1.00000,1,0.052,0.12798,0.043,0.064,9.6
u_txsend.current_address[*],core_clk,11,1.00000,1,0.052,0.15450,0.042,0.060,9.3
u_txsend.window_read_address[*],core_clk,11,0.00000,1,0.051,0.15450,0.042,0.060,9.3
u_rxparse.length_q[*],core_clk,9,1.00000,1,0.043,0.00270,0.041,0.063,9.0
u_regs.ack_holdoff[*],fab_clk,16,1.00000,1,0.041,0.00000,0.041,0.074,16.0
u_regs.ethertype[*],fab_clk,16,1.00000,1,0.041,0.00009,0.040,0.071,16.0
u_encap.length[*],core_clk,9,1.00000,1,0.042,0.00154,0.040,0.056,9.0
u_retx.resync_stale[*],core_clk,8,1.00000,1,0.041,0.00000,0.039,0.057,8.0
u_retx.resync_skip[*],core_clk,8,1.00000,1,0.041,0.00000,0.039,0.058,8.0
u_retx.giveup_flow[*],core_clk,8,1.00000,1,0.041,0.00000,0.039,0.058,8.0
u_retx.commit_entry_match[*],core_clk,8,0.00000,1,0.041,0.00037,0.039,0.059,8.0
u_retx.resync_pending[*],core_clk,8,1.00000,1,0.041,0.00037,0.039,0.054,8.0
u_retx.quiet_timer[*],core_clk,8,1.00000,1,0.041,0.00144,0.039,0.053,8.0
u_txflow.clear_index[*],core_clk,8,1.00000,1,0.041,0.01193,0.039,0.053,7.9
u_rxflow.clear_index[*],core_clk,8,1.00000,1,0.041,0.01193,0.039,0.054,7.9
u_retx.resync_valid[*],core_clk,8,1.00000,1,0.040,0.00019,0.038,0.056,8.0
u_rxflow.stage2_flow[*],core_clk,8,0.00000,1,0.040,0.03127,0.037,0.051,7.7
u_txflow.stage2_flow[*],core_clk,8,0.00000,1,0.040,0.02428,0.037,0.055,7.8
u_txflow.stage1_flow[*],core_clk,8,0.00000,1,0.039,0.02428,0.037,0.054,7.8
u_rxflow.stage1_flow[*],core_clk,8,0.00000,1,0.040,0.03127,0.037,0.051,7.7
u_reorder.engine_flow_q[*],core_clk,8,1.00000,1,0.038,0.00005,0.036,0.052,8.0
u_encap.packet_flow[*],core_clk,8,1.00000,1,0.035,0.00154,0.033,0.048,8.0
u_encap.writeback_flow[*],core_clk,8,1.00000,1,0.035,0.00154,0.033,0.048,8.0
u_txsend.slot_flow[*],core_clk,8,1.00000,1,0.035,0.00266,0.033,0.048,8.0
u_ackq.ctl_flow_q[*],core_clk,8,1.00000,1,0.035,0.00200,0.033,0.047,8.0
u_txsend.current_flow[*],core_clk,8,1.00000,1,0.034,0.00266,0.033,0.046,8.0
u_rxparse.flow_q[*],core_clk,8,1.00000,1,0.034,0.00452,0.032,0.049,8.0
u_reorder.free_flow_q[*],core_clk,8,1.00000,1,0.034,0.00219,0.032,0.050,8.0
u_rxparse.end_event_flow_q[*],core_clk,8,1.00000,1,0.034,0.00452,0.032,0.048,8.0
u_rxparse.rx_ctl_flow_q[*],core_clk,8,1.00000,1,0.034,0.00452,0.032,0.047,8.0
u_retx.event_flow[*],core_clk,8,0.00000,1,0.034,0.00452,0.032,0.050,8.0
u_reorder.query_flow_q[*],core_clk,8,0.00000,1,0.034,0.00452,0.032,0.048,8.0
u_rxparse.event_flow_q[*],core_clk,8,1.00000,1,0.034,0.00219,0.032,0.046,8.0
u_regs.ack_threshold[*],fab_clk,8,1.00000,1,0.022,0.00000,0.021,0.035,8.0
u_regs.table_flow[*],fab_clk,8,1.00000,1,0.019,0.00103,0.018,0.031,8.0
u_retx.prescale_count[*],core_clk,16,0.00000,1,0.091,0.99914,-0.002,-0.002,0.0
