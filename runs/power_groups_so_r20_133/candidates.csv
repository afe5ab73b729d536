category,group,flops,change_max,closed_flops,saving_mw,saving_tree_mw,note
core_clk copies of configuration,u_*.cfg_*,0,0.00000,0,0.000,0.000,no such group in the run
acknowledgment queue sequence fields,u_ackq.reply_sequence_q[*],256,0.00000,256,1.432,1.949,
acknowledgment queue sequence fields,u_ackq.nak_sequence_q[*],256,0.00004,256,1.430,1.933,
tracker resync table,u_retx.resync_seq[*][*],128,0.00000,128,0.717,1.037,
tracker resync table,u_retx.resync_beyond[*][*],128,0.00000,128,0.716,0.969,
tracker resync table,u_retx.resync_next[*][*],128,0.00013,128,0.714,0.973,
tracker resync table,u_retx.resync_flow[*][*],64,0.00008,64,0.346,0.506,
tracker resync table,u_retx.resync_timer[*][*],64,0.00326,64,0.344,0.471,
tracker synchronization vector,u_retx.synced[*],256,0.00008,256,1.425,2.021,
tracker descriptor dynamic fields,u_retx.desc_timer[*][*],128,0.02883,124,0.584,0.899,
tracker descriptor dynamic fields,u_retx.desc_tries[*][*],64,0.00038,64,0.327,0.470,
tracker descriptor dynamic fields,u_retx.desc_sending[*][*],32,0.00051,32,0.150,0.221,
parser frame header,u_rxparse.check_sum_q[*],18,0.00389,18,0.091,0.138,
parser frame header,u_rxparse.patch_expected_q[*],16,0.00000,16,0.090,0.137,
parser frame header,u_rxparse.engine_read_expected_q[*],16,0.00008,16,0.089,0.130,
parser frame header,u_rxparse.end_event_sequence_q[*],16,0.00296,16,0.086,0.134,
parser frame header,u_rxparse.rx_ctl_seq_q[*],16,0.00296,16,0.086,0.118,
parser frame header,u_rxparse.event_sequence_q[*],16,0.00195,16,0.086,0.123,
parser frame header,u_rxparse.sequence_q[*],16,0.00296,16,0.086,0.125,
parser frame header,u_rxparse.context_expected_q[*],16,0.00402,16,0.085,0.130,
parser frame header,u_rxparse.check_word_q[*],16,0.00381,16,0.083,0.119,
parser frame header,u_rxparse.distance_q[*],16,0.00444,16,0.072,0.121,
parser frame header,u_rxparse.length_q[*],9,0.00313,9,0.045,0.070,
parser frame header,u_rxparse.flow_q[*],8,0.00381,8,0.039,0.057,
parser frame header,u_rxparse.end_event_flow_q[*],8,0.00381,8,0.038,0.056,
parser frame header,u_rxparse.rx_ctl_flow_q[*],8,0.00381,8,0.038,0.055,
parser frame header,u_rxparse.event_flow_q[*],8,0.00203,8,0.038,0.054,
encapsulator frame header,u_encap.destination_mac[*],48,0.00004,48,0.268,0.362,
encapsulator frame header,u_encap.check_raw[*],18,0.00440,18,0.090,0.126,
encapsulator frame header,u_encap.check_folded[*],17,0.00440,17,0.085,0.118,
encapsulator frame header,u_encap.sequence_number[*],16,0.00169,16,0.085,0.118,
encapsulator frame header,u_encap.writeback_seq[*],16,0.00169,16,0.085,0.122,
encapsulator frame header,u_encap.tail_data[*],16,0.00152,16,0.085,0.120,
encapsulator frame header,u_encap.check_sum[*],16,0.00440,16,0.081,0.113,
encapsulator frame header,u_encap.packet_start[*],11,0.00199,11,0.051,0.074,
encapsulator frame header,u_encap.length[*],9,0.00182,9,0.043,0.061,
encapsulator frame header,u_encap.packet_flow[*],8,0.00152,8,0.038,0.054,
encapsulator frame header,u_encap.writeback_flow[*],8,0.00152,8,0.038,0.054,
transmit sender queue entries,u_txsend.queue_entry[*][*],296,0.01096,293,1.427,1.981,
fab_clk registers loaded on an access,u_regs.timer_config[*],32,0.00008,32,0.090,0.149,
fab_clk registers loaded on an access,u_regs.ahb_hrdata[*],32,0.00762,32,0.089,0.174,
fab_clk registers loaded on an access,u_regs.commit_high[*],32,0.00677,32,0.086,0.145,
fab_clk registers loaded on an access,u_regs.ack_holdoff[*],16,0.00000,16,0.045,0.082,
fab_clk registers loaded on an access,u_regs.ethertype[*],16,0.00008,16,0.045,0.079,
fab_clk registers loaded on an access,u_regs.ack_threshold[*],8,0.00000,8,0.023,0.039,
fab_clk registers loaded on an access,u_regs.table_flow[*],8,0.00093,8,0.021,0.035,
512x32 read registers,u_reorder_ram.u_bank1.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank2.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank3.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank3.read_data[*],32,0.01219,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank0.read_data[*],32,0.00267,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank2.read_data[*],32,0.01587,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank0.read_data[*],32,0.02298,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank1.read_data[*],32,0.01951,0,0.000,0.000,kept ungated
timers stepping every cycle,u_retx.prescale_count[*],16,0.99922,0,0.000,0.000,kept ungated
others found,u_ackq.ack_timer_q[*],256,0.01456,252,1.408,1.900,
others found,u_ackq.ack_count_q[*],128,0.00364,128,0.712,0.955,
others found,u_ackq.entry_flow_q[*],128,0.00127,128,0.700,0.947,
others found,u_reorder.buffer_data_q[*][*],128,0.00080,128,0.669,1.020,
others found,u_txflow.u_ram.read_data[*],64,0.00406,64,0.351,0.570,
others found,u_rxflow.u_ram.read_data[*],64,0.00542,64,0.350,0.507,
others found,u_regs.table_rdata[*],64,0.00135,64,0.349,0.558,
others found,u_txsend.current_mac[*],48,0.00004,48,0.267,0.358,
others found,u_txsend.slot_mac[*],48,0.00004,48,0.266,0.361,
others found,u_rio_rx_skid.skid_data[*],45,0.00058,45,0.133,0.234,
others found,u_eth_rx_skid.skid_data[*],38,0.00000,38,0.126,0.218,
others found,u_retx.stat_event[*],18,0.00542,18,0.099,0.151,
others found,u_encap.stat_event[*],18,0.00000,18,0.099,0.154,
others found,u_retx.desc_replay[*],16,0.00008,16,0.090,0.129,
others found,u_ackq.resync_owed_q[*],16,0.00000,16,0.090,0.124,
others found,u_retx.giveup_next[*],16,0.00000,16,0.090,0.124,
others found,u_ackq.ack_due_q[*],16,0.00008,16,0.090,0.123,
others found,u_reorder.compare_hit_q[*],16,0.00008,16,0.090,0.144,
others found,u_retx.giveup_match[*],16,0.00000,16,0.089,0.129,
others found,u_retx.giveup_seq[*],16,0.00000,16,0.089,0.124,
others found,u_reorder.pick_q[*],16,0.00017,16,0.089,0.123,
others found,u_reorder.slot_open_q[*],16,0.00008,16,0.089,0.121,
others found,u_reorder.slot_check_q[*],16,0.00017,16,0.089,0.123,
others found,u_retx.giveup_lost[*],16,0.00000,16,0.089,0.121,
others found,u_ackq.nak_owed_q[*],16,0.00008,16,0.089,0.122,
others found,u_ackq.reply_owed_q[*],16,0.00051,16,0.089,0.122,
others found,u_reorder.slot_valid_q[*],16,0.00008,16,0.089,0.123,
others found,u_ackq.ack_expired_q[*],16,0.00360,16,0.089,0.119,
others found,u_retx.desc_held[*],16,0.00008,16,0.088,0.125,
others found,u_reorder.compare_flow_q[*],16,0.00008,16,0.088,0.122,
others found,u_retx.desc_sync_held[*],16,0.00008,16,0.088,0.123,
others found,u_reorder.engine_expected_q[*],16,0.00017,16,0.088,0.132,
others found,u_ackq.ack_owed_q[*],16,0.00364,16,0.088,0.120,
others found,u_ackq.entry_valid_q[*],16,0.00423,16,0.088,0.119,
others found,u_txsend.check_sum[*],17,0.00212,17,0.086,0.118,
others found,u_retx.desc_unsent[*],16,0.00042,16,0.086,0.123,
others found,u_retx.event_seq[*],16,0.00296,16,0.086,0.129,
others found,u_ackq.ctl_seq_q[*],16,0.00169,16,0.086,0.137,
others found,u_txsend.current_seq[*],16,0.00169,16,0.086,0.116,
others found,u_txsend.slot_seq[*],16,0.00169,16,0.086,0.117,
others found,u_reorder.query_sequence_q[*],16,0.00296,16,0.085,0.138,
others found,u_reorder.free_expected_q[*],16,0.00182,16,0.085,0.125,
others found,u_ackq.read_expected_q[*],16,0.00165,16,0.085,0.123,
others found,u_txsend.slot_check[*],16,0.00216,16,0.083,0.113,
others found,u_txsend.current_check[*],16,0.00207,16,0.081,0.112,
others found,u_retx.oldest_mask[*],16,0.00038,16,0.081,0.114,
others found,u_rxparse.stat_skip_count_q[*],16,0.00351,16,0.075,0.109,
others found,u_retx.desc_valid[*],16,0.00042,16,0.074,0.113,
others found,u_retx.desc_armed[*],16,0.00051,16,0.069,0.116,
others found,u_retx.desc_expired[*],16,0.00021,16,0.067,0.104,
others found,u_txsend.stage_keep[*][*],12,0.01249,12,0.063,0.084,
others found,u_reorder.free_base_q[*],11,0.00008,11,0.061,0.085,
others found,u_reorder.write_address_q[*],11,0.00461,11,0.058,0.090,
others found,u_reorder.read_address_q[*],11,0.00461,11,0.058,0.084,
others found,u_retx.window_used[*],12,0.00398,12,0.058,0.085,
others found,u_retx.frame_start[*],11,0.00279,11,0.056,0.083,
others found,u_txsend.slot_start[*],11,0.00182,11,0.051,0.075,
others found,u_retx.window_head[*],11,0.00199,11,0.051,0.072,
others found,u_retx.resync_stale[*],8,0.00000,8,0.044,0.063,
others found,u_retx.resync_skip[*],8,0.00000,8,0.044,0.064,
others found,u_retx.commit_entry_match[*],8,0.00034,8,0.044,0.065,
others found,u_retx.giveup_flow[*],8,0.00000,8,0.044,0.064,
others found,u_retx.resync_pending[*],8,0.00025,8,0.044,0.061,
others found,u_retx.quiet_timer[*],8,0.00131,8,0.043,0.059,
others found,u_txflow.clear_index[*],8,0.01084,8,0.043,0.059,
others found,u_rxflow.clear_index[*],8,0.01084,8,0.043,0.060,
others found,u_retx.resync_valid[*],8,0.00017,8,0.043,0.063,
others found,u_rxflow.stage2_flow[*],8,0.02662,8,0.041,0.057,
others found,u_txflow.stage2_flow[*],8,0.02095,8,0.041,0.061,
others found,u_rxflow.stage1_flow[*],8,0.02662,8,0.041,0.057,
others found,u_txflow.stage1_flow[*],8,0.02095,8,0.041,0.061,
others found,u_reorder.free_flow_q[*],8,0.00195,8,0.038,0.058,
others found,u_retx.event_flow[*],8,0.00381,8,0.038,0.058,
others found,u_reorder.query_flow_q[*],8,0.00381,8,0.038,0.056,
others found,u_ackq.ctl_flow_q[*],8,0.00195,8,0.038,0.054,
others found,u_reorder.engine_flow_q[*],8,0.00004,8,0.038,0.055,
others found,u_txsend.slot_flow[*],8,0.00229,8,0.037,0.055,
others found,u_txsend.current_flow[*],8,0.00229,8,0.037,0.052,
