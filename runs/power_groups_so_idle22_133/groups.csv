unit,group,clock,flops,power_mw,per_flop_uw,gated_share,enable_share,change_max,change_mean,behind_gate,words,tree_mw
u_txflow,u_txflow.u_ram.read_data[*],core_clk,64,0.367,5.74,0.00000,0.00000,0.00000,0.00000,0.000,1,0.1879
u_rxflow,u_rxflow.u_ram.read_data[*],core_clk,64,0.367,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.2090
u_window,u_window.u_bank2.read_data[*],core_clk,32,0.185,5.77,0.00000,0.00000,0.00000,0.00000,0.000,1,0.1158
u_window,u_window.u_bank0.read_data[*],core_clk,32,0.184,5.75,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0917
u_window,u_window.u_bank1.read_data[*],core_clk,32,0.184,5.75,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0953
u_reorder_ram,u_reorder_ram.u_bank0.read_data[*],core_clk,32,0.183,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.1025
u_reorder_ram,u_reorder_ram.u_bank2.read_data[*],core_clk,32,0.183,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.1134
u_window,u_window.u_bank3.read_data[*],core_clk,32,0.183,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.1086
u_reorder_ram,u_reorder_ram.u_bank1.read_data[*],core_clk,32,0.183,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.1463
u_reorder_ram,u_reorder_ram.u_bank3.read_data[*],core_clk,32,0.183,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.1060
u_rio_tx_out,u_rio_tx_out.data_q[*],rio_clk,46,0.156,3.39,0.00000,1.00000,0.00000,0.00000,0.000,1,0.1186
u_rio_rx_skid,u_rio_rx_skid.skid_data[*],rio_clk,45,0.153,3.40,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0815
u_rio_rx_skid,u_rio_rx_skid.main_data[*],rio_clk,45,0.152,3.39,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0836
u_eth_rx_skid,u_eth_rx_skid.main_data[*],eth_rx_clk,38,0.128,3.38,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0680
u_eth_rx_skid,u_eth_rx_skid.skid_data[*],eth_rx_clk,38,0.128,3.38,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0675
u_eth_tx_out,u_eth_tx_out.data_q[*],eth_tx_clk,37,0.126,3.40,0.00000,1.00000,0.00000,0.00000,0.000,1,0.1252
u_retx,u_retx.stat_event[*],core_clk,18,0.103,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0563
u_encap,u_encap.stat_event[*],core_clk,18,0.103,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0557
u_rxparse,u_rxparse.stat_event_q[*],core_clk,18,0.103,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0549
u_txsend,u_txsend.stat_event[*],core_clk,18,0.103,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0597
u_retx,u_retx.prescale_count[*],core_clk,16,0.101,6.32,0.00000,0.00000,1.00000,0.11719,0.000,1,0.0502
u_regs,u_regs.timer_config[*],fab_clk,32,0.094,2.93,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0872
u_retx,u_retx.oldest_mask[*],core_clk,16,0.092,5.75,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0375
u_retx,u_retx.window_used[*],core_clk,12,0.069,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0292
u_txsend,u_txsend.current_address[*],core_clk,11,0.063,5.77,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0281
u_txsend,u_txsend.window_read_address[*],core_clk,11,0.063,5.77,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0275
u_retx,u_retx.window_head[*],core_clk,11,0.063,5.76,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0302
u_retx,u_retx.frame_start[*],core_clk,11,0.063,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0267
u_retx,u_retx.desc_timer[*][*],core_clk,128,0.046,0.36,1.00000,1.00000,0.01033,0.00119,1.000,16,0.0624
u_rxflow,u_rxflow.stage1_flow[*],core_clk,8,0.046,5.80,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0197
u_txflow,u_txflow.stage1_flow[*],core_clk,8,0.046,5.78,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0227
u_regs,u_regs.ethertype[*],fab_clk,16,0.046,2.88,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0388
u_regs,u_regs.ack_holdoff[*],fab_clk,16,0.046,2.88,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0304
u_retx,u_retx.quiet_timer[*],core_clk,8,0.046,5.73,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0235
u_retx,u_retx.commit_entry_match[*],core_clk,8,0.046,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0363
u_retx,u_retx.scan_index[*],core_clk,5,0.043,8.52,0.00000,0.00000,1.00000,0.37500,0.000,1,0.0182
u_retx,u_retx.frame_words[*],core_clk,7,0.040,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0204
u_retx,u_retx.irq_event[*],core_clk,7,0.040,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0180
u_regs,u_regs.irq_pending[*],core_clk,7,0.040,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0173
u_txsend,u_txsend.current_remaining[*],core_clk,7,0.040,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0163
u_rxparse,u_rxparse.word_count_q[*],core_clk,7,0.040,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0214
u_encap,u_encap.irq_event[*],core_clk,6,0.036,5.94,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0172
u_rxparse,u_rxparse.irq_event_q[*],core_clk,6,0.034,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0151
u_retx,u_retx.desc_count[*],core_clk,6,0.034,5.69,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0133
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_read_to_write.stage2,core_clk,5,0.029,5.79,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0168
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_read_to_write.stage1,core_clk,5,0.029,5.79,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0168
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_write_to_read.stage1,core_clk,5,0.029,5.77,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0134
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_write_to_read.stage2,core_clk,5,0.029,5.77,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0154
u_rio_tx_fifo,u_rio_tx_fifo.publish_pointer[*],core_clk,5,0.029,5.77,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0200
u_eth_rx_fifo,u_eth_rx_fifo.read_gray[*],core_clk,5,0.029,5.77,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0175
u_eth_tx_fifo,u_eth_tx_fifo.publish_gray[*],core_clk,5,0.029,5.77,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0135
u_eth_tx_fifo,u_eth_tx_fifo.write_pointer[*],core_clk,5,0.029,5.76,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0177
u_rio_tx_fifo,u_rio_tx_fifo.write_pointer[*],core_clk,5,0.029,5.76,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0263
u_eth_rx_fifo,u_eth_rx_fifo.read_pointer[*],core_clk,5,0.029,5.76,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0144
u_retx,u_retx.desc_head[*],core_clk,5,0.029,5.76,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0120
u_txsend,u_txsend.frame_done_index[*],core_clk,5,0.029,5.75,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0128
u_rio_rx_fifo,u_rio_rx_fifo.read_gray[*],core_clk,5,0.029,5.75,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0174
u_retx,u_retx.desc_oldest[*],core_clk,5,0.029,5.75,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0114
u_eth_tx_fifo,u_eth_tx_fifo.publish_pointer[*],core_clk,5,0.029,5.75,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0136
u_rio_tx_fifo,u_rio_tx_fifo.publish_gray[*],core_clk,5,0.029,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0141
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_write_to_read.stage2,core_clk,5,0.029,5.72,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0167
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_read_to_write.stage1,core_clk,5,0.029,5.72,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0126
u_rio_rx_fifo,u_rio_rx_fifo.read_pointer[*],core_clk,5,0.029,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0266
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_read_to_write.stage2,core_clk,5,0.029,5.72,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0155
u_retx,u_retx.offer_index[*],core_clk,5,0.029,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0121
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_write_to_read.stage1,core_clk,5,0.029,5.71,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0165
u_rxparse,u_rxparse.outcome_q[*],core_clk,4,0.023,5.75,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0101
u_regs,u_regs.ack_threshold[*],fab_clk,8,0.023,2.88,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0158
u_rxparse,u_rxparse.end_outcome_q[*],core_clk,4,0.023,5.75,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0106
u_retx,u_retx.desc_tries[*][*],core_clk,64,0.023,0.36,1.00000,1.00000,0.00000,0.00000,1.000,16,0.0326
u_ackq,u_ackq.pointer_q[*],core_clk,4,0.023,5.74,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0096
u_txsend,u_txsend.pending[*],core_clk,4,0.023,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0100
u_ackq,u_ackq.pick_index_q[*],core_clk,4,0.023,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0096
u_txsend,u_txsend.queue_count[*],core_clk,4,0.023,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0093
u_regs,u_regs.irq_enable[*],fab_clk,7,0.020,2.92,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0158
u_regs,u_regs.irq_status[*],fab_clk,7,0.020,2.88,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0151
u_txsend,u_txsend.stage_control[*],core_clk,3,0.017,5.81,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0088
u_txsend,u_txsend.current_word[*],core_clk,3,0.017,5.77,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0088
u_txsend,u_txsend.queue_read[*],core_clk,3,0.017,5.77,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0119
u_txsend,u_txsend.queue_write[*],core_clk,3,0.017,5.74,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0150
u_txsend,u_txsend.stage_last[*],core_clk,3,0.017,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0096
u_encap,u_encap.header_step[*],core_clk,3,0.017,5.73,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0070
u_retx,u_retx.sync_offer_index[*],core_clk,3,0.017,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0142
u_reorder,u_reorder.buffer_count_q[*],core_clk,3,0.017,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0093
u_retx,u_retx.giveup_state[*],core_clk,3,0.017,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0119
u_rxflow,u_rxflow.reg_state[*],core_clk,3,0.017,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0076
u_txflow,u_txflow.reg_state[*],core_clk,3,0.017,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0081
u_txsend,u_txsend.stage_valid[*],core_clk,3,0.017,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0071
u_reorder,u_reorder.engine_state_q[*],core_clk,3,0.017,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0090
u_ackq,u_ackq.send_state_q[*],core_clk,3,0.017,5.70,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0093
u_rio_tx_fifo,u_rio_tx_fifo.read_pointer[*],rio_clk,5,0.017,3.42,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0144
u_retx,u_retx.commit_slot[*],core_clk,3,0.017,5.69,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0137
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_read_to_write.stage1,eth_rx_clk,5,0.017,3.41,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0105
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_read_to_write.stage2,eth_rx_clk,5,0.017,3.41,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0105
u_eth_rx_fifo,u_eth_rx_fifo.write_pointer[*],eth_rx_clk,5,0.017,3.41,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0114
u_eth_rx_fifo,u_eth_rx_fifo.publish_gray[*],eth_rx_clk,5,0.017,3.41,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0278
u_eth_rx_fifo,u_eth_rx_fifo.publish_pointer[*],eth_rx_clk,5,0.017,3.41,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0278
u_rio_tx_fifo,u_rio_tx_fifo.read_gray[*],rio_clk,5,0.017,3.40,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0142
u_eth_tx_fifo,u_eth_tx_fifo.read_gray[*],eth_tx_clk,5,0.017,3.40,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0184
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_write_to_read.stage1,eth_tx_clk,5,0.017,3.40,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0316
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_write_to_read.stage2,eth_tx_clk,5,0.017,3.40,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0295
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_write_to_read.stage2,rio_clk,5,0.017,3.39,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0156
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_write_to_read.stage1,rio_clk,5,0.017,3.39,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0156
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_read_to_write.stage1,rio_clk,5,0.017,3.39,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0096
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_read_to_write.stage2,rio_clk,5,0.017,3.39,0.00000,0.00000,0.00000,0.00000,0.000,5,0.0107
u_eth_tx_fifo,u_eth_tx_fifo.read_pointer[*],eth_tx_clk,5,0.017,3.39,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0162
u_rio_rx_fifo,u_rio_rx_fifo.publish_gray[*],rio_clk,5,0.017,3.39,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0130
u_rio_rx_fifo,u_rio_rx_fifo.publish_pointer[*],rio_clk,5,0.017,3.38,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0130
u_rio_rx_fifo,u_rio_rx_fifo.write_pointer[*],rio_clk,5,0.017,3.37,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0134
u_txsend,u_txsend.stage_moved[*],core_clk,2,0.012,5.80,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0048
u_window,u_window.select_bank[*],core_clk,2,0.012,5.76,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0050
u_window,u_window.read_bank[*],core_clk,2,0.012,5.75,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0049
u_reorder,u_reorder.buffer_write_q[*],core_clk,2,0.012,5.75,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0069
u_reorder,u_reorder.read_pipe_valid_q[*],core_clk,2,0.011,5.75,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0070
u_reorder_ram,u_reorder_ram.read_bank[*],core_clk,2,0.011,5.75,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0114
u_reorder,u_reorder.owner_q[*],core_clk,2,0.011,5.74,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0088
u_retx,u_retx.desc_sending[*][*],core_clk,32,0.011,0.36,1.00000,1.00000,0.00000,0.00000,1.000,16,0.0166
u_reorder_ram,u_reorder_ram.select_bank[*],core_clk,2,0.011,5.74,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0106
u_reorder,u_reorder.buffer_read_q[*],core_clk,2,0.011,5.74,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0065
u_reorder,u_reorder.read_pipe_last_q[*],core_clk,2,0.011,5.74,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0066
u_rxparse,u_rxparse.owner_stage2_q[*],core_clk,2,0.011,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0051
u_rxparse,u_rxparse.owner_stage1_q[*],core_clk,2,0.011,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0051
u_encap,u_encap.phase[*],core_clk,2,0.011,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0068
u_rxparse,u_rxparse.route_q[*],core_clk,2,0.011,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0053
u_retx,u_retx.frame_tail[*],core_clk,2,0.011,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0060
u_regs,u_regs.fab_phase,fab_clk,1,0.011,11.21,0.00000,0.00000,1.00000,1.00000,0.000,1,0.0021
u_retx,u_retx.tick,core_clk,1,0.009,8.87,0.00000,0.00000,0.12500,0.12500,0.000,1,0.0027
u_regs,u_regs.phase[*],fab_clk,3,0.009,2.87,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0068
u_regs,u_regs.phase_seen,core_clk,1,0.008,8.01,0.00000,0.00000,0.50000,0.50000,0.000,1,0.0024
u_encap,u_encap.lookup_done,core_clk,1,0.006,5.84,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0045
u_encap,u_encap.folded_load,core_clk,1,0.006,5.84,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0045
u_encap,u_encap.raw_load,core_clk,1,0.006,5.84,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0045
u_encap,u_encap.sum_load,core_clk,1,0.006,5.84,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0045
u_regs,u_regs.control[*],fab_clk,2,0.006,2.91,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0060
u_retx,u_retx.beyond_later,core_clk,1,0.006,5.81,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0081
u_retx,u_retx.quiet,core_clk,1,0.006,5.81,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0030
u_retx,u_retx.commit_allowed,core_clk,1,0.006,5.80,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0040
u_rst_core,u_rst_core.u_sync.stage1,core_clk,1,0.006,5.80,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0027
u_rst_core,u_rst_core.u_sync.stage2,core_clk,1,0.006,5.80,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0027
u_retx,u_retx.quiet_load,core_clk,1,0.006,5.80,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0029
u_rxparse,u_rxparse.mac_high_ok_q,core_clk,1,0.006,5.80,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_txflow,u_txflow.init_done,core_clk,1,0.006,5.80,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0029
u_rxparse,u_rxparse.mac_low_ok_q,core_clk,1,0.006,5.79,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0029
u_rxparse,u_rxparse.check_ok_q,core_clk,1,0.006,5.79,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0029
u_rxparse,u_rxparse.distance_load,core_clk,1,0.006,5.79,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0026
u_txsend,u_txsend.slot_control,core_clk,1,0.006,5.79,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0025
u_txflow,u_txflow.unit_allowed_q,core_clk,1,0.006,5.79,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0046
u_reorder,u_reorder.slot_available_q,core_clk,1,0.006,5.79,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0030
u_retx,u_retx.space_ready,core_clk,1,0.006,5.79,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0025
u_txsend,u_txsend.check_sum_load,core_clk,1,0.006,5.79,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0025
u_txsend,u_txsend.slot_check_load,core_clk,1,0.006,5.79,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0025
u_retx,u_retx.event_synced,core_clk,1,0.006,5.79,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0030
u_rxflow,u_rxflow.init_done,core_clk,1,0.006,5.79,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0027
u_reorder,u_reorder.slot_change_q,core_clk,1,0.006,5.78,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0043
u_retx,u_retx.commit_synced,core_clk,1,0.006,5.76,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0045
u_eth_tx_fifo,u_eth_tx_fifo.full_q,core_clk,1,0.006,5.74,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0037
u_retx,u_retx.desc_held[*],core_clk,16,0.006,0.36,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0086
u_retx,u_retx.desc_sync_held[*],core_clk,16,0.006,0.36,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0086
u_retx,u_retx.desc_valid[*],core_clk,16,0.006,0.36,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0086
u_retx,u_retx.desc_replay[*],core_clk,16,0.006,0.36,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0085
u_retx,u_retx.desc_unsent[*],core_clk,16,0.006,0.36,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0082
u_rio_tx_fifo,u_rio_tx_fifo.full_q,core_clk,1,0.006,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0030
u_rio_tx_fifo,u_rio_tx_fifo.held,core_clk,1,0.006,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0030
u_retx,u_retx.commit_sync_hold,core_clk,1,0.006,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0046
u_retx,u_retx.sync_offer_valid,core_clk,1,0.006,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0030
u_retx,u_retx.resync_seen_q,core_clk,1,0.006,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0024
u_encap,u_encap.window_write_enable,core_clk,1,0.006,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0032
u_rxparse,u_rxparse.engine_read_done_q,core_clk,1,0.006,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0025
u_rxparse,u_rxparse.rmw_open_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0025
u_rxflow,u_rxflow.stage2_p0,core_clk,1,0.006,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0025
u_encap,u_encap.lookup_wait,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0038
u_encap,u_encap.lookup_busy,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0038
u_txflow,u_txflow.stage2_p0,core_clk,1,0.006,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0038
u_txsend,u_txsend.frame_done,core_clk,1,0.006,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0030
u_rxparse,u_rxparse.read_issued_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.end_short_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.end_user_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.frame_ignore_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.query_stage_q,core_clk,1,0.006,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.frame_ended_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_retx,u_retx.scan_unsynced,core_clk,1,0.006,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0029
u_rxflow,u_rxflow.unit_allowed_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0056
u_txsend,u_txsend.window_read_enable,core_clk,1,0.006,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0023
u_reorder,u_reorder.free_valid_q,core_clk,1,0.006,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0056
u_rxparse,u_rxparse.have_sequence_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.decided_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.flags_valid_q,core_clk,1,0.006,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.read_done_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.nak_needed_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.header_pending_q,core_clk,1,0.006,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0024
u_encap,u_encap.writeback_pending,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0029
u_eth_rx_fifo,u_eth_rx_fifo.full_seen_q,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0046
u_eth_rx_fifo,u_eth_rx_fifo.valid_q,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0046
u_txflow,u_txflow.stage1_p0,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0029
u_rxflow,u_rxflow.stage1_unit,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0024
u_regs,u_regs.table_ack,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0028
u_rxflow,u_rxflow.stage2_unit,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.have_check_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0029
u_rxparse,u_rxparse.cut_open_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0029
u_rxparse,u_rxparse.cut_pushed_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0029
u_rxparse,u_rxparse.in_valid_q,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.event_valid_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0026
u_rxparse,u_rxparse.patch_recent_q,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0026
u_rxparse,u_rxparse.aborted_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0026
u_rxparse,u_rxparse.query_valid_q,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0026
u_rxparse,u_rxparse.tail_pending_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.out_valid_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_txsend,u_txsend.current_active,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0025
u_rxparse,u_rxparse.resync_needed_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0027
u_rxparse,u_rxparse.end_fired_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0027
u_reorder,u_reorder.resync_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0030
u_reorder,u_reorder.query_pending_q,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0030
u_txsend,u_txsend.slot_ready,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0025
u_encap,u_encap.commit_valid,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0025
u_txsend,u_txsend.slot_valid,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0025
u_retx,u_retx.offer_valid,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0024
u_retx,u_retx.offer_replay,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.patch_valid_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0027
u_rxparse,u_rxparse.end_event_pending_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0027
u_rxparse,u_rxparse.rx_ctl_valid_q,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0027
u_rxparse,u_rxparse.end_write_pending_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0027
u_rxflow,u_rxflow.stage1_p0,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0027
u_reorder,u_reorder.query_held_q,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0027
u_txflow,u_txflow.stage2_unit,core_clk,1,0.006,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0028
u_txflow,u_txflow.stage1_p1,core_clk,1,0.006,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0028
u_retx,u_retx.read_owner_1,core_clk,1,0.006,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0028
u_txsend,u_txsend.slot_mac_wait,core_clk,1,0.006,5.70,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0028
u_txsend,u_txsend.slot_mac_busy,core_clk,1,0.006,5.70,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0028
u_txflow,u_txflow.stage2_p1,core_clk,1,0.006,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0028
u_retx,u_retx.read_owner_2,core_clk,1,0.006,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0028
u_txflow,u_txflow.stage1_unit,core_clk,1,0.006,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0028
u_rio_rx_fifo,u_rio_rx_fifo.valid_q,core_clk,1,0.006,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0053
u_ackq,u_ackq.pick_valid_q,core_clk,1,0.006,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0035
u_rxflow,u_rxflow.stage1_p1,core_clk,1,0.006,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0031
u_rxflow,u_rxflow.stage2_p1,core_clk,1,0.006,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0031
u_regs,u_regs.table_active,core_clk,1,0.006,5.70,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0033
u_retx,u_retx.commit_hold,core_clk,1,0.006,5.68,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0045
u_encap,u_encap.oversize,core_clk,1,0.006,5.68,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0023
u_encap,u_encap.packet_lock,core_clk,1,0.006,5.68,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0023
u_retx,u_retx.event_blocked,core_clk,1,0.006,5.67,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0045
u_retx,u_retx.event_valid,core_clk,1,0.006,5.67,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0045
u_retx,u_retx.desc_expired[*],core_clk,16,0.005,0.34,1.00000,1.00000,0.00017,0.00014,1.000,1,0.0084
u_retx,u_retx.desc_armed[*],core_clk,16,0.005,0.34,1.00000,1.00000,0.00017,0.00014,1.000,1,0.0083
u_rst_rio,u_rst_rio.u_sync.stage2,rio_clk,1,0.003,3.43,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0108
u_rst_rio,u_rst_rio.u_sync.stage1,rio_clk,1,0.003,3.43,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0105
u_rst_eth_tx,u_rst_eth_tx.u_sync.stage1,eth_tx_clk,1,0.003,3.43,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0058
u_rst_eth_rx,u_rst_eth_rx.u_sync.stage2,eth_rx_clk,1,0.003,3.42,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0077
u_eth_rx_open_sync,u_eth_rx_open_sync.stage1,eth_rx_clk,1,0.003,3.42,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0029
u_rio_rx_open_sync,u_rio_rx_open_sync.stage2,rio_clk,1,0.003,3.42,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0019
u_eth_rx_open_sync,u_eth_rx_open_sync.stage2,eth_rx_clk,1,0.003,3.42,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0019
u_eth_rx_skid,u_eth_rx_skid.ready_q,eth_rx_clk,1,0.003,3.42,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0019
u_rio_rx_skid,u_rio_rx_skid.ready_q,rio_clk,1,0.003,3.42,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0018
u_rst_eth_rx,u_rst_eth_rx.u_sync.stage1,eth_rx_clk,1,0.003,3.42,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0078
u_rst_eth_tx,u_rst_eth_tx.u_sync.stage2,eth_tx_clk,1,0.003,3.42,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0053
u_rio_rx_open_sync,u_rio_rx_open_sync.stage1,rio_clk,1,0.003,3.41,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0031
u_rio_tx_out,u_rio_tx_out.valid_q,rio_clk,1,0.003,3.38,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0030
u_rio_tx_fifo,u_rio_tx_fifo.valid_q,rio_clk,1,0.003,3.38,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0030
u_eth_tx_out,u_eth_tx_out.valid_q,eth_tx_clk,1,0.003,3.38,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0067
u_eth_tx_fifo,u_eth_tx_fifo.valid_q,eth_tx_clk,1,0.003,3.38,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0057
u_eth_rx_fifo,u_eth_rx_fifo.full_q,eth_rx_clk,1,0.003,3.38,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0029
u_eth_rx_skid,u_eth_rx_skid.main_valid,eth_rx_clk,1,0.003,3.38,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0029
u_eth_rx_skid,u_eth_rx_skid.skid_valid,eth_rx_clk,1,0.003,3.38,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0019
u_rio_rx_skid,u_rio_rx_skid.skid_valid,rio_clk,1,0.003,3.37,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0018
u_rio_rx_skid,u_rio_rx_skid.main_valid,rio_clk,1,0.003,3.36,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0022
u_rio_rx_fifo,u_rio_rx_fifo.full_q,rio_clk,1,0.003,3.36,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0022
u_rst_fab,u_rst_fab.u_sync.stage2,fab_clk,1,0.003,2.91,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0056
u_rst_fab,u_rst_fab.u_sync.stage1,fab_clk,1,0.003,2.91,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0056
u_regs,u_regs.irq,fab_clk,1,0.003,2.91,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0023
u_regs,u_regs.ahb_hreadyout,fab_clk,1,0.003,2.89,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0056
u_regs,u_regs.table_request,fab_clk,1,0.003,2.87,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0022
u_regs,u_regs.write_index_valid,fab_clk,1,0.003,2.87,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0022
u_regs,u_regs.stat_clear,fab_clk,1,0.003,2.87,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0022
u_regs,u_regs.ahb_hresp,fab_clk,1,0.003,2.87,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0023
u_regs,u_regs.stat_clear_write,fab_clk,1,0.003,2.87,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0023
u_retx,u_retx.giveup_match[*],core_clk,16,0.001,0.04,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0019
u_rio_tx_fifo,u_rio_tx_fifo.g_entry[*].body[*],core_clk,704,0.001,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.1934
u_rio_rx_fifo,u_rio_rx_fifo.g_entry[*].body[*],rio_clk,688,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.1019
u_retx,u_retx.g_entry[*].flow_q[*],core_clk,128,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.0242
u_eth_tx_fifo,u_eth_tx_fifo.g_entry[*].body[*],core_clk,560,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.1413
u_eth_rx_fifo,u_eth_rx_fifo.g_entry[*].body[*],eth_rx_clk,576,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.0953
u_regs,u_regs.g_counter[*].count[*],core_clk,576,0.000,0.00,1.00000,0.94444,0.00000,0.00000,1.000,18,0.1880
u_txsend,u_txsend.queue_entry[*][*],core_clk,296,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,8,0.0661
u_retx,u_retx.g_entry[*].seq_q[*],core_clk,256,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.0484
u_regs,u_regs.g_flow_enable[*].enable_bits[*],fab_clk,256,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,8,0.0484
u_reorder,u_reorder.g_slot[*].sequence_q[*],core_clk,256,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.0845
u_retx,u_retx.synced[*],core_clk,256,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0876
u_ackq,u_ackq.ack_timer_q[*],core_clk,256,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.1441
u_ackq,u_ackq.nak_sequence_q[*],core_clk,256,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0636
u_ackq,u_ackq.reply_sequence_q[*],core_clk,256,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0636
u_retx,u_retx.g_entry[*].start_q[*],core_clk,176,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.0333
(spare),"(spare, clock tied off)",none,132,0.000,0.00,0.00000,0.00000,0.00000,0.00000,0.000,132,0.0000
u_reorder,u_reorder.g_slot[*].length_q[*],core_clk,144,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.0475
u_reorder,u_reorder.buffer_data_q[*],core_clk,128,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0431
u_retx,u_retx.g_entry[*].words_q[*],core_clk,112,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.0212
u_reorder,u_reorder.g_slot[*].flow_q[*],core_clk,128,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.0423
u_ackq,u_ackq.entry_flow_q[*],core_clk,128,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0318
u_retx,u_retx.resync_next[*][*],core_clk,128,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,8,0.0245
u_retx,u_retx.resync_beyond[*][*],core_clk,128,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,8,0.0245
u_ackq,u_ackq.ack_count_q[*],core_clk,128,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0318
u_retx,u_retx.resync_seq[*][*],core_clk,128,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,8,0.0245
u_txsend,u_txsend.stage_data[*][*],core_clk,96,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,3,0.0312
u_retx,u_retx.resync_timer[*][*],core_clk,64,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,8,0.0731
u_retx,u_retx.resync_flow[*][*],core_clk,64,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,8,0.0123
u_regs,u_regs.table_rdata[*],core_clk,64,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0093
u_txsend,u_txsend.current_mac[*],core_clk,48,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0056
u_encap,u_encap.destination_mac[*],core_clk,48,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0075
u_txsend,u_txsend.slot_mac[*],core_clk,48,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0146
u_regs,u_regs.ahb_hrdata[*],fab_clk,32,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0067
u_eth_rx_fifo,u_eth_rx_fifo.g_entry[*].flag[*],eth_rx_clk,32,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.0053
u_rio_rx_fifo,u_rio_rx_fifo.g_entry[*].flag[*],rio_clk,32,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.0047
u_eth_tx_fifo,u_eth_tx_fifo.g_entry[*].flag[*],core_clk,32,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.0081
u_retx,u_retx.g_entry[*].tail_q[*],core_clk,32,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.0061
u_regs,u_regs.src_mac_lo[*],fab_clk,32,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0059
u_rxparse,u_rxparse.out_data_q[*],core_clk,32,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0117
u_encap,u_encap.window_write_data[*],core_clk,32,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0078
u_regs,u_regs.stage_lo[*],fab_clk,32,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0071
u_regs,u_regs.stage_hi[*],fab_clk,32,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0071
u_regs,u_regs.commit_high[*],fab_clk,32,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0063
u_rio_tx_fifo,u_rio_tx_fifo.g_entry[*].flag[*],core_clk,32,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,16,0.0869
u_rxparse,u_rxparse.in_data_q[*],core_clk,32,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0159
u_encap,u_encap.check_raw[*],core_clk,18,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0067
u_rxparse,u_rxparse.check_sum_q[*],core_clk,18,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0049
u_encap,u_encap.check_folded[*],core_clk,17,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0072
u_txsend,u_txsend.check_sum[*],core_clk,17,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0058
u_rxparse,u_rxparse.distance_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0056
u_txsend,u_txsend.current_check[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0019
u_rxparse,u_rxparse.stat_skip_count_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0025
u_txsend,u_txsend.slot_check[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0090
u_ackq,u_ackq.ack_expired_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0090
u_encap,u_encap.check_sum[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0088
u_retx,u_retx.event_seq[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0053
u_regs,u_regs.src_mac_hi[*],fab_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0035
u_rxparse,u_rxparse.check_word_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0047
u_txsend,u_txsend.current_seq[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0019
u_ackq,u_ackq.ctl_seq_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0088
u_txsend,u_txsend.slot_seq[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0048
u_rxparse,u_rxparse.sequence_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0043
u_ackq,u_ackq.read_expected_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0100
u_reorder,u_reorder.compare_flow_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0051
u_encap,u_encap.sequence_number[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0025
u_reorder,u_reorder.query_sequence_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0062
u_rxparse,u_rxparse.end_event_sequence_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0025
u_rxparse,u_rxparse.event_sequence_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0088
u_encap,u_encap.writeback_seq[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0054
u_rxparse,u_rxparse.context_expected_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0046
u_rxparse,u_rxparse.patch_expected_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0046
u_reorder,u_reorder.engine_expected_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0050
u_reorder,u_reorder.free_expected_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0049
u_rxparse,u_rxparse.engine_read_expected_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0083
u_rxparse,u_rxparse.rx_ctl_seq_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0025
u_encap,u_encap.held_upper[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0051
u_encap,u_encap.tail_data[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0054
u_reorder,u_reorder.pick_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0051
u_retx,u_retx.giveup_lost[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0019
u_retx,u_retx.giveup_next[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0019
u_ackq,u_ackq.ack_due_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0040
u_ackq,u_ackq.ack_owed_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0040
u_ackq,u_ackq.entry_valid_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0040
u_ackq,u_ackq.nak_owed_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0040
u_ackq,u_ackq.reply_owed_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0040
u_ackq,u_ackq.resync_owed_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0040
u_reorder,u_reorder.compare_hit_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0051
u_reorder,u_reorder.slot_check_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0047
u_reorder,u_reorder.slot_open_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0047
u_reorder,u_reorder.slot_valid_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0047
u_retx,u_retx.giveup_seq[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0019
u_rxparse,u_rxparse.previous_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0058
u_txsend,u_txsend.stage_keep[*][*],core_clk,12,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,3,0.0039
u_encap,u_encap.packet_start[*],core_clk,11,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0040
u_reorder,u_reorder.read_address_q[*],core_clk,11,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0048
u_encap,u_encap.payload_address[*],core_clk,11,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0035
u_encap,u_encap.window_write_address[*],core_clk,11,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0027
u_txsend,u_txsend.slot_start[*],core_clk,11,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0033
u_reorder,u_reorder.write_address_q[*],core_clk,11,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0051
u_reorder,u_reorder.free_base_q[*],core_clk,11,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0035
u_encap,u_encap.length[*],core_clk,9,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0030
u_rxparse,u_rxparse.length_q[*],core_clk,9,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0024
u_regs,u_regs.table_flow[*],fab_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0017
u_rxflow,u_rxflow.stage2_flow[*],core_clk,8,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0085
u_txflow,u_txflow.stage2_flow[*],core_clk,8,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0055
u_reorder,u_reorder.engine_flow_q[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0025
u_retx,u_retx.giveup_flow[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0010
u_encap,u_encap.packet_flow[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0029
u_rxparse,u_rxparse.event_flow_q[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0044
u_txflow,u_txflow.clear_index[*],core_clk,8,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0055
u_rxflow,u_rxflow.clear_index[*],core_clk,8,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0085
u_reorder,u_reorder.free_flow_q[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0025
u_retx,u_retx.event_flow[*],core_clk,8,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0026
u_rxparse,u_rxparse.end_event_flow_q[*],core_clk,8,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0013
u_encap,u_encap.writeback_flow[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0027
u_reorder,u_reorder.query_flow_q[*],core_clk,8,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0031
u_retx,u_retx.resync_stale[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0025
u_retx,u_retx.resync_valid[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0025
u_txsend,u_txsend.current_flow[*],core_clk,8,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0009
u_txsend,u_txsend.slot_flow[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0024
u_ackq,u_ackq.ctl_flow_q[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0044
u_retx,u_retx.resync_pending[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0025
u_retx,u_retx.resync_skip[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0025
u_rxparse,u_rxparse.flow_q[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0023
u_rxparse,u_rxparse.rx_ctl_flow_q[*],core_clk,8,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0013
u_encap,u_encap.word_index[*],core_clk,7,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0022
u_rxparse,u_rxparse.in_index_q[*],core_clk,7,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0035
u_reorder,u_reorder.read_count_q[*],core_clk,7,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0031
u_reorder,u_reorder.release_words_q[*],core_clk,7,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0032
u_rxparse,u_rxparse.end_word_q[*],core_clk,7,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0019
u_txsend,u_txsend.slot_words[*],core_clk,7,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0021
u_txsend,u_txsend.slot_index[*],core_clk,5,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0015
u_regs,u_regs.write_index[*],fab_clk,5,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0010
u_txsend,u_txsend.current_index[*],core_clk,5,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0006
u_regs,u_regs.stat_index[*],fab_clk,5,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0010
u_retx,u_retx.giveup_index[*],core_clk,5,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0006
u_rxparse,u_rxparse.in_keep_q[*],core_clk,4,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0020
u_txsend,u_txsend.current_tail_keep[*],core_clk,4,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0005
u_reorder,u_reorder.release_keep_q[*],core_clk,4,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0018
u_rxparse,u_rxparse.out_keep_q[*],core_clk,4,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0015
u_reorder,u_reorder.buffer_last_q[*],core_clk,4,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0013
u_encap,u_encap.window_write_mask[*],core_clk,4,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0010
u_reorder,u_reorder.writing_index_q[*],core_clk,4,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0018
u_rxparse,u_rxparse.type_q[*],core_clk,4,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0012
u_reorder,u_reorder.free_index_q[*],core_clk,4,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0013
u_rxparse,u_rxparse.version_q[*],core_clk,4,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0012
u_reorder,u_reorder.release_index_q[*],core_clk,4,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0018
u_rxparse,u_rxparse.end_event_kind_q[*],core_clk,3,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0005
u_ackq,u_ackq.ctl_type_q[*],core_clk,3,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0017
u_retx,u_retx.event_type[*],core_clk,3,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0010
u_txsend,u_txsend.current_type[*],core_clk,3,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0004
u_rxparse,u_rxparse.rx_ctl_type_q[*],core_clk,3,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0005
u_txsend,u_txsend.slot_type[*],core_clk,3,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0009
u_retx,u_retx.giveup_entry[*],core_clk,3,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0004
u_rxparse,u_rxparse.event_kind_q[*],core_clk,3,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0017
u_txsend,u_txsend.slot_tail[*],core_clk,2,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0006
u_encap,u_encap.tail_mask[*],core_clk,2,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0007
u_encap,u_encap.packet_enabled,core_clk,1,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0004
u_regs,u_regs.table_half,fab_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0002
u_regs,u_regs.table_select,fab_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0002
u_rxparse,u_rxparse.context_nak_q,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0003
u_rxparse,u_rxparse.context_synced_q,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0003
u_rxparse,u_rxparse.in_user_q,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0005
u_rxparse,u_rxparse.tail_short_q,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0003
u_txsend,u_txsend.current_control,core_clk,1,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0001
u_txsend,u_txsend.slot_replay,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0003
u_regs,u_regs.table_write,fab_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0002
u_reorder,u_reorder.free_mark_q,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0003
u_rxparse,u_rxparse.behind_q,core_clk,1,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0003
u_rxparse,u_rxparse.context_enable_q,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0003
u_rxparse,u_rxparse.ethertype_ok_q,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0003
u_rxparse,u_rxparse.in_last_q,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0005
u_rxparse,u_rxparse.length_ok_q,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0003
u_rxparse,u_rxparse.out_last_q,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0004
u_reorder,u_reorder.free_all_q,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0003
u_retx,u_retx.giveup_found,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0001
u_retx,u_retx.giveup_refresh,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0001
u_rxparse,u_rxparse.in_order_q,core_clk,1,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0003
