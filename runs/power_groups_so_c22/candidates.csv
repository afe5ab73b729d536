category,group,flops,change_max,closed_flops,saving_mw,saving_tree_mw,note
core_clk copies of configuration,u_*.cfg_*,0,0.00000,0,0.000,0.000,no such group in the run
acknowledgment queue sequence fields,u_ackq.reply_sequence_q[*],256,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
acknowledgment queue sequence fields,u_ackq.nak_sequence_q[*],256,0.00005,0,0.000,0.000,"gated already, or under 8 flops"
tracker resync table,u_retx.resync_timer[*][*],64,0.00452,0,0.000,0.000,"gated already, or under 8 flops"
tracker resync table,u_retx.resync_next[*][*],128,0.00019,0,0.000,0.000,"gated already, or under 8 flops"
tracker resync table,u_retx.resync_seq[*][*],128,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
tracker resync table,u_retx.resync_beyond[*][*],128,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
tracker resync table,u_retx.resync_flow[*][*],64,0.00009,0,0.000,0.000,"gated already, or under 8 flops"
tracker synchronization vector,u_retx.synced[*],256,0.00009,0,0.000,0.000,"gated already, or under 8 flops"
tracker descriptor dynamic fields,u_retx.desc_timer[*][*],128,0.02652,0,0.000,0.000,"gated already, or under 8 flops"
tracker descriptor dynamic fields,u_retx.desc_tries[*][*],64,0.00042,0,0.000,0.000,"gated already, or under 8 flops"
tracker descriptor dynamic fields,u_retx.desc_sending[*][*],32,0.00056,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.distance_q[*],16,0.00452,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.check_sum_q[*],18,0.00424,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.check_word_q[*],16,0.00452,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.length_q[*],9,0.00270,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.sequence_q[*],16,0.00312,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.end_event_sequence_q[*],16,0.00312,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.rx_ctl_seq_q[*],16,0.00312,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.context_expected_q[*],16,0.00326,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.patch_expected_q[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.rx_ctl_flow_q[*],8,0.00452,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.flow_q[*],8,0.00452,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.end_event_flow_q[*],8,0.00452,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.event_sequence_q[*],16,0.00191,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.event_flow_q[*],8,0.00219,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.engine_read_expected_q[*],16,0.00009,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.tail_data[*],16,0.00158,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.check_sum[*],16,0.00457,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.destination_mac[*],48,0.00005,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.check_folded[*],17,0.00457,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.check_raw[*],18,0.00457,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.packet_start[*],11,0.00210,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.length[*],9,0.00154,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.writeback_seq[*],16,0.00205,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.sequence_number[*],16,0.00200,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.writeback_flow[*],8,0.00154,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.packet_flow[*],8,0.00154,0,0.000,0.000,"gated already, or under 8 flops"
transmit sender queue entries,u_txsend.queue_entry[*][*],296,0.01114,0,0.000,0.000,"gated already, or under 8 flops"
fab_clk registers loaded on an access,u_regs.timer_config[*],32,0.00009,32,0.081,0.145,
fab_clk registers loaded on an access,u_regs.ack_holdoff[*],16,0.00000,16,0.041,0.071,
fab_clk registers loaded on an access,u_regs.ethertype[*],16,0.00009,16,0.040,0.077,
fab_clk registers loaded on an access,u_regs.ack_threshold[*],8,0.00000,8,0.021,0.036,
fab_clk registers loaded on an access,u_regs.ahb_hrdata[*],32,0.00895,0,0.000,0.000,"gated already, or under 8 flops"
fab_clk registers loaded on an access,u_regs.commit_high[*],32,0.00746,0,0.000,0.000,"gated already, or under 8 flops"
fab_clk registers loaded on an access,u_regs.table_flow[*],8,0.00103,0,0.000,0.000,"gated already, or under 8 flops"
512x32 read registers,u_reorder_ram.u_bank1.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank1.read_data[*],32,0.02843,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank0.read_data[*],32,0.04339,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank0.read_data[*],32,0.00098,0,0.000,0.000,kept ungated
timers stepping every cycle,u_retx.prescale_count[*],16,0.99914,0,0.000,0.000,kept ungated
others found,u_txflow.u_ram.read_data[*],64,0.00382,64,0.315,0.491,
others found,u_rxflow.u_ram.read_data[*],64,0.00513,64,0.313,0.500,
others found,u_rio_rx_skid.skid_data[*],45,0.00107,45,0.132,0.216,
others found,u_eth_rx_skid.skid_data[*],38,0.00000,38,0.126,0.202,
others found,u_encap.stat_event[*],18,0.00000,18,0.089,0.138,
others found,u_retx.stat_event[*],18,0.00569,18,0.088,0.136,
others found,u_retx.oldest_mask[*],16,0.00042,16,0.075,0.111,
others found,u_retx.window_used[*],12,0.00419,12,0.053,0.081,
others found,u_retx.frame_start[*],11,0.00289,11,0.050,0.079,
others found,u_retx.window_head[*],11,0.00214,11,0.047,0.071,
others found,u_retx.commit_entry_match[*],8,0.00037,8,0.039,0.071,
others found,u_retx.quiet_timer[*],8,0.00144,8,0.039,0.057,
others found,u_rxflow.stage1_flow[*],8,0.03127,8,0.037,0.056,
others found,u_txflow.stage1_flow[*],8,0.02428,8,0.037,0.054,
