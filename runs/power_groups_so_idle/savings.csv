group,clock,flops,enable_share,gates,power_mw,change_max,saving_mw,saving_tree_mw,closed_flops
u_txsend.queue_entry[*][*],core_clk,296,1.00000,19,1.533,0.00000,1.498,2.003,296.0
u_retx.synced[*],core_clk,256,0.00000,16,1.319,0.00000,1.290,1.827,256.0
u_ackq.nak_sequence_q[*],core_clk,256,1.00000,16,1.317,0.00000,1.288,1.741,256.0
u_ackq.ack_timer_q[*],core_clk,256,0.00000,16,1.317,0.00000,1.288,1.738,256.0
u_ackq.reply_sequence_q[*],core_clk,256,1.00000,16,1.317,0.00000,1.288,1.754,256.0
u_reorder.buffer_data_q[*][*],core_clk,128,1.00000,8,0.666,0.00000,0.652,0.969,128.0
u_ackq.entry_flow_q[*],core_clk,128,1.00000,8,0.661,0.00000,0.647,0.869,128.0
u_retx.resync_seq[*][*],core_clk,128,1.00000,8,0.660,0.00000,0.645,0.933,128.0
u_retx.resync_next[*][*],core_clk,128,1.00000,8,0.659,0.00000,0.645,0.877,128.0
u_ackq.ack_count_q[*],core_clk,128,0.00000,8,0.659,0.00000,0.645,0.864,128.0
u_retx.resync_beyond[*][*],core_clk,128,1.00000,8,0.659,0.00000,0.645,0.872,128.0
u_retx.desc_timer[*][*],core_clk,128,1.00000,16,0.653,0.01200,0.617,0.905,126.5
u_txsend.stage_data[*][*],core_clk,96,0.00000,6,0.497,0.00000,0.486,0.671,96.0
u_rxflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.332,0.00000,0.325,0.466,64.0
u_txflow.u_ram.read_data[*],core_clk,64,0.00000,4,0.331,0.00000,0.324,0.522,64.0
u_regs.table_rdata[*],core_clk,64,1.00000,4,0.331,0.00000,0.324,0.512,64.0
u_retx.resync_flow[*][*],core_clk,64,1.00000,8,0.330,0.00000,0.316,0.460,64.0
u_retx.resync_timer[*][*],core_clk,64,1.00000,8,0.330,0.00000,0.316,0.430,64.0
u_retx.desc_tries[*][*],core_clk,64,1.00000,16,0.331,0.00000,0.303,0.432,64.0
u_txsend.current_mac[*],core_clk,48,1.00000,3,0.249,0.00000,0.243,0.325,48.0
u_encap.destination_mac[*],core_clk,48,1.00000,3,0.249,0.00000,0.243,0.328,48.0
u_txsend.slot_mac[*],core_clk,48,1.00000,3,0.249,0.00000,0.243,0.328,48.0
u_window.u_bank0.read_data[*],core_clk,32,0.00000,2,0.167,0.00000,0.163,0.244,32.0
u_reorder_ram.u_bank0.read_data[*],core_clk,32,0.00000,2,0.166,0.00000,0.163,0.236,32.0
u_window.u_bank1.read_data[*],core_clk,32,0.00000,2,0.166,0.00000,0.162,0.248,32.0
u_window.u_bank2.read_data[*],core_clk,32,0.00000,2,0.166,0.00000,0.162,0.239,32.0
u_encap.window_write_data[*],core_clk,32,1.00000,2,0.166,0.00000,0.162,0.231,32.0
u_rxparse.out_data_q[*],core_clk,32,1.00000,2,0.165,0.00000,0.162,0.226,32.0
u_reorder_ram.u_bank1.read_data[*],core_clk,32,0.00000,2,0.165,0.00000,0.162,0.260,32.0
u_window.u_bank3.read_data[*],core_clk,32,0.00000,2,0.165,0.00000,0.161,0.244,32.0
u_rxparse.in_data_q[*],core_clk,32,1.00000,2,0.165,0.00000,0.161,0.235,32.0
u_reorder_ram.u_bank3.read_data[*],core_clk,32,0.00000,2,0.165,0.00000,0.161,0.240,32.0
u_reorder_ram.u_bank2.read_data[*],core_clk,32,0.00000,2,0.164,0.00000,0.161,0.236,32.0
u_rio_tx_out.data_q[*],rio_clk,46,1.00000,3,0.156,0.00000,0.153,0.260,46.0
u_rio_rx_skid.main_data[*],rio_clk,45,1.00000,3,0.153,0.00000,0.150,0.252,45.0
u_rio_rx_skid.skid_data[*],rio_clk,45,1.00000,3,0.153,0.00000,0.149,0.251,45.0
u_retx.desc_sending[*][*],core_clk,32,1.00000,16,0.165,0.00000,0.136,0.201,32.0
u_eth_rx_skid.main_data[*],eth_rx_clk,38,1.00000,3,0.128,0.00000,0.125,0.216,38.0
u_eth_rx_skid.skid_data[*],eth_rx_clk,38,1.00000,3,0.128,0.00000,0.125,0.217,38.0
u_eth_tx_out.data_q[*],eth_tx_clk,37,1.00000,3,0.126,0.00000,0.120,0.245,37.0
u_encap.check_raw[*],core_clk,18,0.00000,2,0.093,0.00000,0.089,0.121,18.0
u_rxparse.stat_event_q[*],core_clk,18,0.00000,2,0.093,0.00000,0.089,0.147,18.0
u_rxparse.check_sum_q[*],core_clk,18,1.00000,2,0.093,0.00000,0.089,0.132,18.0
u_retx.stat_event[*],core_clk,18,0.00000,2,0.093,0.00000,0.089,0.136,18.0
u_encap.stat_event[*],core_clk,18,0.00000,2,0.093,0.00000,0.089,0.139,18.0
u_txsend.stat_event[*],core_clk,18,0.00000,2,0.093,0.00000,0.089,0.131,18.0
u_encap.check_folded[*],core_clk,17,0.00000,2,0.088,0.00000,0.084,0.114,17.0
u_txsend.check_sum[*],core_clk,17,0.00000,2,0.088,0.00000,0.084,0.113,17.0
u_rxparse.stat_skip_count_q[*],core_clk,16,1.00000,1,0.084,0.00000,0.082,0.113,16.0
u_ackq.ack_expired_q[*],core_clk,16,0.00000,1,0.083,0.00000,0.082,0.109,16.0
u_rxparse.distance_q[*],core_clk,16,0.00000,1,0.083,0.00000,0.082,0.126,16.0
u_txsend.slot_check[*],core_clk,16,0.00000,1,0.083,0.00000,0.082,0.109,16.0
u_txsend.current_check[*],core_clk,16,1.00000,1,0.083,0.00000,0.082,0.109,16.0
u_regs.timer_config[*],fab_clk,32,1.00000,2,0.083,0.00000,0.081,0.134,32.0
u_rxparse.check_word_q[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.114,16.0
u_rxparse.end_event_sequence_q[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.124,16.0
u_regs.commit_high[*],fab_clk,32,1.00000,2,0.083,0.00000,0.081,0.134,32.0
u_rxparse.context_expected_q[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.122,16.0
u_retx.oldest_mask[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.111,16.0
u_rxparse.patch_expected_q[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.124,16.0
u_regs.ahb_hrdata[*],fab_clk,32,1.00000,2,0.083,0.00000,0.081,0.158,32.0
u_reorder.engine_expected_q[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.121,16.0
u_rxparse.engine_read_expected_q[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.118,16.0
u_rxparse.event_sequence_q[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.115,16.0
u_retx.event_seq[*],core_clk,16,0.00000,1,0.083,0.00000,0.081,0.120,16.0
u_retx.desc_valid[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.116,16.0
u_retx.desc_replay[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.116,16.0
u_encap.check_sum[*],core_clk,16,0.00000,1,0.083,0.00000,0.081,0.109,16.0
u_reorder.free_expected_q[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.117,16.0
u_reorder.query_sequence_q[*],core_clk,16,0.00000,1,0.083,0.00000,0.081,0.128,16.0
u_ackq.ctl_seq_q[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.127,16.0
u_ackq.read_expected_q[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.115,16.0
u_rxparse.sequence_q[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.116,16.0
u_rxparse.rx_ctl_seq_q[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.110,16.0
u_retx.desc_held[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.113,16.0
u_txsend.current_seq[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.108,16.0
u_encap.held_upper[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.112,16.0
u_encap.sequence_number[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.110,16.0
u_encap.writeback_seq[*],core_clk,16,1.00000,1,0.083,0.00000,0.081,0.114,16.0
u_encap.tail_data[*],core_clk,16,1.00000,1,0.082,0.00000,0.081,0.112,16.0
u_txsend.slot_seq[*],core_clk,16,1.00000,1,0.082,0.00000,0.081,0.109,16.0
u_retx.desc_unsent[*],core_clk,16,1.00000,1,0.082,0.00000,0.081,0.114,16.0
u_retx.desc_sync_held[*],core_clk,16,1.00000,1,0.082,0.00000,0.081,0.112,16.0
u_ackq.resync_owed_q[*],core_clk,16,0.00000,1,0.082,0.00000,0.081,0.111,16.0
u_retx.giveup_next[*],core_clk,16,1.00000,1,0.082,0.00000,0.081,0.111,16.0
u_reorder.compare_hit_q[*],core_clk,16,1.00000,1,0.082,0.00000,0.081,0.130,16.0
u_ackq.ack_due_q[*],core_clk,16,0.00000,1,0.082,0.00000,0.081,0.111,16.0
u_reorder.slot_valid_q[*],core_clk,16,1.00000,1,0.082,0.00000,0.081,0.111,16.0
u_reorder.slot_check_q[*],core_clk,16,1.00000,1,0.082,0.00000,0.081,0.111,16.0
u_reorder.compare_flow_q[*],core_clk,16,1.00000,1,0.082,0.00000,0.081,0.111,16.0
u_reorder.pick_q[*],core_clk,16,0.00000,1,0.082,0.00000,0.081,0.111,16.0
u_ackq.entry_valid_q[*],core_clk,16,0.00000,1,0.082,0.00000,0.081,0.109,16.0
u_reorder.slot_open_q[*],core_clk,16,1.00000,1,0.082,0.00000,0.081,0.109,16.0
u_retx.giveup_seq[*],core_clk,16,1.00000,1,0.082,0.00000,0.081,0.112,16.0
u_retx.giveup_match[*],core_clk,16,1.00000,1,0.082,0.00000,0.081,0.116,16.0
u_ackq.reply_owed_q[*],core_clk,16,0.00000,1,0.082,0.00000,0.080,0.110,16.0
u_retx.giveup_lost[*],core_clk,16,1.00000,1,0.082,0.00000,0.080,0.109,16.0
u_ackq.ack_owed_q[*],core_clk,16,0.00000,1,0.082,0.00000,0.080,0.110,16.0
u_rxparse.previous_q[*],core_clk,16,1.00000,1,0.082,0.00000,0.080,0.114,16.0
u_ackq.nak_owed_q[*],core_clk,16,0.00000,1,0.082,0.00000,0.080,0.110,16.0
u_retx.desc_expired[*],core_clk,16,1.00000,1,0.080,0.00017,0.079,0.111,16.0
u_retx.desc_armed[*],core_clk,16,1.00000,1,0.080,0.00017,0.078,0.120,16.0
u_retx.window_used[*],core_clk,12,1.00000,1,0.062,0.00000,0.060,0.085,12.0
u_txsend.stage_keep[*][*],core_clk,12,0.00000,3,0.063,0.00000,0.057,0.076,12.0
u_txsend.current_address[*],core_clk,11,1.00000,1,0.057,0.00000,0.055,0.076,11.0
u_encap.payload_address[*],core_clk,11,1.00000,1,0.057,0.00000,0.055,0.075,11.0
u_txsend.window_read_address[*],core_clk,11,0.00000,1,0.057,0.00000,0.055,0.077,11.0
u_retx.window_head[*],core_clk,11,1.00000,1,0.057,0.00000,0.055,0.074,11.0
u_txsend.slot_start[*],core_clk,11,1.00000,1,0.057,0.00000,0.055,0.077,11.0
u_encap.packet_start[*],core_clk,11,1.00000,1,0.057,0.00000,0.055,0.076,11.0
u_encap.window_write_address[*],core_clk,11,1.00000,1,0.057,0.00000,0.055,0.079,11.0
u_reorder.read_address_q[*],core_clk,11,1.00000,1,0.057,0.00000,0.055,0.079,11.0
u_reorder.write_address_q[*],core_clk,11,1.00000,1,0.057,0.00000,0.055,0.084,11.0
u_reorder.free_base_q[*],core_clk,11,0.00000,1,0.057,0.00000,0.055,0.077,11.0
u_retx.frame_start[*],core_clk,11,0.00000,1,0.057,0.00000,0.055,0.080,11.0
u_rxparse.length_q[*],core_clk,9,1.00000,1,0.046,0.00000,0.045,0.067,9.0
u_encap.length[*],core_clk,9,1.00000,1,0.046,0.00000,0.045,0.060,9.0
u_regs.ethertype[*],fab_clk,16,1.00000,1,0.041,0.00000,0.041,0.071,16.0
u_regs.ack_holdoff[*],fab_clk,16,1.00000,1,0.041,0.00000,0.041,0.074,16.0
u_txflow.stage2_flow[*],core_clk,8,0.00000,1,0.042,0.00000,0.040,0.058,8.0
u_txflow.stage1_flow[*],core_clk,8,0.00000,1,0.042,0.00000,0.040,0.058,8.0
u_ackq.ctl_flow_q[*],core_clk,8,1.00000,1,0.042,0.00000,0.040,0.055,8.0
u_rxflow.stage1_flow[*],core_clk,8,0.00000,1,0.042,0.00000,0.040,0.055,8.0
u_reorder.free_flow_q[*],core_clk,8,1.00000,1,0.042,0.00000,0.040,0.058,8.0
u_rxflow.stage2_flow[*],core_clk,8,0.00000,1,0.042,0.00000,0.040,0.054,8.0
u_encap.packet_flow[*],core_clk,8,1.00000,1,0.042,0.00000,0.040,0.054,8.0
u_retx.event_flow[*],core_clk,8,0.00000,1,0.042,0.00000,0.040,0.058,8.0
u_txsend.current_flow[*],core_clk,8,1.00000,1,0.042,0.00000,0.040,0.054,8.0
u_rxparse.flow_q[*],core_clk,8,1.00000,1,0.042,0.00000,0.040,0.057,8.0
u_reorder.query_flow_q[*],core_clk,8,0.00000,1,0.042,0.00000,0.040,0.056,8.0
u_rxparse.rx_ctl_flow_q[*],core_clk,8,1.00000,1,0.042,0.00000,0.040,0.055,8.0
u_rxparse.end_event_flow_q[*],core_clk,8,1.00000,1,0.042,0.00000,0.040,0.056,8.0
u_rxparse.event_flow_q[*],core_clk,8,1.00000,1,0.042,0.00000,0.040,0.054,8.0
u_encap.writeback_flow[*],core_clk,8,1.00000,1,0.042,0.00000,0.040,0.055,8.0
u_txsend.slot_flow[*],core_clk,8,1.00000,1,0.042,0.00000,0.040,0.055,8.0
u_reorder.engine_flow_q[*],core_clk,8,1.00000,1,0.041,0.00000,0.040,0.055,8.0
u_retx.commit_entry_match[*],core_clk,8,0.00000,1,0.041,0.00000,0.039,0.059,8.0
u_retx.resync_stale[*],core_clk,8,1.00000,1,0.041,0.00000,0.039,0.057,8.0
u_retx.quiet_timer[*],core_clk,8,1.00000,1,0.041,0.00000,0.039,0.054,8.0
u_retx.resync_skip[*],core_clk,8,1.00000,1,0.041,0.00000,0.039,0.058,8.0
u_retx.resync_pending[*],core_clk,8,1.00000,1,0.041,0.00000,0.039,0.055,8.0
u_retx.giveup_flow[*],core_clk,8,1.00000,1,0.041,0.00000,0.039,0.058,8.0
u_rxflow.clear_index[*],core_clk,8,1.00000,1,0.041,0.00000,0.039,0.054,8.0
u_txflow.clear_index[*],core_clk,8,1.00000,1,0.041,0.00000,0.039,0.054,8.0
u_retx.resync_valid[*],core_clk,8,1.00000,1,0.041,0.00000,0.039,0.058,8.0
u_regs.ack_threshold[*],fab_clk,8,1.00000,1,0.022,0.00000,0.021,0.035,8.0
u_regs.table_flow[*],fab_clk,8,1.00000,1,0.021,0.00000,0.020,0.033,8.0
u_retx.prescale_count[*],core_clk,16,0.00000,1,0.091,1.00008,-0.002,-0.002,-0.0
