category,group,flops,change_max,closed_flops,saving_mw,saving_tree_mw,note
core_clk copies of configuration,u_*.cfg_*,0,0.00000,0,0.000,0.000,no such group in the run
acknowledgment queue sequence fields,u_ackq.nak_sequence_q[*],256,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
acknowledgment queue sequence fields,u_ackq.reply_sequence_q[*],256,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
tracker resync table,u_retx.resync_next[*][*],128,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
tracker resync table,u_retx.resync_beyond[*][*],128,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
tracker resync table,u_retx.resync_seq[*][*],128,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
tracker resync table,u_retx.resync_timer[*][*],64,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
tracker resync table,u_retx.resync_flow[*][*],64,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
tracker synchronization vector,u_retx.synced[*],256,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
tracker descriptor dynamic fields,u_retx.desc_timer[*][*],128,0.01033,0,0.000,0.000,"gated already, or under 8 flops"
tracker descriptor dynamic fields,u_retx.desc_tries[*][*],64,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
tracker descriptor dynamic fields,u_retx.desc_sending[*][*],32,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.check_sum_q[*],18,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.distance_q[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.check_word_q[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.sequence_q[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.end_event_sequence_q[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.event_sequence_q[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.context_expected_q[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.patch_expected_q[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.engine_read_expected_q[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.rx_ctl_seq_q[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.length_q[*],9,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.event_flow_q[*],8,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.end_event_flow_q[*],8,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.flow_q[*],8,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
parser frame header,u_rxparse.rx_ctl_flow_q[*],8,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.destination_mac[*],48,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.check_raw[*],18,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.check_folded[*],17,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.check_sum[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.sequence_number[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.writeback_seq[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.tail_data[*],16,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.packet_start[*],11,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.length[*],9,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.packet_flow[*],8,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
encapsulator frame header,u_encap.writeback_flow[*],8,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
transmit sender queue entries,u_txsend.queue_entry[*][*],296,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
fab_clk registers loaded on an access,u_regs.timer_config[*],32,0.00000,32,0.092,0.179,
fab_clk registers loaded on an access,u_regs.ethertype[*],16,0.00000,16,0.045,0.084,
fab_clk registers loaded on an access,u_regs.ack_holdoff[*],16,0.00000,16,0.045,0.075,
fab_clk registers loaded on an access,u_regs.ack_threshold[*],8,0.00000,8,0.022,0.038,
fab_clk registers loaded on an access,u_regs.ahb_hrdata[*],32,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
fab_clk registers loaded on an access,u_regs.commit_high[*],32,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
fab_clk registers loaded on an access,u_regs.table_flow[*],8,0.00000,0,0.000,0.000,"gated already, or under 8 flops"
512x32 read registers,u_window.u_bank2.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank0.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank1.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank0.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank2.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_window.u_bank3.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank1.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
512x32 read registers,u_reorder_ram.u_bank3.read_data[*],32,0.00000,0,0.000,0.000,kept ungated
timers stepping every cycle,u_retx.prescale_count[*],16,1.00000,0,0.000,0.000,kept ungated
others found,u_txflow.u_ram.read_data[*],64,0.00000,64,0.359,0.547,
others found,u_rxflow.u_ram.read_data[*],64,0.00000,64,0.359,0.568,
others found,u_rio_tx_out.data_q[*],46,0.00000,46,0.152,0.271,
others found,u_rio_rx_skid.skid_data[*],45,0.00000,45,0.149,0.231,
others found,u_rio_rx_skid.main_data[*],45,0.00000,45,0.149,0.232,
others found,u_eth_rx_skid.main_data[*],38,0.00000,38,0.125,0.193,
others found,u_eth_rx_skid.skid_data[*],38,0.00000,38,0.125,0.192,
others found,u_eth_tx_out.data_q[*],37,0.00000,37,0.120,0.245,
others found,u_retx.stat_event[*],18,0.00000,18,0.099,0.155,
others found,u_encap.stat_event[*],18,0.00000,18,0.099,0.155,
others found,u_rxparse.stat_event_q[*],18,0.00000,18,0.099,0.154,
others found,u_txsend.stat_event[*],18,0.00000,18,0.099,0.158,
others found,u_retx.oldest_mask[*],16,0.00000,16,0.090,0.127,
others found,u_retx.window_used[*],12,0.00000,12,0.067,0.096,
others found,u_txsend.current_address[*],11,0.00000,11,0.061,0.090,
others found,u_txsend.window_read_address[*],11,0.00000,11,0.061,0.089,
others found,u_retx.window_head[*],11,0.00000,11,0.061,0.092,
others found,u_retx.frame_start[*],11,0.00000,11,0.061,0.088,
others found,u_rxflow.stage1_flow[*],8,0.00000,8,0.044,0.064,
others found,u_txflow.stage1_flow[*],8,0.00000,8,0.044,0.067,
others found,u_retx.quiet_timer[*],8,0.00000,8,0.044,0.067,
others found,u_retx.commit_entry_match[*],8,0.00000,8,0.044,0.080,
