category,group,flops,change_max,closed_flops,saving_mw,saving_tree_mw,note
core_clk copies of configuration,u_*.cfg_*,0,0.00000,0,0.000,0.000,no such group in the run
acknowledgment queue sequence fields,u_ackq.reply_sequence_q[*],256,0.00000,256,1.289,1.754,
acknowledgment queue sequence fields,u_ackq.nak_sequence_q[*],256,0.00005,256,1.286,1.738,
tracker resync table,u_retx.resync_seq[*][*],128,0.00000,128,0.645,0.933,
tracker resync table,u_retx.resync_beyond[*][*],128,0.00000,128,0.644,0.872,
tracker resync table,u_retx.resync_next[*][*],128,0.00019,128,0.643,0.875,
tracker resync table,u_retx.resync_flow[*][*],64,0.00009,64,0.311,0.454,
tracker resync table,u_retx.resync_timer[*][*],64,0.00452,64,0.308,0.422,
tracker synchronization vector,u_retx.synced[*],256,0.00009,256,1.282,1.818,
tracker descriptor dynamic fields,u_retx.desc_timer[*][*],128,0.02652,125,0.531,0.816,
tracker descriptor dynamic fields,u_retx.desc_tries[*][*],64,0.00042,64,0.294,0.423,
tracker descriptor dynamic fields,u_retx.desc_sending[*][*],32,0.00056,32,0.135,0.199,
parser frame header,u_rxparse.check_sum_q[*],18,0.00424,18,0.081,0.124,
parser frame header,u_rxparse.patch_expected_q[*],16,0.00000,16,0.081,0.124,
parser frame header,u_rxparse.engine_read_expected_q[*],16,0.00009,16,0.078,0.115,
parser frame header,u_rxparse.end_event_sequence_q[*],16,0.00312,16,0.078,0.121,
parser frame header,u_rxparse.context_expected_q[*],16,0.00326,16,0.077,0.118,
parser frame header,u_rxparse.event_sequence_q[*],16,0.00191,16,0.077,0.111,
parser frame header,u_rxparse.rx_ctl_seq_q[*],16,0.00312,16,0.077,0.106,
parser frame header,u_rxparse.sequence_q[*],16,0.00312,16,0.077,0.113,
parser frame header,u_rxparse.check_word_q[*],16,0.00452,16,0.072,0.105,
parser frame header,u_rxparse.distance_q[*],16,0.00452,16,0.064,0.109,
parser frame header,u_rxparse.length_q[*],9,0.00270,9,0.041,0.063,
parser frame header,u_rxparse.flow_q[*],8,0.00452,8,0.032,0.049,
parser frame header,u_rxparse.end_event_flow_q[*],8,0.00452,8,0.032,0.048,
parser frame header,u_rxparse.rx_ctl_flow_q[*],8,0.00452,8,0.032,0.047,
parser frame header,u_rxparse.event_flow_q[*],8,0.00219,8,0.032,0.046,
encapsulator frame header,u_encap.destination_mac[*],48,0.00005,48,0.241,0.325,
encapsulator frame header,u_encap.check_raw[*],18,0.00457,18,0.083,0.114,
encapsulator frame header,u_encap.check_folded[*],17,0.00457,17,0.078,0.107,
encapsulator frame header,u_encap.writeback_seq[*],16,0.00205,16,0.077,0.110,
encapsulator frame header,u_encap.sequence_number[*],16,0.00200,16,0.077,0.106,
encapsulator frame header,u_encap.check_sum[*],16,0.00457,16,0.074,0.103,
encapsulator frame header,u_encap.tail_data[*],16,0.00158,16,0.073,0.104,
encapsulator frame header,u_encap.packet_start[*],11,0.00210,11,0.047,0.067,
encapsulator frame header,u_encap.length[*],9,0.00154,9,0.040,0.056,
encapsulator frame header,u_encap.packet_flow[*],8,0.00154,8,0.033,0.048,
encapsulator frame header,u_encap.writeback_flow[*],8,0.00154,8,0.033,0.048,
transmit sender queue entries,u_txsend.queue_entry[*][*],296,0.01114,293,1.305,1.804,
fab_clk registers loaded on an access,u_regs.timer_config[*],32,0.00009,32,0.081,0.134,
fab_clk registers loaded on an access,u_regs.ahb_hrdata[*],32,0.00895,32,0.080,0.156,
fab_clk registers loaded on an access,u_regs.commit_high[*],32,0.00746,32,0.078,0.130,
fab_clk registers loaded on an access,u_regs.ack_holdoff[*],16,0.00000,16,0.041,0.074,
fab_clk registers loaded on an access,u_regs.ethertype[*],16,0.00009,16,0.040,0.071,
fab_clk registers loaded on an access,u_regs.ack_threshold[*],8,0.00000,8,0.021,0.035,
fab_clk registers loaded on an access,u_regs.table_flow[*],8,0.00103,8,0.018,0.031,
512x32 read registers,u_reorder_ram.u_bank1.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank2.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank3.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank3.read_data[*],32,0.01473,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank2.read_data[*],32,0.01412,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank0.read_data[*],32,0.02512,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank0.read_data[*],32,0.00098,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank1.read_data[*],32,0.01841,0,0.000,0.000,kept ungated
timers stepping every cycle,u_retx.prescale_count[*],16,0.99914,0,0.000,0.000,kept ungated
others found,u_ackq.ack_timer_q[*],256,0.01305,253,1.269,1.713,
others found,u_ackq.ack_count_q[*],128,0.00326,128,0.641,0.859,
others found,u_ackq.entry_flow_q[*],128,0.00112,128,0.618,0.841,
others found,u_reorder.buffer_data_q[*][*],128,0.00033,128,0.571,0.888,
others found,u_txflow.u_ram.read_data[*],64,0.00382,64,0.317,0.513,
others found,u_rxflow.u_ram.read_data[*],64,0.00513,64,0.316,0.456,
others found,u_regs.table_rdata[*],64,0.00149,64,0.312,0.500,
others found,u_txsend.current_mac[*],48,0.00005,48,0.240,0.322,
others found,u_txsend.slot_mac[*],48,0.00005,48,0.239,0.324,
others found,u_rio_rx_skid.skid_data[*],45,0.00107,45,0.131,0.233,
others found,u_eth_rx_skid.skid_data[*],38,0.00000,38,0.126,0.218,
others found,u_encap.stat_event[*],18,0.00000,18,0.089,0.139,
others found,u_retx.stat_event[*],18,0.00569,18,0.089,0.136,
others found,u_retx.desc_replay[*],16,0.00009,16,0.081,0.116,
others found,u_ackq.resync_owed_q[*],16,0.00000,16,0.081,0.111,
others found,u_retx.giveup_next[*],16,0.00000,16,0.081,0.111,
others found,u_reorder.compare_hit_q[*],16,0.00009,16,0.081,0.130,
others found,u_ackq.ack_due_q[*],16,0.00000,16,0.081,0.111,
others found,u_reorder.slot_check_q[*],16,0.00019,16,0.081,0.111,
others found,u_reorder.pick_q[*],16,0.00019,16,0.081,0.111,
others found,u_reorder.slot_open_q[*],16,0.00009,16,0.081,0.109,
others found,u_retx.giveup_seq[*],16,0.00000,16,0.080,0.112,
others found,u_retx.giveup_match[*],16,0.00000,16,0.080,0.116,
others found,u_retx.giveup_lost[*],16,0.00000,16,0.080,0.109,
others found,u_ackq.nak_owed_q[*],16,0.00009,16,0.080,0.110,
others found,u_ackq.reply_owed_q[*],16,0.00084,16,0.080,0.109,
others found,u_reorder.slot_valid_q[*],16,0.00009,16,0.080,0.111,
others found,u_ackq.ack_expired_q[*],16,0.00331,16,0.080,0.107,
others found,u_reorder.compare_flow_q[*],16,0.00005,16,0.079,0.110,
others found,u_ackq.ack_owed_q[*],16,0.00326,16,0.079,0.108,
others found,u_ackq.entry_valid_q[*],16,0.00419,16,0.079,0.107,
others found,u_retx.desc_held[*],16,0.00019,16,0.079,0.111,
others found,u_retx.desc_sync_held[*],16,0.00019,16,0.078,0.110,
others found,u_ackq.ctl_seq_q[*],16,0.00149,16,0.077,0.123,
others found,u_retx.event_seq[*],16,0.00312,16,0.077,0.117,
others found,u_reorder.engine_expected_q[*],16,0.00014,16,0.077,0.117,
others found,u_reorder.free_expected_q[*],16,0.00196,16,0.077,0.113,
others found,u_txsend.current_seq[*],16,0.00149,16,0.077,0.104,
others found,u_txsend.slot_seq[*],16,0.00149,16,0.077,0.106,
others found,u_ackq.read_expected_q[*],16,0.00140,16,0.077,0.111,
others found,u_reorder.query_sequence_q[*],16,0.00312,16,0.077,0.125,
others found,u_txsend.check_sum[*],17,0.00256,17,0.077,0.105,
others found,u_retx.desc_unsent[*],16,0.00047,16,0.076,0.109,
others found,u_retx.oldest_mask[*],16,0.00042,16,0.075,0.105,
others found,u_txsend.slot_check[*],16,0.00261,16,0.074,0.101,
others found,u_txsend.current_check[*],16,0.00261,16,0.072,0.099,
others found,u_rxparse.stat_skip_count_q[*],16,0.00331,16,0.067,0.097,
others found,u_retx.desc_valid[*],16,0.00047,16,0.065,0.100,
others found,u_retx.desc_armed[*],16,0.00056,16,0.063,0.106,
others found,u_retx.desc_expired[*],16,0.00005,16,0.061,0.093,
others found,u_txsend.stage_keep[*][*],12,0.01394,12,0.057,0.076,
others found,u_reorder.free_base_q[*],11,0.00009,11,0.054,0.077,
others found,u_retx.window_used[*],12,0.00419,12,0.053,0.078,
others found,u_reorder.write_address_q[*],11,0.00140,11,0.051,0.080,
others found,u_reorder.read_address_q[*],11,0.00140,11,0.050,0.074,
others found,u_retx.frame_start[*],11,0.00289,11,0.050,0.075,
others found,u_retx.window_head[*],11,0.00214,11,0.047,0.066,
others found,u_txsend.slot_start[*],11,0.00210,11,0.047,0.068,
others found,u_retx.resync_stale[*],8,0.00000,8,0.039,0.057,
others found,u_retx.resync_skip[*],8,0.00000,8,0.039,0.058,
others found,u_retx.giveup_flow[*],8,0.00000,8,0.039,0.058,
others found,u_retx.commit_entry_match[*],8,0.00037,8,0.039,0.059,
others found,u_retx.resync_pending[*],8,0.00037,8,0.039,0.054,
others found,u_retx.quiet_timer[*],8,0.00144,8,0.039,0.053,
others found,u_txflow.clear_index[*],8,0.01193,8,0.039,0.053,
others found,u_rxflow.clear_index[*],8,0.01193,8,0.039,0.054,
others found,u_retx.resync_valid[*],8,0.00019,8,0.038,0.056,
others found,u_rxflow.stage2_flow[*],8,0.03127,8,0.037,0.051,
others found,u_txflow.stage2_flow[*],8,0.02428,8,0.037,0.055,
others found,u_txflow.stage1_flow[*],8,0.02428,8,0.037,0.054,
others found,u_rxflow.stage1_flow[*],8,0.03127,8,0.037,0.051,
others found,u_reorder.engine_flow_q[*],8,0.00005,8,0.036,0.052,
others found,u_txsend.slot_flow[*],8,0.00266,8,0.033,0.048,
others found,u_ackq.ctl_flow_q[*],8,0.00200,8,0.033,0.047,
others found,u_txsend.current_flow[*],8,0.00266,8,0.033,0.046,
others found,u_reorder.free_flow_q[*],8,0.00219,8,0.032,0.050,
others found,u_retx.event_flow[*],8,0.00452,8,0.032,0.050,
others found,u_reorder.query_flow_q[*],8,0.00452,8,0.032,0.048,
