category,group,flops,change_max,closed_flops,saving_mw,saving_tree_mw,note
core_clk copies of configuration,u_*.cfg_*,0,0.00000,0,0.000,0.000,no such group in the run
acknowledgment queue sequence fields,u_ackq.nak_sequence_q[*],256,0.00000,256,1.288,1.741,
acknowledgment queue sequence fields,u_ackq.reply_sequence_q[*],256,0.00000,256,1.288,1.754,
tracker resync table,u_retx.resync_seq[*][*],128,0.00000,128,0.645,0.933,
tracker resync table,u_retx.resync_next[*][*],128,0.00000,128,0.645,0.877,
tracker resync table,u_retx.resync_beyond[*][*],128,0.00000,128,0.645,0.872,
tracker resync table,u_retx.resync_flow[*][*],64,0.00000,64,0.316,0.460,
tracker resync table,u_retx.resync_timer[*][*],64,0.00000,64,0.316,0.430,
tracker synchronization vector,u_retx.synced[*],256,0.00000,256,1.290,1.827,
tracker descriptor dynamic fields,u_retx.desc_timer[*][*],128,0.01200,126,0.617,0.905,
tracker descriptor dynamic fields,u_retx.desc_tries[*][*],64,0.00000,64,0.303,0.432,
tracker descriptor dynamic fields,u_retx.desc_sending[*][*],32,0.00000,32,0.136,0.201,
parser frame header,u_rxparse.check_sum_q[*],18,0.00000,18,0.089,0.132,
parser frame header,u_rxparse.distance_q[*],16,0.00000,16,0.082,0.126,
parser frame header,u_rxparse.check_word_q[*],16,0.00000,16,0.081,0.114,
parser frame header,u_rxparse.end_event_sequence_q[*],16,0.00000,16,0.081,0.124,
parser frame header,u_rxparse.context_expected_q[*],16,0.00000,16,0.081,0.122,
parser frame header,u_rxparse.patch_expected_q[*],16,0.00000,16,0.081,0.124,
parser frame header,u_rxparse.engine_read_expected_q[*],16,0.00000,16,0.081,0.118,
parser frame header,u_rxparse.event_sequence_q[*],16,0.00000,16,0.081,0.115,
parser frame header,u_rxparse.sequence_q[*],16,0.00000,16,0.081,0.116,
parser frame header,u_rxparse.rx_ctl_seq_q[*],16,0.00000,16,0.081,0.110,
parser frame header,u_rxparse.length_q[*],9,0.00000,9,0.045,0.067,
parser frame header,u_rxparse.flow_q[*],8,0.00000,8,0.040,0.057,
parser frame header,u_rxparse.rx_ctl_flow_q[*],8,0.00000,8,0.040,0.055,
parser frame header,u_rxparse.end_event_flow_q[*],8,0.00000,8,0.040,0.056,
parser frame header,u_rxparse.event_flow_q[*],8,0.00000,8,0.040,0.054,
encapsulator frame header,u_encap.destination_mac[*],48,0.00000,48,0.243,0.328,
encapsulator frame header,u_encap.check_raw[*],18,0.00000,18,0.089,0.121,
encapsulator frame header,u_encap.check_folded[*],17,0.00000,17,0.084,0.114,
encapsulator frame header,u_encap.check_sum[*],16,0.00000,16,0.081,0.109,
encapsulator frame header,u_encap.sequence_number[*],16,0.00000,16,0.081,0.110,
encapsulator frame header,u_encap.writeback_seq[*],16,0.00000,16,0.081,0.114,
encapsulator frame header,u_encap.tail_data[*],16,0.00000,16,0.081,0.112,
encapsulator frame header,u_encap.packet_start[*],11,0.00000,11,0.055,0.076,
encapsulator frame header,u_encap.length[*],9,0.00000,9,0.045,0.060,
encapsulator frame header,u_encap.packet_flow[*],8,0.00000,8,0.040,0.054,
encapsulator frame header,u_encap.writeback_flow[*],8,0.00000,8,0.040,0.055,
transmit sender queue entries,u_txsend.queue_entry[*][*],296,0.00000,296,1.498,2.003,
fab_clk registers loaded on an access,u_regs.timer_config[*],32,0.00000,32,0.081,0.134,
fab_clk registers loaded on an access,u_regs.commit_high[*],32,0.00000,32,0.081,0.134,
fab_clk registers loaded on an access,u_regs.ahb_hrdata[*],32,0.00000,32,0.081,0.158,
fab_clk registers loaded on an access,u_regs.ethertype[*],16,0.00000,16,0.041,0.071,
fab_clk registers loaded on an access,u_regs.ack_holdoff[*],16,0.00000,16,0.041,0.074,
fab_clk registers loaded on an access,u_regs.ack_threshold[*],8,0.00000,8,0.021,0.035,
fab_clk registers loaded on an access,u_regs.table_flow[*],8,0.00000,8,0.020,0.033,
512x32 read registers,u_window.u_bank0.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank0.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank1.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank2.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank1.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank3.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank3.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank2.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
timers stepping every cycle,u_retx.prescale_count[*],16,1.00008,0,0.000,0.000,kept ungated
others found,u_ackq.ack_timer_q[*],256,0.00000,256,1.288,1.738,
others found,u_reorder.buffer_data_q[*][*],128,0.00000,128,0.652,0.969,
others found,u_ackq.entry_flow_q[*],128,0.00000,128,0.647,0.869,
others found,u_ackq.ack_count_q[*],128,0.00000,128,0.645,0.864,
others found,u_txsend.stage_data[*][*],96,0.00000,96,0.486,0.671,
others found,u_rxflow.u_ram.read_data[*],64,0.00000,64,0.325,0.466,
others found,u_txflow.u_ram.read_data[*],64,0.00000,64,0.324,0.522,
others found,u_regs.table_rdata[*],64,0.00000,64,0.324,0.512,
others found,u_txsend.current_mac[*],48,0.00000,48,0.243,0.325,
others found,u_txsend.slot_mac[*],48,0.00000,48,0.243,0.328,
others found,u_encap.window_write_data[*],32,0.00000,32,0.162,0.231,
others found,u_rxparse.out_data_q[*],32,0.00000,32,0.162,0.226,
others found,u_rxparse.in_data_q[*],32,0.00000,32,0.161,0.235,
others found,u_rio_tx_out.data_q[*],46,0.00000,46,0.153,0.260,
others found,u_rio_rx_skid.main_data[*],45,0.00000,45,0.150,0.252,
others found,u_rio_rx_skid.skid_data[*],45,0.00000,45,0.149,0.251,
others found,u_eth_rx_skid.main_data[*],38,0.00000,38,0.125,0.216,
others found,u_eth_rx_skid.skid_data[*],38,0.00000,38,0.125,0.217,
others found,u_eth_tx_out.data_q[*],37,0.00000,37,0.120,0.245,
others found,u_rxparse.stat_event_q[*],18,0.00000,18,0.089,0.147,
others found,u_retx.stat_event[*],18,0.00000,18,0.089,0.136,
others found,u_encap.stat_event[*],18,0.00000,18,0.089,0.139,
others found,u_txsend.stat_event[*],18,0.00000,18,0.089,0.131,
others found,u_txsend.check_sum[*],17,0.00000,17,0.084,0.113,
others found,u_rxparse.stat_skip_count_q[*],16,0.00000,16,0.082,0.113,
others found,u_ackq.ack_expired_q[*],16,0.00000,16,0.082,0.109,
others found,u_txsend.slot_check[*],16,0.00000,16,0.082,0.109,
others found,u_txsend.current_check[*],16,0.00000,16,0.082,0.109,
others found,u_retx.oldest_mask[*],16,0.00000,16,0.081,0.111,
others found,u_reorder.engine_expected_q[*],16,0.00000,16,0.081,0.121,
others found,u_retx.event_seq[*],16,0.00000,16,0.081,0.120,
others found,u_retx.desc_valid[*],16,0.00000,16,0.081,0.116,
others found,u_retx.desc_replay[*],16,0.00000,16,0.081,0.116,
others found,u_reorder.free_expected_q[*],16,0.00000,16,0.081,0.117,
others found,u_reorder.query_sequence_q[*],16,0.00000,16,0.081,0.128,
others found,u_ackq.ctl_seq_q[*],16,0.00000,16,0.081,0.127,
others found,u_ackq.read_expected_q[*],16,0.00000,16,0.081,0.115,
others found,u_retx.desc_held[*],16,0.00000,16,0.081,0.113,
others found,u_txsend.current_seq[*],16,0.00000,16,0.081,0.108,
others found,u_encap.held_upper[*],16,0.00000,16,0.081,0.112,
others found,u_txsend.slot_seq[*],16,0.00000,16,0.081,0.109,
others found,u_retx.desc_unsent[*],16,0.00000,16,0.081,0.114,
others found,u_retx.desc_sync_held[*],16,0.00000,16,0.081,0.112,
others found,u_ackq.resync_owed_q[*],16,0.00000,16,0.081,0.111,
others found,u_retx.giveup_next[*],16,0.00000,16,0.081,0.111,
others found,u_reorder.compare_hit_q[*],16,0.00000,16,0.081,0.130,
others found,u_ackq.ack_due_q[*],16,0.00000,16,0.081,0.111,
others found,u_reorder.slot_valid_q[*],16,0.00000,16,0.081,0.111,
others found,u_reorder.slot_check_q[*],16,0.00000,16,0.081,0.111,
others found,u_reorder.compare_flow_q[*],16,0.00000,16,0.081,0.111,
others found,u_reorder.pick_q[*],16,0.00000,16,0.081,0.111,
others found,u_ackq.entry_valid_q[*],16,0.00000,16,0.081,0.109,
others found,u_reorder.slot_open_q[*],16,0.00000,16,0.081,0.109,
others found,u_retx.giveup_seq[*],16,0.00000,16,0.081,0.112,
others found,u_retx.giveup_match[*],16,0.00000,16,0.081,0.116,
others found,u_ackq.reply_owed_q[*],16,0.00000,16,0.080,0.110,
others found,u_retx.giveup_lost[*],16,0.00000,16,0.080,0.109,
others found,u_ackq.ack_owed_q[*],16,0.00000,16,0.080,0.110,
others found,u_rxparse.previous_q[*],16,0.00000,16,0.080,0.114,
others found,u_ackq.nak_owed_q[*],16,0.00000,16,0.080,0.110,
others found,u_retx.desc_expired[*],16,0.00017,16,0.079,0.111,
others found,u_retx.desc_armed[*],16,0.00017,16,0.078,0.120,
others found,u_retx.window_used[*],12,0.00000,12,0.060,0.085,
others found,u_txsend.stage_keep[*][*],12,0.00000,12,0.057,0.076,
others found,u_txsend.current_address[*],11,0.00000,11,0.055,0.076,
others found,u_encap.payload_address[*],11,0.00000,11,0.055,0.075,
others found,u_txsend.window_read_address[*],11,0.00000,11,0.055,0.077,
others found,u_retx.window_head[*],11,0.00000,11,0.055,0.074,
others found,u_txsend.slot_start[*],11,0.00000,11,0.055,0.077,
others found,u_encap.window_write_address[*],11,0.00000,11,0.055,0.079,
others found,u_reorder.read_address_q[*],11,0.00000,11,0.055,0.079,
others found,u_reorder.write_address_q[*],11,0.00000,11,0.055,0.084,
others found,u_reorder.free_base_q[*],11,0.00000,11,0.055,0.077,
others found,u_retx.frame_start[*],11,0.00000,11,0.055,0.080,
others found,u_txflow.stage2_flow[*],8,0.00000,8,0.040,0.058,
others found,u_txflow.stage1_flow[*],8,0.00000,8,0.040,0.058,
others found,u_ackq.ctl_flow_q[*],8,0.00000,8,0.040,0.055,
others found,u_rxflow.stage1_flow[*],8,0.00000,8,0.040,0.055,
others found,u_reorder.free_flow_q[*],8,0.00000,8,0.040,0.058,
others found,u_rxflow.stage2_flow[*],8,0.00000,8,0.040,0.054,
others found,u_retx.event_flow[*],8,0.00000,8,0.040,0.058,
others found,u_txsend.current_flow[*],8,0.00000,8,0.040,0.054,
others found,u_reorder.query_flow_q[*],8,0.00000,8,0.040,0.056,
others found,u_txsend.slot_flow[*],8,0.00000,8,0.040,0.055,
others found,u_reorder.engine_flow_q[*],8,0.00000,8,0.040,0.055,
others found,u_retx.commit_entry_match[*],8,0.00000,8,0.039,0.059,
others found,u_retx.resync_stale[*],8,0.00000,8,0.039,0.057,
others found,u_retx.quiet_timer[*],8,0.00000,8,0.039,0.054,
others found,u_retx.resync_skip[*],8,0.00000,8,0.039,0.058,
others found,u_retx.resync_pending[*],8,0.00000,8,0.039,0.055,
others found,u_retx.giveup_flow[*],8,0.00000,8,0.039,0.058,
others found,u_rxflow.clear_index[*],8,0.00000,8,0.039,0.054,
others found,u_txflow.clear_index[*],8,0.00000,8,0.039,0.054,
others found,u_retx.resync_valid[*],8,0.00000,8,0.039,0.058,
