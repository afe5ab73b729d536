registers,gate_cells,clock,gates,flops,duty_mean,duty_max,gate_uw,open_mean
"u_ackq.ack_count_q[*], u_ackq.ack_due_q[*], u_ackq.ack_owed_q[*], u_ackq.entry_flow_q[*], u_ackq.entry_valid_q[*], u_ackq.nak_owed_q[*], u_ackq.nak_sequence_q[*], u_ackq.reply_owed_q[*], u_ackq.reply_sequence_q[*], u_ackq.resync_owed_q[*]",u_ackq.g_entry[*].u_entry_gate.u_cell,core_clk,16,864,0.00000,0.00000,2.00,0.0000
u_rio_tx_fifo.g_entry[*].body[*],u_rio_tx_fifo.g_entry[*].u_body_gate.u_cell,core_clk,16,704,0.00000,0.00000,2.00,0.0000
"u_retx.g_entry[*].flow_q[*], u_retx.g_entry[*].seq_q[*], u_retx.g_entry[*].start_q[*], u_retx.g_entry[*].tail_q[*], u_retx.g_entry[*].words_q[*]",u_retx.g_entry[*].u_gate.u_cell,core_clk,16,704,0.00000,0.00000,2.00,0.0000
"u_rio_rx_fifo.g_entry[*].body[*], u_rio_rx_fifo.g_entry[*].flag[*]",u_rio_rx_fifo.g_entry[*].u_body_gate.u_cell,rio_clk,15,675,0.00000,0.00000,1.17,0.0000
"u_eth_rx_fifo.g_entry[*].body[*], u_eth_rx_fifo.g_entry[*].flag[*]",u_eth_rx_fifo.g_entry[*].u_body_gate.u_cell,eth_rx_clk,16,608,0.00000,0.00000,1.18,0.0000
"u_eth_tx_fifo.g_entry[*].body[*], u_eth_tx_fifo.g_entry[*].flag[*]",u_eth_tx_fifo.g_entry[*].u_body_gate.u_cell,core_clk,16,592,0.00000,0.00000,2.00,0.0000
u_regs.g_counter[*].count[*],u_regs.g_counter[*].u_gate.u_cell,core_clk,18,576,0.00000,0.00000,2.00,0.0000
"u_reorder.g_slot[*].flow_q[*], u_reorder.g_slot[*].length_q[*], u_reorder.g_slot[*].sequence_q[*]",u_reorder.g_slot[*].u_tag_gate.u_cell,core_clk,16,528,0.00000,0.00000,2.00,0.0000
"u_retx.resync_beyond[*][*], u_retx.resync_flow[*][*], u_retx.resync_next[*][*], u_retx.resync_seq[*][*]",u_retx.g_resync[*].u_field_gate.u_cell,core_clk,8,448,0.00000,0.00000,2.00,0.0000
"u_retx.desc_armed[*], u_retx.desc_expired[*], u_retx.desc_held[*], u_retx.desc_replay[*], u_retx.desc_sending[*][*], u_retx.desc_sync_held[*], u_retx.desc_timer[*][*], u_retx.desc_tries[*][*], u_retx.desc_unsent[*], u_retx.desc_valid[*]",u_retx.g_dynamic[*].u_dynamic_gate.u_cell,core_clk,16,336,0.06258,0.06267,2.73,0.0626
"u_ackq.ack_expired_q[*], u_ackq.ack_timer_q[*]",u_ackq.g_timer[*].u_timer_gate.u_cell,core_clk,16,272,0.00000,0.00000,1.99,0.0000
u_txsend.queue_entry[*][*],u_txsend.g_queue[*].u_entry_gate.u_cell,core_clk,7,259,0.00000,0.00000,2.00,0.0000
u_retx.synced[*],u_retx.g_synced[*].u_word_gate.u_cell,core_clk,8,256,0.00000,0.00000,1.98,0.0000
u_regs.g_flow_enable[*].enable_bits[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,7,224,0.00000,0.00000,1.00,0.0000
"u_reorder.buffer_data_q[*], u_reorder.buffer_last_q[*]",u_reorder.g_buffer[*].u_entry_gate.u_cell,core_clk,4,132,0.00000,0.00000,1.98,0.0000
"u_txsend.stage_data[*][*], u_txsend.stage_keep[*][*]",u_txsend.g_stage[*].u_stage_gate.u_cell,core_clk,3,108,0.00000,0.00000,1.99,0.0000
"u_txsend.current_check[*], u_txsend.current_control, u_txsend.current_flow[*], u_txsend.current_index[*], u_txsend.current_mac[*], u_txsend.current_seq[*], u_txsend.current_tail_keep[*], u_txsend.current_type[*]",u_txsend.u_current_gate.u_cell,core_clk,1,101,0.00000,0.00000,1.98,0.0000
"u_retx.giveup_entry[*], u_retx.giveup_flow[*], u_retx.giveup_found, u_retx.giveup_index[*], u_retx.giveup_lost[*], u_retx.giveup_match[*], u_retx.giveup_next[*], u_retx.giveup_refresh, u_retx.giveup_seq[*]",u_retx.u_giveup_gate.u_cell,core_clk,1,82,0.00000,0.00000,1.98,0.0000
"u_rxparse.end_event_flow_q[*], u_rxparse.end_event_kind_q[*], u_rxparse.end_event_sequence_q[*], u_rxparse.rx_ctl_flow_q[*], u_rxparse.rx_ctl_seq_q[*], u_rxparse.rx_ctl_type_q[*], u_rxparse.stat_skip_count_q[*]",u_rxparse.u_end_gate.u_cell,core_clk,1,70,0.00000,0.00000,2.01,0.0000
u_retx.resync_timer[*][*],u_retx.g_resync[*].u_timer_gate.u_cell,core_clk,8,64,0.00000,0.00000,1.98,0.0000
u_regs.table_rdata[*],u_regs.u_table_gate.u_cell,core_clk,1,64,0.00000,0.00000,1.94,0.0000
"u_encap.destination_mac[*], u_encap.sequence_number[*]",u_encap.u_lookup_gate.u_cell,core_clk,1,64,0.00000,0.00000,2.00,0.0000
"u_rxparse.out_data_q[*], u_rxparse.out_keep_q[*], u_rxparse.out_last_q, u_rxparse.previous_q[*]",u_rxparse.u_payload_gate.u_cell,core_clk,1,53,0.00000,0.00000,1.99,0.0000
"u_txsend.slot_flow[*], u_txsend.slot_index[*], u_txsend.slot_replay, u_txsend.slot_seq[*], u_txsend.slot_start[*], u_txsend.slot_tail[*], u_txsend.slot_type[*], u_txsend.slot_words[*]",u_txsend.u_slot_gate.u_cell,core_clk,1,53,0.00000,0.00000,1.97,0.0000
"u_regs.ahb_hrdata[*], u_regs.stat_index[*], u_regs.table_flow[*], u_regs.table_half, u_regs.table_select, u_regs.table_write, u_regs.write_index[*]",u_regs.u_access_gate.u_cell,fab_clk,1,53,0.00000,0.00000,1.00,0.0000
"u_rxparse.check_sum_q[*], u_rxparse.end_word_q[*], u_rxparse.length_ok_q, u_rxparse.length_q[*], u_rxparse.sequence_q[*], u_rxparse.tail_short_q",u_rxparse.u_word4_gate.u_cell,core_clk,1,52,0.00000,0.00000,2.00,0.0000
u_txsend.slot_mac[*],u_txsend.u_slot_mac_gate.u_cell,core_clk,1,48,0.00000,0.00000,1.99,0.0000
"u_reorder.slot_check_q[*], u_reorder.slot_open_q[*], u_reorder.slot_valid_q[*]",u_reorder.u_slot_state_gate.u_cell,core_clk,1,48,0.00000,0.00000,1.99,0.0000
"u_encap.window_write_address[*], u_encap.window_write_data[*], u_encap.window_write_mask[*]",u_encap.u_window_gate.u_cell,core_clk,1,47,0.00000,0.00000,2.01,0.0000
"u_rxparse.in_data_q[*], u_rxparse.in_index_q[*], u_rxparse.in_keep_q[*], u_rxparse.in_last_q, u_rxparse.in_user_q",u_rxparse.u_input_gate.u_cell,core_clk,1,45,0.00000,0.00000,1.99,0.0000
"scan_lockup_10_9138, u_rio_rx_fifo.g_entry[*].body[*], u_rio_rx_fifo.g_entry[*].flag[*]",u_rio_rx_fifo.g_entry[*].u_body_gate.u_cell,rio_clk,1,45,0.00000,0.00000,1.18,0.0000
"scan_lockup_9_8227, u_txsend.queue_entry[*][*]",u_txsend.g_queue[*].u_entry_gate.u_cell,core_clk,1,37,0.00000,0.00000,2.00,0.0000
"u_rxparse.context_enable_q, u_rxparse.context_expected_q[*], u_rxparse.context_nak_q, u_rxparse.context_synced_q, u_rxparse.patch_expected_q[*]",u_rxparse.u_context_gate.u_cell,core_clk,1,35,0.00000,0.00000,1.99,0.0000
"u_encap.held_upper[*], u_encap.payload_address[*], u_encap.word_index[*]",u_encap.u_word_gate.u_cell,core_clk,1,34,0.00000,0.00000,2.00,0.0000
"u_rxparse.check_word_q[*], u_rxparse.ethertype_ok_q, u_rxparse.flow_q[*], u_rxparse.type_q[*], u_rxparse.version_q[*]",u_rxparse.u_word3_gate.u_cell,core_clk,1,33,0.00000,0.00000,2.00,0.0000
u_rio_tx_fifo.g_entry[*].flag[*],u_rio_tx_fifo.g_entry[*].g_flag_gate.u_flag_gate.u_cell,core_clk,16,32,0.00000,0.00000,2.00,0.0000
"u_reorder.compare_flow_q[*], u_reorder.compare_hit_q[*]",u_reorder.u_compare_gate.u_cell,core_clk,1,32,0.00000,0.00000,1.99,0.0000
"u_retx.resync_pending[*], u_retx.resync_skip[*], u_retx.resync_stale[*], u_retx.resync_valid[*]",u_retx.u_resync_flag_gate.u_cell,core_clk,1,32,0.00000,0.00000,1.97,0.0000
"scan_lockup_11_10409, u_regs.g_flow_enable[*].enable_bits[*]",u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,1,32,0.00000,0.00000,1.00,0.0000
u_regs.commit_high[*],u_regs.u_commit_gate.u_cell,fab_clk,1,32,0.00000,0.00000,1.00,0.0000
u_regs.src_mac_lo[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,1,32,0.00000,0.00000,0.99,0.0000
u_regs.stage_lo[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,1,32,0.00000,0.00000,1.00,0.0000
u_regs.stage_hi[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,1,32,0.00000,0.00000,1.00,0.0000
"u_reorder.free_base_q[*], u_reorder.free_index_q[*], u_reorder.pick_q[*]",u_reorder.u_slot_change_gate.u_cell,core_clk,1,31,0.00000,0.00000,1.99,0.0000
"u_encap.length[*], u_encap.tail_data[*], u_encap.tail_mask[*]",u_encap.u_end_gate.u_cell,core_clk,1,27,0.00000,0.00000,1.99,0.0000
"u_ackq.ctl_flow_q[*], u_ackq.ctl_seq_q[*], u_ackq.ctl_type_q[*]",u_ackq.u_control_gate.u_cell,core_clk,1,27,0.00000,0.00000,1.99,0.0000
"u_rxparse.event_flow_q[*], u_rxparse.event_kind_q[*], u_rxparse.event_sequence_q[*]",u_rxparse.u_event_gate.u_cell,core_clk,1,27,0.00000,0.00000,1.99,0.0000
"u_retx.event_flow[*], u_retx.event_seq[*], u_retx.event_type[*]",u_retx.u_event_field_gate.u_cell,core_clk,1,27,0.00000,0.00000,1.96,0.0000
"u_reorder.free_all_q, u_reorder.free_expected_q[*], u_reorder.free_flow_q[*], u_reorder.free_mark_q",u_reorder.u_free_gate.u_cell,core_clk,1,26,0.00000,0.00000,1.99,0.0000
"u_reorder.query_flow_q[*], u_reorder.query_sequence_q[*]",u_reorder.u_query_gate.u_cell,core_clk,1,24,0.00000,0.00000,2.01,0.0000
"u_encap.writeback_flow[*], u_encap.writeback_seq[*]",u_encap.u_writeback_gate.u_cell,core_clk,1,24,0.00000,0.00000,1.95,0.0000
"u_reorder.engine_expected_q[*], u_reorder.engine_flow_q[*]",u_reorder.u_engine_gate.u_cell,core_clk,1,24,0.00000,0.00000,1.99,0.0000
"u_encap.packet_enabled, u_encap.packet_flow[*], u_encap.packet_start[*]",u_encap.u_start_gate.u_cell,core_clk,1,20,0.00000,0.00000,1.99,0.0000
u_encap.check_raw[*],u_encap.u_raw_gate.u_cell,core_clk,1,18,0.00000,0.00000,1.99,0.0000
"u_reorder.read_address_q[*], u_reorder.read_count_q[*]",u_reorder.u_read_gate.u_cell,core_clk,1,18,0.00000,0.00000,2.00,0.0000
"u_rxparse.behind_q, u_rxparse.distance_q[*], u_rxparse.in_order_q",u_rxparse.u_distance_gate.u_cell,core_clk,1,18,0.00000,0.00000,1.99,0.0000
u_txsend.check_sum[*],u_txsend.u_check_sum_gate.u_cell,core_clk,1,17,0.00000,0.00000,1.98,0.0000
u_encap.check_folded[*],u_encap.u_folded_gate.u_cell,core_clk,1,17,0.00000,0.00000,1.98,0.0000
u_txsend.slot_check[*],u_txsend.u_slot_check_gate.u_cell,core_clk,1,16,0.00000,0.00000,1.97,0.0000
u_encap.check_sum[*],u_encap.u_sum_gate.u_cell,core_clk,1,16,0.00000,0.00000,2.00,0.0000
u_rxparse.engine_read_expected_q[*],u_rxparse.u_engine_read_gate.u_cell,core_clk,1,16,0.00000,0.00000,1.99,0.0000
u_ackq.read_expected_q[*],u_ackq.u_expected_gate.u_cell,core_clk,1,16,0.00000,0.00000,1.99,0.0000
u_regs.src_mac_hi[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,1,16,0.00000,0.00000,0.99,0.0000
"u_reorder.release_index_q[*], u_reorder.release_keep_q[*], u_reorder.release_words_q[*]",u_reorder.u_result_gate.u_cell,core_clk,1,15,0.00000,0.00000,2.00,0.0000
"u_reorder.write_address_q[*], u_reorder.writing_index_q[*]",u_reorder.u_write_gate.u_cell,core_clk,1,15,0.00000,0.00000,2.00,0.0000
u_txflow.clear_index[*],u_txflow.u_clear_gate.u_cell,core_clk,1,8,0.00000,0.00000,1.98,0.0000
u_txflow.stage2_flow[*],u_txflow.u_stage2_gate.u_cell,core_clk,1,8,0.00000,0.00000,1.98,0.0000
u_rxflow.clear_index[*],u_rxflow.u_clear_gate.u_cell,core_clk,1,8,0.00000,0.00000,1.99,0.0000
u_rxflow.stage2_flow[*],u_rxflow.u_stage2_gate.u_cell,core_clk,1,8,0.00000,0.00000,1.99,0.0000
