unit,group,clock,flops,power_mw,per_flop_uw,gated_share,enable_share,change_max,change_mean,behind_gate,words,tree_mw
u_txflow,u_txflow.u_ram.read_data[*],core_clk,64,0.359,5.62,0.00000,0.00000,0.00406,0.00028,0.000,1,0.1879
u_rxflow,u_rxflow.u_ram.read_data[*],core_clk,64,0.358,5.59,0.00000,0.00000,0.00542,0.00075,0.000,1,0.2090
u_eth_tx_fifo,u_eth_tx_fifo.g_entry[*].body[*],core_clk,560,0.244,0.44,1.00000,0.00000,0.00563,0.00428,1.000,16,0.1552
u_eth_rx_fifo,u_eth_rx_fifo.g_entry[*].body[*],eth_rx_clk,576,0.243,0.42,1.00000,0.00000,0.01134,0.00753,1.000,16,0.1217
u_reorder_ram,u_reorder_ram.u_bank2.read_data[*],core_clk,32,0.184,5.75,0.00000,0.00000,0.00000,0.00000,0.000,1,0.1134
u_reorder_ram,u_reorder_ram.u_bank3.read_data[*],core_clk,32,0.184,5.75,0.00000,0.00000,0.00000,0.00000,0.000,1,0.1060
u_reorder_ram,u_reorder_ram.u_bank1.read_data[*],core_clk,32,0.183,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.1463
u_rio_tx_fifo,u_rio_tx_fifo.g_entry[*].body[*],core_clk,704,0.177,0.25,1.00000,0.00000,0.00411,0.00249,1.000,16,0.2071
u_reorder_ram,u_reorder_ram.u_bank0.read_data[*],core_clk,32,0.174,5.44,0.00000,0.00000,0.00267,0.00232,0.000,1,0.1025
u_window,u_window.u_bank3.read_data[*],core_clk,32,0.174,5.43,0.00000,0.00000,0.01219,0.01097,0.000,1,0.1086
u_eth_tx_out,u_eth_tx_out.data_q[*],eth_tx_clk,37,0.174,4.69,0.00000,1.00000,0.14540,0.11095,0.000,1,0.1252
u_rio_rx_fifo,u_rio_rx_fifo.g_entry[*].body[*],rio_clk,688,0.171,0.25,1.00000,0.00000,0.00671,0.00429,1.000,16,0.1174
u_window,u_window.u_bank0.read_data[*],core_clk,32,0.169,5.29,0.00000,0.00000,0.02298,0.02127,0.000,1,0.0917
u_window,u_window.u_bank2.read_data[*],core_clk,32,0.165,5.16,0.00000,0.00000,0.01587,0.01395,0.000,1,0.1158
u_window,u_window.u_bank1.read_data[*],core_clk,32,0.165,5.15,0.00000,0.00000,0.01951,0.01712,0.000,1,0.0953
u_rio_tx_out,u_rio_tx_out.data_q[*],rio_clk,46,0.156,3.38,0.00000,1.00000,0.09234,0.06266,0.000,1,0.1186
u_rio_rx_skid,u_rio_rx_skid.main_data[*],rio_clk,45,0.150,3.34,0.00000,1.00000,0.08881,0.06164,0.000,1,0.0836
u_txsend,u_txsend.queue_entry[*][*],core_clk,296,0.143,0.48,1.00000,0.00000,0.01096,0.00805,1.000,8,0.0834
u_eth_rx_skid,u_eth_rx_skid.main_data[*],eth_rx_clk,38,0.141,3.72,0.00000,1.00000,0.14926,0.10275,0.000,1,0.0680
u_rio_rx_skid,u_rio_rx_skid.skid_data[*],rio_clk,45,0.136,3.02,0.00000,1.00000,0.00058,0.00034,0.000,1,0.0815
u_eth_rx_skid,u_eth_rx_skid.skid_data[*],eth_rx_clk,38,0.129,3.39,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0675
u_txsend,u_txsend.stage_data[*][*],core_clk,96,0.128,1.33,1.00000,0.00000,0.08131,0.05224,1.000,3,0.0522
u_rxparse,u_rxparse.stat_event_q[*],core_clk,18,0.106,5.89,0.00000,0.00000,0.26980,0.01534,0.000,1,0.0549
u_txsend,u_txsend.stat_event[*],core_clk,18,0.104,5.76,0.00000,0.00000,0.19607,0.01153,0.000,1,0.0597
u_retx,u_retx.stat_event[*],core_clk,18,0.103,5.71,0.00000,0.00000,0.00542,0.00035,0.000,1,0.0563
u_encap,u_encap.stat_event[*],core_clk,18,0.103,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0557
u_retx,u_retx.prescale_count[*],core_clk,16,0.101,6.32,0.00000,0.00000,0.99922,0.11718,0.000,1,0.0502
u_regs,u_regs.timer_config[*],fab_clk,32,0.093,2.92,0.00000,1.00000,0.00008,0.00003,0.000,1,0.0872
u_retx,u_retx.oldest_mask[*],core_clk,16,0.083,5.16,0.00000,1.00000,0.00038,0.00033,0.000,1,0.0375
u_regs,u_regs.g_counter[*].count[*],core_clk,576,0.067,0.12,1.00000,0.94444,0.18256,0.00120,1.000,18,0.2151
u_retx,u_retx.window_used[*],core_clk,12,0.060,4.99,0.00000,1.00000,0.00398,0.00207,0.000,1,0.0292
u_rxparse,u_rxparse.in_data_q[*],core_clk,32,0.059,1.85,1.00000,1.00000,0.08745,0.07084,1.000,1,0.0323
u_retx,u_retx.frame_start[*],core_clk,11,0.058,5.25,0.00000,0.00000,0.00279,0.00207,0.000,1,0.0267
u_txsend,u_txsend.current_address[*],core_clk,11,0.056,5.13,0.00000,1.00000,0.14921,0.02876,0.000,1,0.0281
u_txsend,u_txsend.window_read_address[*],core_clk,11,0.056,5.06,0.00000,0.00000,0.14921,0.02876,0.000,1,0.0275
u_retx,u_retx.window_head[*],core_clk,11,0.053,4.85,0.00000,1.00000,0.00199,0.00111,0.000,1,0.0302
u_encap,u_encap.window_write_data[*],core_clk,32,0.051,1.59,1.00000,1.00000,0.06565,0.05860,1.000,1,0.0170
u_regs,u_regs.ack_holdoff[*],fab_clk,16,0.046,2.88,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0304
u_regs,u_regs.ethertype[*],fab_clk,16,0.046,2.88,0.00000,1.00000,0.00008,0.00001,0.000,1,0.0388
u_retx,u_retx.desc_timer[*][*],core_clk,128,0.046,0.36,1.00000,1.00000,0.02883,0.00621,1.000,16,0.0613
u_retx,u_retx.commit_entry_match[*],core_clk,8,0.046,5.70,0.00000,0.00000,0.00034,0.00014,0.000,1,0.0363
u_retx,u_retx.quiet_timer[*],core_clk,8,0.045,5.67,0.00000,1.00000,0.00131,0.00033,0.000,1,0.0235
u_rxparse,u_rxparse.out_data_q[*],core_clk,32,0.045,1.40,1.00000,1.00000,0.05376,0.05194,1.000,1,0.0252
u_rxflow,u_rxflow.stage1_flow[*],core_clk,8,0.044,5.56,0.00000,0.00000,0.02662,0.01952,0.000,1,0.0197
u_txflow,u_txflow.stage1_flow[*],core_clk,8,0.044,5.49,0.00000,0.00000,0.02095,0.01306,0.000,1,0.0227
u_retx,u_retx.scan_index[*],core_clk,5,0.043,8.52,0.00000,0.00000,0.99922,0.37470,0.000,1,0.0182
u_regs,u_regs.irq_pending[*],core_clk,7,0.040,5.72,0.00000,0.00000,0.00008,0.00002,0.000,1,0.0173
u_retx,u_retx.irq_event[*],core_clk,7,0.040,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0180
u_txsend,u_txsend.current_remaining[*],core_clk,7,0.040,5.71,0.00000,1.00000,0.14934,0.04253,0.000,1,0.0163
u_rxparse,u_rxparse.word_count_q[*],core_clk,7,0.039,5.62,0.00000,1.00000,0.17651,0.05020,0.000,1,0.0214
u_retx,u_retx.frame_words[*],core_clk,7,0.037,5.30,0.00000,0.00000,0.00271,0.00203,0.000,1,0.0204
u_encap,u_encap.irq_event[*],core_clk,6,0.036,5.94,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0172
u_rxparse,u_rxparse.irq_event_q[*],core_clk,6,0.034,5.72,0.00000,0.00000,0.00008,0.00003,0.000,1,0.0151
u_retx,u_retx.desc_count[*],core_clk,6,0.031,5.13,0.00000,1.00000,0.00593,0.00214,0.000,1,0.0133
u_eth_tx_fifo,u_eth_tx_fifo.publish_pointer[*],core_clk,5,0.028,5.52,0.00000,0.00000,0.15052,0.05832,0.000,1,0.0136
u_eth_rx_fifo,u_eth_rx_fifo.read_pointer[*],core_clk,5,0.027,5.49,0.00000,0.00000,0.18256,0.07073,0.000,1,0.0144
u_txsend,u_txsend.pending[*],core_clk,4,0.027,6.76,0.00000,1.00000,0.20301,0.19232,0.000,1,0.0100
u_retx,u_retx.offer_index[*],core_clk,5,0.027,5.35,0.00000,0.00000,0.00305,0.00188,0.000,1,0.0121
u_eth_tx_fifo,u_eth_tx_fifo.write_pointer[*],core_clk,5,0.027,5.34,0.00000,0.00000,0.15052,0.05832,0.000,1,0.0177
u_eth_rx_fifo,u_eth_rx_fifo.read_gray[*],core_clk,5,0.026,5.21,0.00000,0.00000,0.09130,0.03651,0.000,1,0.0175
u_rio_tx_fifo,u_rio_tx_fifo.publish_pointer[*],core_clk,5,0.026,5.19,0.00000,0.00000,0.10150,0.03932,0.000,1,0.0200
u_rio_tx_fifo,u_rio_tx_fifo.write_pointer[*],core_clk,5,0.026,5.19,0.00000,0.00000,0.10150,0.03932,0.000,1,0.0263
u_rio_rx_fifo,u_rio_rx_fifo.read_pointer[*],core_clk,5,0.026,5.18,0.00000,0.00000,0.10091,0.03910,0.000,1,0.0266
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_write_to_read.stage2,core_clk,5,0.026,5.12,0.00000,0.00000,0.09130,0.03651,0.000,5,0.0154
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_read_to_write.stage2,core_clk,5,0.025,5.08,0.00000,0.00000,0.07526,0.03010,0.000,5,0.0168
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_write_to_read.stage1,core_clk,5,0.025,5.06,0.00000,0.00000,0.09130,0.03651,0.000,5,0.0134
u_eth_tx_fifo,u_eth_tx_fifo.publish_gray[*],core_clk,5,0.025,5.05,0.00000,0.00000,0.07526,0.03010,0.000,1,0.0135
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_read_to_write.stage1,core_clk,5,0.025,5.04,0.00000,0.00000,0.07526,0.03010,0.000,5,0.0168
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_write_to_read.stage2,core_clk,5,0.025,5.01,0.00000,0.00000,0.05046,0.02018,0.000,5,0.0167
u_rio_rx_fifo,u_rio_rx_fifo.read_gray[*],core_clk,5,0.025,4.97,0.00000,0.00000,0.05046,0.02018,0.000,1,0.0174
u_rio_tx_fifo,u_rio_tx_fifo.publish_gray[*],core_clk,5,0.025,4.96,0.00000,0.00000,0.05075,0.02030,0.000,1,0.0141
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_read_to_write.stage2,core_clk,5,0.025,4.96,0.00000,0.00000,0.05075,0.02030,0.000,5,0.0155
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_write_to_read.stage1,core_clk,5,0.025,4.96,0.00000,0.00000,0.05046,0.02018,0.000,5,0.0165
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_read_to_write.stage1,core_clk,5,0.025,4.94,0.00000,0.00000,0.05075,0.02030,0.000,5,0.0126
u_txsend,u_txsend.frame_done_index[*],core_clk,5,0.025,4.94,0.00000,0.00000,0.00267,0.00115,0.000,1,0.0128
u_retx,u_retx.desc_head[*],core_clk,5,0.025,4.92,0.00000,1.00000,0.00296,0.00110,0.000,1,0.0120
u_retx,u_retx.desc_oldest[*],core_clk,5,0.024,4.82,0.00000,1.00000,0.00296,0.00110,0.000,1,0.0114
u_txsend,u_txsend.queue_count[*],core_clk,4,0.024,5.88,0.00000,1.00000,0.16813,0.07380,0.000,1,0.0093
u_regs,u_regs.ack_threshold[*],fab_clk,8,0.023,2.88,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0158
u_ackq,u_ackq.pick_index_q[*],core_clk,4,0.023,5.71,0.00000,0.00000,0.00220,0.00063,0.000,1,0.0096
u_rxparse,u_rxparse.previous_q[*],core_clk,16,0.022,1.37,1.00000,1.00000,0.05443,0.05266,1.000,1,0.0125
u_rxparse,u_rxparse.end_outcome_q[*],core_clk,4,0.022,5.42,0.00000,1.00000,0.00360,0.00125,0.000,1,0.0106
u_ackq,u_ackq.pointer_q[*],core_clk,4,0.022,5.40,0.00000,1.00000,0.00186,0.00094,0.000,1,0.0096
u_rxparse,u_rxparse.outcome_q[*],core_clk,4,0.021,5.37,0.00000,1.00000,0.00360,0.00119,0.000,1,0.0101
u_retx,u_retx.desc_tries[*][*],core_clk,64,0.021,0.33,1.00000,1.00000,0.00038,0.00009,1.000,16,0.0321
u_regs,u_regs.irq_enable[*],fab_clk,7,0.020,2.88,0.00000,1.00000,0.00008,0.00008,0.000,1,0.0158
u_regs,u_regs.irq_status[*],fab_clk,7,0.019,2.75,0.00000,0.00000,0.00008,0.00002,0.000,1,0.0151
u_txsend,u_txsend.stage_valid[*],core_clk,3,0.019,6.34,0.00000,0.00000,0.18752,0.18752,0.000,1,0.0071
u_eth_rx_fifo,u_eth_rx_fifo.write_pointer[*],eth_rx_clk,5,0.018,3.62,0.00000,0.00000,0.31159,0.12072,0.000,1,0.0114
u_txsend,u_txsend.stage_last[*],core_clk,3,0.018,5.98,0.00000,0.00000,0.01397,0.01397,0.000,1,0.0096
u_eth_rx_fifo,u_eth_rx_fifo.publish_pointer[*],eth_rx_clk,5,0.018,3.50,0.00000,0.00000,0.31159,0.12072,0.000,1,0.0278
u_txsend,u_txsend.current_word[*],core_clk,3,0.017,5.80,0.00000,1.00000,0.14925,0.08737,0.000,1,0.0088
u_rxflow,u_rxflow.reg_state[*],core_clk,3,0.017,5.78,0.00000,1.00000,0.01084,0.00722,0.000,1,0.0076
u_txflow,u_txflow.reg_state[*],core_clk,3,0.017,5.76,0.00000,1.00000,0.00948,0.00632,0.000,1,0.0081
u_retx,u_retx.giveup_state[*],core_clk,3,0.017,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0119
u_reorder,u_reorder.buffer_count_q[*],core_clk,3,0.017,5.72,0.00000,0.00000,0.00271,0.00096,0.000,1,0.0093
u_retx,u_retx.sync_offer_index[*],core_clk,3,0.017,5.72,0.00000,0.00000,0.00034,0.00028,0.000,1,0.0142
u_eth_tx_fifo,u_eth_tx_fifo.read_pointer[*],eth_tx_clk,5,0.017,3.42,0.00000,0.00000,0.25710,0.09962,0.000,1,0.0162
u_reorder,u_reorder.engine_state_q[*],core_clk,3,0.017,5.69,0.00000,1.00000,0.00085,0.00056,0.000,1,0.0090
u_encap,u_encap.header_step[*],core_clk,3,0.017,5.68,0.00000,1.00000,0.01778,0.01182,0.000,1,0.0070
u_txsend,u_txsend.queue_read[*],core_clk,3,0.017,5.68,0.00000,1.00000,0.15052,0.08780,0.000,1,0.0119
u_encap,u_encap.held_upper[*],core_clk,16,0.017,1.06,1.00000,1.00000,0.05164,0.04982,1.000,1,0.0093
u_retx,u_retx.commit_slot[*],core_clk,3,0.017,5.59,0.00000,0.00000,0.00051,0.00034,0.000,1,0.0137
u_ackq,u_ackq.send_state_q[*],core_clk,3,0.017,5.57,0.00000,1.00000,0.01101,0.00770,0.000,1,0.0093
u_txsend,u_txsend.queue_write[*],core_clk,3,0.017,5.56,0.00000,1.00000,0.15052,0.08780,0.000,1,0.0150
u_rio_tx_fifo,u_rio_tx_fifo.read_pointer[*],rio_clk,5,0.016,3.22,0.00000,0.00000,0.17313,0.06706,0.000,1,0.0144
u_rio_rx_fifo,u_rio_rx_fifo.publish_pointer[*],rio_clk,5,0.016,3.19,0.00000,0.00000,0.17212,0.06670,0.000,1,0.0130
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_read_to_write.stage2,eth_rx_clk,5,0.016,3.18,0.00000,0.00000,0.15583,0.06232,0.000,5,0.0105
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_read_to_write.stage1,eth_rx_clk,5,0.016,3.15,0.00000,0.00000,0.15583,0.06232,0.000,5,0.0105
u_rio_rx_fifo,u_rio_rx_fifo.write_pointer[*],rio_clk,5,0.016,3.15,0.00000,0.00000,0.17212,0.06670,0.000,1,0.0134
u_eth_rx_fifo,u_eth_rx_fifo.publish_gray[*],eth_rx_clk,5,0.016,3.12,0.00000,0.00000,0.15583,0.06232,0.000,1,0.0278
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_write_to_read.stage1,eth_tx_clk,5,0.016,3.11,0.00000,0.00000,0.12855,0.05142,0.000,5,0.0316
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_write_to_read.stage2,eth_tx_clk,5,0.016,3.11,0.00000,0.00000,0.12855,0.05142,0.000,5,0.0295
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_write_to_read.stage2,rio_clk,5,0.015,3.08,0.00000,0.00000,0.08657,0.03463,0.000,5,0.0156
u_eth_tx_fifo,u_eth_tx_fifo.read_gray[*],eth_tx_clk,5,0.015,3.06,0.00000,0.00000,0.12855,0.05142,0.000,1,0.0184
u_rio_tx_fifo,u_rio_tx_fifo.read_gray[*],rio_clk,5,0.015,3.04,0.00000,0.00000,0.08657,0.03463,0.000,1,0.0142
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_read_to_write.stage1,rio_clk,5,0.015,3.04,0.00000,0.00000,0.08606,0.03442,0.000,5,0.0096
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_read_to_write.stage2,rio_clk,5,0.015,3.03,0.00000,0.00000,0.08606,0.03442,0.000,5,0.0107
u_rio_rx_fifo,u_rio_rx_fifo.publish_gray[*],rio_clk,5,0.015,3.00,0.00000,0.00000,0.08606,0.03442,0.000,1,0.0130
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_write_to_read.stage1,rio_clk,5,0.015,2.99,0.00000,0.00000,0.08657,0.03463,0.000,5,0.0156
u_txsend,u_txsend.stage_control[*],core_clk,3,0.014,4.69,0.00000,0.00000,0.00394,0.00394,0.000,1,0.0088
u_txsend,u_txsend.stage_moved[*],core_clk,2,0.013,6.56,0.00000,0.00000,0.16081,0.16081,0.000,1,0.0048
u_encap,u_encap.window_write_address[*],core_clk,11,0.012,1.07,1.00000,1.00000,0.11751,0.02297,1.000,1,0.0057
u_rxparse,u_rxparse.owner_stage2_q[*],core_clk,2,0.012,5.77,0.00000,0.00000,0.01371,0.00698,0.000,1,0.0051
u_rxparse,u_rxparse.owner_stage1_q[*],core_clk,2,0.012,5.77,0.00000,0.00000,0.01371,0.00698,0.000,1,0.0051
u_reorder,u_reorder.buffer_write_q[*],core_clk,2,0.012,5.77,0.00000,1.00000,0.00457,0.00343,0.000,1,0.0069
u_reorder,u_reorder.read_pipe_valid_q[*],core_clk,2,0.012,5.76,0.00000,0.00000,0.00406,0.00406,0.000,1,0.0070
u_reorder,u_reorder.buffer_read_q[*],core_clk,2,0.011,5.75,0.00000,1.00000,0.00457,0.00343,0.000,1,0.0065
u_reorder_ram,u_reorder_ram.read_bank[*],core_clk,2,0.011,5.75,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0114
u_reorder,u_reorder.read_pipe_last_q[*],core_clk,2,0.011,5.74,0.00000,0.00000,0.00017,0.00017,0.000,1,0.0066
u_reorder_ram,u_reorder_ram.select_bank[*],core_clk,2,0.011,5.74,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0106
u_rxparse,u_rxparse.in_index_q[*],core_clk,7,0.011,1.64,1.00000,1.00000,0.17651,0.05018,1.000,1,0.0066
u_regs,u_regs.fab_phase,fab_clk,1,0.011,11.21,0.00000,0.00000,0.99911,0.99911,0.000,1,0.0021
u_txsend,u_txsend.stage_keep[*][*],core_clk,12,0.011,0.91,1.00000,0.00000,0.01249,0.00629,1.000,3,0.0067
u_retx,u_retx.desc_sending[*][*],core_clk,32,0.011,0.34,1.00000,1.00000,0.00051,0.00020,1.000,16,0.0163
u_encap,u_encap.phase[*],core_clk,2,0.011,5.41,0.00000,1.00000,0.00593,0.00571,0.000,1,0.0068
u_reorder,u_reorder.owner_q[*],core_clk,2,0.011,5.30,0.00000,1.00000,0.00584,0.00301,0.000,1,0.0088
u_rxparse,u_rxparse.route_q[*],core_clk,2,0.011,5.28,0.00000,1.00000,0.00584,0.00301,0.000,1,0.0053
u_retx,u_retx.frame_tail[*],core_clk,2,0.010,5.18,0.00000,0.00000,0.00254,0.00229,0.000,1,0.0060
u_ackq,u_ackq.ack_timer_q[*],core_clk,256,0.010,0.04,1.00000,0.00000,0.01456,0.00017,1.000,1,0.1478
u_window,u_window.select_bank[*],core_clk,2,0.010,4.93,0.00000,0.00000,0.00072,0.00053,0.000,1,0.0050
u_window,u_window.read_bank[*],core_clk,2,0.010,4.82,0.00000,1.00000,0.00072,0.00053,0.000,1,0.0049
u_regs,u_regs.ahb_hrdata[*],fab_clk,32,0.009,0.29,1.00000,1.00000,0.00762,0.00419,1.000,1,0.0124
u_retx,u_retx.tick,core_clk,1,0.009,8.86,0.00000,0.00000,0.12360,0.12360,0.000,1,0.0027
u_regs,u_regs.phase[*],fab_clk,3,0.009,2.94,0.00000,1.00000,0.03285,0.03183,0.000,1,0.0068
u_regs,u_regs.phase_seen,core_clk,1,0.008,8.01,0.00000,0.00000,0.49952,0.49952,0.000,1,0.0024
u_rxparse,u_rxparse.in_valid_q,core_clk,1,0.008,7.69,0.00000,0.00000,0.26980,0.26980,0.000,1,0.0024
u_encap,u_encap.payload_address[*],core_clk,11,0.008,0.68,1.00000,1.00000,0.09968,0.01871,1.000,1,0.0063
u_eth_rx_fifo,u_eth_rx_fifo.valid_q,core_clk,1,0.007,7.44,0.00000,0.00000,0.26980,0.26980,0.000,1,0.0046
u_encap,u_encap.window_write_enable,core_clk,1,0.007,7.05,0.00000,0.00000,0.10980,0.10980,0.000,1,0.0032
u_rxparse,u_rxparse.out_valid_q,core_clk,1,0.007,6.74,0.00000,1.00000,0.15382,0.15382,0.000,1,0.0024
u_txsend,u_txsend.window_read_enable,core_clk,1,0.006,6.47,0.00000,0.00000,0.16390,0.16390,0.000,1,0.0023
u_eth_tx_fifo,u_eth_tx_fifo.full_q,core_clk,1,0.006,6.45,0.00000,0.00000,0.19344,0.19344,0.000,1,0.0037
u_eth_rx_fifo,u_eth_rx_fifo.full_seen_q,core_clk,1,0.006,6.43,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0046
u_encap,u_encap.sum_load,core_clk,1,0.006,6.05,0.00000,0.00000,0.01672,0.01672,0.000,1,0.0045
u_encap,u_encap.raw_load,core_clk,1,0.006,5.91,0.00000,0.00000,0.01672,0.01672,0.000,1,0.0045
u_encap,u_encap.folded_load,core_clk,1,0.006,5.90,0.00000,0.00000,0.01672,0.01672,0.000,1,0.0045
u_rio_rx_fifo,u_rio_rx_fifo.valid_q,core_clk,1,0.006,5.88,0.00000,0.00000,0.11073,0.11073,0.000,1,0.0053
u_rxflow,u_rxflow.stage2_unit,core_clk,1,0.006,5.85,0.00000,0.00000,0.01879,0.01879,0.000,1,0.0024
u_txsend,u_txsend.check_sum_load,core_clk,1,0.006,5.85,0.00000,0.00000,0.01401,0.01401,0.000,1,0.0025
u_txsend,u_txsend.slot_check_load,core_clk,1,0.006,5.84,0.00000,0.00000,0.01401,0.01401,0.000,1,0.0025
u_rxflow,u_rxflow.stage1_unit,core_clk,1,0.006,5.84,0.00000,0.00000,0.01879,0.01879,0.000,1,0.0024
u_rxparse,u_rxparse.distance_load,core_clk,1,0.006,5.84,0.00000,0.00000,0.01469,0.01469,0.000,1,0.0026
u_rxflow,u_rxflow.stage2_p0,core_clk,1,0.006,5.83,0.00000,0.00000,0.01371,0.01371,0.000,1,0.0025
u_txflow,u_txflow.stage2_unit,core_clk,1,0.006,5.82,0.00000,0.00000,0.01329,0.01329,0.000,1,0.0028
u_rxparse,u_rxparse.end_fired_q,core_clk,1,0.006,5.82,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0027
u_txflow,u_txflow.stage1_unit,core_clk,1,0.006,5.81,0.00000,0.00000,0.01329,0.01329,0.000,1,0.0028
u_retx,u_retx.beyond_later,core_clk,1,0.006,5.80,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0081
u_txflow,u_txflow.stage2_p1,core_clk,1,0.006,5.80,0.00000,0.00000,0.00762,0.00762,0.000,1,0.0028
u_reorder,u_reorder.slot_change_q,core_clk,1,0.006,5.80,0.00000,0.00000,0.00758,0.00758,0.000,1,0.0043
u_retx,u_retx.commit_allowed,core_clk,1,0.006,5.80,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0040
u_regs,u_regs.table_active,core_clk,1,0.006,5.80,0.00000,1.00000,0.01490,0.01490,0.000,1,0.0033
u_retx,u_retx.quiet_load,core_clk,1,0.006,5.80,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0029
u_rst_core,u_rst_core.u_sync.stage1,core_clk,1,0.006,5.79,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0027
u_rst_core,u_rst_core.u_sync.stage2,core_clk,1,0.006,5.79,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0027
u_rxparse,u_rxparse.frame_ended_q,core_clk,1,0.006,5.79,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0024
u_reorder,u_reorder.slot_available_q,core_clk,1,0.006,5.79,0.00000,0.00000,0.00021,0.00021,0.000,1,0.0030
u_rio_tx_fifo,u_rio_tx_fifo.full_q,core_clk,1,0.006,5.78,0.00000,0.00000,0.00457,0.00457,0.000,1,0.0030
u_rxflow,u_rxflow.stage1_p0,core_clk,1,0.006,5.78,0.00000,0.00000,0.01371,0.01371,0.000,1,0.0027
u_encap,u_encap.lookup_wait,core_clk,1,0.006,5.77,0.00000,1.00000,0.00593,0.00593,0.000,1,0.0038
u_reorder,u_reorder.free_valid_q,core_clk,1,0.006,5.77,0.00000,0.00000,0.00694,0.00694,0.000,1,0.0056
u_txflow,u_txflow.stage2_p0,core_clk,1,0.006,5.77,0.00000,0.00000,0.00593,0.00593,0.000,1,0.0038
u_rxparse,u_rxparse.event_valid_q,core_clk,1,0.006,5.75,0.00000,1.00000,0.00711,0.00711,0.000,1,0.0026
u_rxparse,u_rxparse.frame_ignore_q,core_clk,1,0.006,5.75,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_txsend,u_txsend.frame_done,core_clk,1,0.006,5.75,0.00000,0.00000,0.00635,0.00635,0.000,1,0.0030
u_encap,u_encap.writeback_pending,core_clk,1,0.006,5.75,0.00000,1.00000,0.00593,0.00593,0.000,1,0.0029
u_rxparse,u_rxparse.header_pending_q,core_clk,1,0.006,5.75,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0024
u_txsend,u_txsend.slot_mac_wait,core_clk,1,0.006,5.75,0.00000,1.00000,0.00762,0.00762,0.000,1,0.0028
u_encap,u_encap.commit_valid,core_clk,1,0.006,5.75,0.00000,1.00000,0.00593,0.00593,0.000,1,0.0025
u_txflow,u_txflow.init_done,core_clk,1,0.006,5.74,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0029
u_reorder,u_reorder.query_held_q,core_clk,1,0.006,5.74,0.00000,0.00000,0.00017,0.00017,0.000,1,0.0027
u_rxparse,u_rxparse.end_event_pending_q,core_clk,1,0.006,5.74,0.00000,1.00000,0.00694,0.00694,0.000,1,0.0027
u_rxflow,u_rxflow.stage2_p1,core_clk,1,0.006,5.74,0.00000,0.00000,0.00550,0.00550,0.000,1,0.0031
u_txflow,u_txflow.stage1_p0,core_clk,1,0.006,5.74,0.00000,0.00000,0.00593,0.00593,0.000,1,0.0029
u_rxparse,u_rxparse.rx_ctl_valid_q,core_clk,1,0.006,5.73,0.00000,0.00000,0.00652,0.00652,0.000,1,0.0027
u_rxparse,u_rxparse.engine_read_done_q,core_clk,1,0.006,5.73,0.00000,0.00000,0.00025,0.00025,0.000,1,0.0025
u_txflow,u_txflow.stage1_p1,core_clk,1,0.006,5.73,0.00000,0.00000,0.00762,0.00762,0.000,1,0.0028
u_rxparse,u_rxparse.nak_needed_q,core_clk,1,0.006,5.73,0.00000,1.00000,0.00008,0.00008,0.000,1,0.0024
u_encap,u_encap.lookup_busy,core_clk,1,0.006,5.73,0.00000,1.00000,0.00593,0.00593,0.000,1,0.0038
u_rxparse,u_rxparse.tail_pending_q,core_clk,1,0.006,5.73,0.00000,1.00000,0.00262,0.00262,0.000,1,0.0024
u_retx,u_retx.resync_seen_q,core_clk,1,0.006,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.end_user_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00008,0.00008,0.000,1,0.0024
u_rxflow,u_rxflow.stage1_p1,core_clk,1,0.006,5.72,0.00000,0.00000,0.00550,0.00550,0.000,1,0.0031
u_rxflow,u_rxflow.init_done,core_clk,1,0.006,5.72,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0027
u_txsend,u_txsend.slot_mac_busy,core_clk,1,0.006,5.72,0.00000,1.00000,0.00762,0.00762,0.000,1,0.0028
u_rxparse,u_rxparse.end_short_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.end_write_pending_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0027
u_rxparse,u_rxparse.patch_recent_q,core_clk,1,0.006,5.71,0.00000,0.00000,0.00008,0.00008,0.000,1,0.0026
u_reorder,u_reorder.resync_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0030
u_rxparse,u_rxparse.aborted_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0026
u_rxparse,u_rxparse.resync_needed_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0027
u_rxparse,u_rxparse.patch_valid_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0027
u_retx,u_retx.read_owner_2,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0028
u_retx,u_retx.event_valid,core_clk,1,0.006,5.70,0.00000,0.00000,0.00652,0.00652,0.000,1,0.0045
u_retx,u_retx.read_owner_1,core_clk,1,0.006,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0028
u_encap,u_encap.oversize,core_clk,1,0.006,5.69,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0023
u_encap,u_encap.lookup_done,core_clk,1,0.006,5.69,0.00000,1.00000,0.00588,0.00588,0.000,1,0.0045
u_regs,u_regs.control[*],fab_clk,2,0.006,2.85,0.00000,1.00000,0.00008,0.00008,0.000,1,0.0060
u_rxflow,u_rxflow.unit_allowed_q,core_clk,1,0.006,5.67,0.00000,1.00000,0.00135,0.00135,0.000,1,0.0056
u_txflow,u_txflow.unit_allowed_q,core_clk,1,0.006,5.67,0.00000,1.00000,0.00013,0.00013,0.000,1,0.0046
u_retx,u_retx.offer_replay,core_clk,1,0.006,5.67,0.00000,0.00000,0.00042,0.00042,0.000,1,0.0024
u_reorder,u_reorder.query_pending_q,core_clk,1,0.006,5.66,0.00000,0.00000,0.00034,0.00034,0.000,1,0.0030
u_retx,u_retx.sync_offer_valid,core_clk,1,0.006,5.65,0.00000,0.00000,0.00102,0.00102,0.000,1,0.0030
u_ackq,u_ackq.nak_sequence_q[*],core_clk,256,0.006,0.02,1.00000,1.00000,0.00004,0.00000,1.000,1,0.0663
u_ackq,u_ackq.reply_sequence_q[*],core_clk,256,0.006,0.02,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0661
u_ackq,u_ackq.pick_valid_q,core_clk,1,0.006,5.64,0.00000,0.00000,0.00626,0.00626,0.000,1,0.0035
u_retx,u_retx.quiet,core_clk,1,0.006,5.62,0.00000,1.00000,0.00004,0.00004,0.000,1,0.0030
u_rxparse,u_rxparse.mac_high_ok_q,core_clk,1,0.006,5.61,0.00000,1.00000,0.00004,0.00004,0.000,1,0.0024
u_rxparse,u_rxparse.check_ok_q,core_clk,1,0.006,5.60,0.00000,1.00000,0.00004,0.00004,0.000,1,0.0029
u_rxparse,u_rxparse.mac_low_ok_q,core_clk,1,0.006,5.60,0.00000,1.00000,0.00013,0.00013,0.000,1,0.0029
u_txsend,u_txsend.slot_ready,core_clk,1,0.006,5.59,0.00000,1.00000,0.01397,0.01397,0.000,1,0.0025
u_regs,u_regs.g_flow_enable[*].enable_bits[*],fab_clk,256,0.006,0.02,1.00000,0.00000,0.00025,0.00001,1.000,8,0.0485
u_retx,u_retx.event_blocked,core_clk,1,0.006,5.58,0.00000,0.00000,0.00093,0.00093,0.000,1,0.0045
u_regs,u_regs.table_ack,core_clk,1,0.006,5.52,0.00000,1.00000,0.00745,0.00745,0.000,1,0.0028
u_txsend,u_txsend.slot_valid,core_clk,1,0.005,5.50,0.00000,1.00000,0.01397,0.01397,0.000,1,0.0025
u_encap,u_encap.word_index[*],core_clk,7,0.005,0.78,1.00000,1.00000,0.09943,0.02838,1.000,1,0.0042
u_retx,u_retx.desc_replay[*],core_clk,16,0.005,0.34,1.00000,1.00000,0.00008,0.00003,1.000,1,0.0083
u_retx,u_retx.desc_sync_held[*],core_clk,16,0.005,0.34,1.00000,1.00000,0.00008,0.00006,1.000,1,0.0084
u_retx,u_retx.desc_held[*],core_clk,16,0.005,0.34,1.00000,1.00000,0.00008,0.00006,1.000,1,0.0084
u_retx,u_retx.desc_unsent[*],core_clk,16,0.005,0.33,1.00000,1.00000,0.00042,0.00037,1.000,1,0.0081
u_retx,u_retx.scan_unsynced,core_clk,1,0.005,5.06,0.00000,0.00000,0.02366,0.02366,0.000,1,0.0029
u_rxparse,u_rxparse.read_issued_q,core_clk,1,0.005,4.99,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0024
u_rio_tx_fifo,u_rio_tx_fifo.held,core_clk,1,0.005,4.94,0.00000,0.00000,0.00584,0.00584,0.000,1,0.0030
u_encap,u_encap.packet_lock,core_clk,1,0.005,4.92,0.00000,1.00000,0.00593,0.00593,0.000,1,0.0023
u_rxparse,u_rxparse.cut_open_q,core_clk,1,0.005,4.89,0.00000,1.00000,0.00584,0.00584,0.000,1,0.0029
u_rxparse,u_rxparse.cut_pushed_q,core_clk,1,0.005,4.89,0.00000,1.00000,0.00584,0.00584,0.000,1,0.0029
u_retx,u_retx.offer_valid,core_clk,1,0.005,4.87,0.00000,0.00000,0.00635,0.00635,0.000,1,0.0024
u_retx,u_retx.space_ready,core_clk,1,0.005,4.79,0.00000,0.00000,0.00089,0.00089,0.000,1,0.0025
u_rxparse,u_rxparse.decided_q,core_clk,1,0.005,4.74,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0024
u_rxparse,u_rxparse.have_check_q,core_clk,1,0.005,4.69,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0029
u_rxparse,u_rxparse.flags_valid_q,core_clk,1,0.005,4.69,0.00000,0.00000,0.01371,0.01371,0.000,1,0.0024
u_rxparse,u_rxparse.query_stage_q,core_clk,1,0.005,4.68,0.00000,0.00000,0.01371,0.01371,0.000,1,0.0024
u_rxparse,u_rxparse.rmw_open_q,core_clk,1,0.005,4.68,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0025
u_rxparse,u_rxparse.query_valid_q,core_clk,1,0.005,4.68,0.00000,0.00000,0.01371,0.01371,0.000,1,0.0026
u_retx,u_retx.event_synced,core_clk,1,0.005,4.66,0.00000,0.00000,0.00008,0.00008,0.000,1,0.0030
u_rxparse,u_rxparse.read_done_q,core_clk,1,0.005,4.64,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0024
u_rxparse,u_rxparse.have_sequence_q,core_clk,1,0.005,4.63,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0024
u_txsend,u_txsend.slot_control,core_clk,1,0.005,4.63,0.00000,1.00000,0.00394,0.00394,0.000,1,0.0025
u_txsend,u_txsend.current_active,core_clk,1,0.005,4.62,0.00000,1.00000,0.00398,0.00398,0.000,1,0.0025
u_retx,u_retx.commit_synced,core_clk,1,0.005,4.58,0.00000,0.00000,0.00068,0.00068,0.000,1,0.0045
u_retx,u_retx.desc_valid[*],core_clk,16,0.005,0.29,1.00000,1.00000,0.00042,0.00037,1.000,1,0.0084
u_retx,u_retx.commit_sync_hold,core_clk,1,0.005,4.57,0.00000,0.00000,0.00030,0.00030,0.000,1,0.0046
u_retx,u_retx.commit_hold,core_clk,1,0.005,4.54,0.00000,0.00000,0.00030,0.00030,0.000,1,0.0045
u_eth_tx_fifo,u_eth_tx_fifo.g_entry[*].flag[*],core_clk,32,0.005,0.14,1.00000,0.00000,0.00123,0.00083,1.000,16,0.0089
u_retx,u_retx.desc_armed[*],core_clk,16,0.004,0.27,1.00000,1.00000,0.00051,0.00040,1.000,1,0.0082
u_rxparse,u_rxparse.in_keep_q[*],core_clk,4,0.004,1.05,1.00000,1.00000,0.00360,0.00180,1.000,1,0.0048
u_retx,u_retx.desc_expired[*],core_clk,16,0.004,0.26,1.00000,1.00000,0.00021,0.00018,1.000,1,0.0082
u_ackq,u_ackq.entry_flow_q[*],core_clk,128,0.004,0.03,1.00000,1.00000,0.00127,0.00009,1.000,1,0.0331
u_eth_rx_fifo,u_eth_rx_fifo.full_q,eth_rx_clk,1,0.004,3.62,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0029
u_eth_rx_skid,u_eth_rx_skid.skid_valid,eth_rx_clk,1,0.004,3.54,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0019
u_rio_rx_open_sync,u_rio_rx_open_sync.stage1,rio_clk,1,0.003,3.50,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0031
u_rst_eth_rx,u_rst_eth_rx.u_sync.stage1,eth_rx_clk,1,0.003,3.45,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0078
u_rst_rio,u_rst_rio.u_sync.stage1,rio_clk,1,0.003,3.44,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0105
u_rst_rio,u_rst_rio.u_sync.stage2,rio_clk,1,0.003,3.43,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0108
u_rst_eth_tx,u_rst_eth_tx.u_sync.stage1,eth_tx_clk,1,0.003,3.42,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0058
u_rst_eth_rx,u_rst_eth_rx.u_sync.stage2,eth_rx_clk,1,0.003,3.42,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0077
u_regs,u_regs.table_rdata[*],core_clk,64,0.003,0.05,1.00000,1.00000,0.00135,0.00084,1.000,1,0.0106
u_rst_eth_tx,u_rst_eth_tx.u_sync.stage2,eth_tx_clk,1,0.003,3.41,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0053
u_eth_rx_open_sync,u_eth_rx_open_sync.stage1,eth_rx_clk,1,0.003,3.40,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0029
u_eth_rx_skid,u_eth_rx_skid.ready_q,eth_rx_clk,1,0.003,3.39,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0019
u_rio_rx_open_sync,u_rio_rx_open_sync.stage2,rio_clk,1,0.003,3.38,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0019
u_eth_rx_open_sync,u_eth_rx_open_sync.stage2,eth_rx_clk,1,0.003,3.38,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0019
u_rxflow,u_rxflow.stage2_flow[*],core_clk,8,0.003,0.42,1.00000,0.00000,0.02662,0.01952,1.000,1,0.0091
u_rio_tx_fifo,u_rio_tx_fifo.valid_q,rio_clk,1,0.003,3.34,0.00000,0.00000,0.03480,0.03480,0.000,1,0.0030
u_encap,u_encap.window_write_mask[*],core_clk,4,0.003,0.84,1.00000,1.00000,0.01050,0.00821,1.000,1,0.0021
u_rxparse,u_rxparse.out_keep_q[*],core_clk,4,0.003,0.77,1.00000,1.00000,0.00389,0.00195,1.000,1,0.0034
u_eth_rx_fifo,u_eth_rx_fifo.g_entry[*].flag[*],eth_rx_clk,32,0.003,0.10,1.00000,0.00000,0.00231,0.00073,1.000,16,0.0067
u_regs,u_regs.ahb_hreadyout,fab_clk,1,0.003,3.07,0.00000,1.00000,0.03293,0.03293,0.000,1,0.0056
u_rio_tx_out,u_rio_tx_out.valid_q,rio_clk,1,0.003,3.05,0.00000,1.00000,0.03364,0.03364,0.000,1,0.0030
u_eth_tx_out,u_eth_tx_out.valid_q,eth_tx_clk,1,0.003,2.99,0.00000,1.00000,0.00578,0.00578,0.000,1,0.0067
u_eth_rx_skid,u_eth_rx_skid.main_valid,eth_rx_clk,1,0.003,2.99,0.00000,1.00000,0.06357,0.06357,0.000,1,0.0029
u_ackq,u_ackq.ack_count_q[*],core_clk,128,0.003,0.02,1.00000,0.00000,0.00364,0.00005,1.000,1,0.0330
u_regs,u_regs.write_index_valid,fab_clk,1,0.003,2.92,0.00000,1.00000,0.01388,0.01388,0.000,1,0.0022
u_regs,u_regs.ahb_hresp,fab_clk,1,0.003,2.91,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0023
u_rst_fab,u_rst_fab.u_sync.stage1,fab_clk,1,0.003,2.91,0.00000,0.00000,0.00008,0.00008,0.000,1,0.0056
u_rst_fab,u_rst_fab.u_sync.stage2,fab_clk,1,0.003,2.90,0.00000,0.00000,0.00008,0.00008,0.000,1,0.0056
u_regs,u_regs.stat_clear,fab_clk,1,0.003,2.87,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0022
u_regs,u_regs.stat_clear_write,fab_clk,1,0.003,2.87,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0023
u_rio_rx_skid,u_rio_rx_skid.skid_valid,rio_clk,1,0.003,2.83,0.00000,0.00000,0.00159,0.00159,0.000,1,0.0018
u_rio_rx_skid,u_rio_rx_skid.ready_q,rio_clk,1,0.003,2.82,0.00000,0.00000,0.00166,0.00166,0.000,1,0.0018
u_reorder,u_reorder.buffer_data_q[*],core_clk,128,0.003,0.02,1.00000,0.00000,0.00080,0.00057,1.000,1,0.0437
u_rio_rx_fifo,u_rio_rx_fifo.full_q,rio_clk,1,0.003,2.81,0.00000,0.00000,0.00159,0.00159,0.000,1,0.0022
u_regs,u_regs.commit_high[*],fab_clk,32,0.003,0.09,1.00000,1.00000,0.00677,0.00511,1.000,1,0.0074
u_regs,u_regs.table_request,fab_clk,1,0.003,2.80,0.00000,1.00000,0.01490,0.01490,0.000,1,0.0022
u_eth_tx_fifo,u_eth_tx_fifo.valid_q,eth_tx_clk,1,0.003,2.76,0.00000,0.00000,0.00578,0.00578,0.000,1,0.0057
u_rio_rx_skid,u_rio_rx_skid.main_valid,rio_clk,1,0.003,2.73,0.00000,1.00000,0.03191,0.03191,0.000,1,0.0022
u_regs,u_regs.irq,fab_clk,1,0.003,2.57,0.00000,0.00000,0.00008,0.00008,0.000,1,0.0023
u_txflow,u_txflow.stage2_flow[*],core_clk,8,0.002,0.31,1.00000,0.00000,0.02095,0.01306,1.000,1,0.0060
u_reorder,u_reorder.g_slot[*].flow_q[*],core_clk,128,0.002,0.02,1.00000,0.00000,0.00004,0.00001,1.000,16,0.0423
u_retx,u_retx.g_entry[*].start_q[*],core_clk,176,0.002,0.01,1.00000,0.00000,0.00021,0.00010,1.000,16,0.0334
u_rio_tx_fifo,u_rio_tx_fifo.g_entry[*].flag[*],core_clk,32,0.002,0.07,1.00000,0.00000,0.00068,0.00018,1.000,16,0.0881
u_txsend,u_txsend.current_mac[*],core_clk,48,0.002,0.04,1.00000,0.00000,0.00004,0.00002,1.000,1,0.0065
u_regs,u_regs.table_flow[*],fab_clk,8,0.002,0.23,1.00000,1.00000,0.00093,0.00074,1.000,1,0.0031
u_reorder,u_reorder.g_slot[*].length_q[*],core_clk,144,0.002,0.01,1.00000,0.00000,0.00004,0.00000,1.000,16,0.0475
u_rio_rx_fifo,u_rio_rx_fifo.g_entry[*].flag[*],rio_clk,32,0.002,0.05,1.00000,0.00000,0.00159,0.00093,1.000,16,0.0055
u_rxparse,u_rxparse.distance_q[*],core_clk,16,0.002,0.10,1.00000,0.00000,0.00444,0.00442,1.000,1,0.0062
u_encap,u_encap.tail_data[*],core_clk,16,0.002,0.10,1.00000,1.00000,0.00152,0.00101,1.000,1,0.0055
u_regs,u_regs.stage_lo[*],fab_clk,32,0.002,0.05,1.00000,0.00000,0.00406,0.00279,1.000,1,0.0075
u_retx,u_retx.g_entry[*].flow_q[*],core_clk,128,0.001,0.01,1.00000,0.00000,0.00017,0.00008,1.000,16,0.0243
u_retx,u_retx.resync_timer[*][*],core_clk,64,0.001,0.02,1.00000,1.00000,0.00326,0.00033,1.000,8,0.0736
u_encap,u_encap.check_sum[*],core_clk,16,0.001,0.09,1.00000,0.00000,0.00440,0.00179,1.000,1,0.0091
u_rxparse,u_rxparse.in_last_q,core_clk,1,0.001,1.41,1.00000,1.00000,0.01367,0.01367,1.000,1,0.0009
u_rxparse,u_rxparse.stat_skip_count_q[*],core_clk,16,0.001,0.08,1.00000,0.00000,0.00351,0.00347,1.000,1,0.0030
u_encap,u_encap.check_raw[*],core_clk,18,0.001,0.07,1.00000,0.00000,0.00440,0.00159,1.000,1,0.0071
u_regs,u_regs.write_index[*],fab_clk,5,0.001,0.23,1.00000,1.00000,0.00161,0.00134,1.000,1,0.0017
u_encap,u_encap.check_folded[*],core_clk,17,0.001,0.07,1.00000,0.00000,0.00440,0.00168,1.000,1,0.0078
u_reorder,u_reorder.query_sequence_q[*],core_clk,16,0.001,0.07,1.00000,0.00000,0.00296,0.00056,1.000,1,0.0069
u_regs,u_regs.stat_index[*],fab_clk,5,0.001,0.23,1.00000,1.00000,0.00144,0.00054,1.000,1,0.0018
u_txsend,u_txsend.slot_mac[*],core_clk,48,0.001,0.02,1.00000,0.00000,0.00004,0.00002,1.000,1,0.0150
u_retx,u_retx.g_entry[*].words_q[*],core_clk,112,0.001,0.01,1.00000,0.00000,0.00017,0.00008,1.000,16,0.0213
u_encap,u_encap.destination_mac[*],core_clk,48,0.001,0.02,1.00000,1.00000,0.00004,0.00002,1.000,1,0.0080
u_rxparse,u_rxparse.check_sum_q[*],core_clk,18,0.001,0.06,1.00000,1.00000,0.00389,0.00181,1.000,1,0.0051
u_encap,u_encap.packet_start[*],core_clk,11,0.001,0.10,1.00000,1.00000,0.00199,0.00110,1.000,1,0.0041
u_rxparse,u_rxparse.in_user_q,core_clk,1,0.001,1.05,1.00000,1.00000,0.00008,0.00008,1.000,1,0.0012
u_reorder,u_reorder.g_slot[*].sequence_q[*],core_clk,256,0.001,0.00,1.00000,0.00000,0.00004,0.00000,1.000,16,0.0845
u_rxparse,u_rxparse.check_word_q[*],core_clk,16,0.001,0.06,1.00000,1.00000,0.00381,0.00183,1.000,1,0.0050
u_retx,u_retx.resync_pending[*],core_clk,8,0.001,0.12,1.00000,1.00000,0.00025,0.00013,1.000,1,0.0029
u_retx,u_retx.resync_stale[*],core_clk,8,0.001,0.12,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0029
u_retx,u_retx.resync_skip[*],core_clk,8,0.001,0.12,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0029
u_retx,u_retx.resync_valid[*],core_clk,8,0.001,0.12,1.00000,1.00000,0.00017,0.00008,1.000,1,0.0029
u_txsend,u_txsend.check_sum[*],core_clk,17,0.001,0.05,1.00000,0.00000,0.00212,0.00093,1.000,1,0.0061
u_retx,u_retx.g_entry[*].seq_q[*],core_clk,256,0.001,0.00,1.00000,0.00000,0.00017,0.00002,1.000,16,0.0486
u_txflow,u_txflow.clear_index[*],core_clk,8,0.001,0.11,1.00000,0.00000,0.01084,0.00270,1.000,1,0.0057
u_txsend,u_txsend.slot_check[*],core_clk,16,0.001,0.05,1.00000,0.00000,0.00216,0.00103,1.000,1,0.0093
u_retx,u_retx.giveup_match[*],core_clk,16,0.001,0.05,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0020
u_txsend,u_txsend.current_check[*],core_clk,16,0.001,0.05,1.00000,0.00000,0.00207,0.00098,1.000,1,0.0021
u_rxparse,u_rxparse.sequence_q[*],core_clk,16,0.001,0.05,1.00000,1.00000,0.00296,0.00056,1.000,1,0.0046
u_rxparse,u_rxparse.out_last_q,core_clk,1,0.001,0.77,1.00000,1.00000,0.00571,0.00571,1.000,1,0.0009
u_rxparse,u_rxparse.rx_ctl_seq_q[*],core_clk,16,0.001,0.05,1.00000,0.00000,0.00296,0.00056,1.000,1,0.0031
u_rxflow,u_rxflow.clear_index[*],core_clk,8,0.001,0.10,1.00000,0.00000,0.01084,0.00270,1.000,1,0.0087
u_rxparse,u_rxparse.context_expected_q[*],core_clk,16,0.001,0.05,1.00000,1.00000,0.00402,0.00068,1.000,1,0.0049
u_rxparse,u_rxparse.end_event_sequence_q[*],core_clk,16,0.001,0.05,1.00000,0.00000,0.00296,0.00055,1.000,1,0.0030
u_retx,u_retx.event_seq[*],core_clk,16,0.001,0.04,1.00000,0.00000,0.00296,0.00056,1.000,1,0.0058
u_reorder,u_reorder.query_flow_q[*],core_clk,8,0.001,0.09,1.00000,0.00000,0.00381,0.00301,1.000,1,0.0035
u_rxparse,u_rxparse.patch_expected_q[*],core_clk,16,0.001,0.04,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0049
u_regs,u_regs.stage_hi[*],fab_clk,32,0.001,0.02,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0071
u_txsend,u_txsend.current_seq[*],core_clk,16,0.001,0.04,1.00000,0.00000,0.00169,0.00028,1.000,1,0.0022
u_txsend,u_txsend.slot_seq[*],core_clk,16,0.001,0.04,1.00000,1.00000,0.00169,0.00028,1.000,1,0.0052
u_regs,u_regs.src_mac_lo[*],fab_clk,32,0.001,0.02,1.00000,0.00000,0.00008,0.00004,1.000,1,0.0060
u_reorder,u_reorder.read_address_q[*],core_clk,11,0.001,0.06,1.00000,1.00000,0.00461,0.00083,1.000,1,0.0050
u_rxparse,u_rxparse.rx_ctl_flow_q[*],core_clk,8,0.001,0.08,1.00000,0.00000,0.00381,0.00301,1.000,1,0.0016
u_txsend,u_txsend.slot_words[*],core_clk,7,0.001,0.09,1.00000,1.00000,0.00343,0.00232,1.000,1,0.0022
u_ackq,u_ackq.ack_expired_q[*],core_clk,16,0.001,0.04,1.00000,0.00000,0.00360,0.00038,1.000,1,0.0093
u_ackq,u_ackq.ctl_seq_q[*],core_clk,16,0.001,0.04,1.00000,1.00000,0.00169,0.00028,1.000,1,0.0092
u_reorder,u_reorder.free_base_q[*],core_clk,11,0.001,0.05,1.00000,0.00000,0.00008,0.00003,1.000,1,0.0036
u_rxparse,u_rxparse.length_q[*],core_clk,9,0.001,0.06,1.00000,1.00000,0.00313,0.00205,1.000,1,0.0026
u_txsend,u_txsend.slot_start[*],core_clk,11,0.001,0.05,1.00000,1.00000,0.00182,0.00122,1.000,1,0.0035
u_txsend,u_txsend.slot_flow[*],core_clk,8,0.001,0.07,1.00000,1.00000,0.00229,0.00181,1.000,1,0.0027
u_retx,u_retx.event_flow[*],core_clk,8,0.001,0.07,1.00000,0.00000,0.00381,0.00301,1.000,1,0.0029
u_rxparse,u_rxparse.end_event_flow_q[*],core_clk,8,0.001,0.07,1.00000,0.00000,0.00381,0.00301,1.000,1,0.0015
u_rxparse,u_rxparse.flow_q[*],core_clk,8,0.001,0.07,1.00000,1.00000,0.00381,0.00301,1.000,1,0.0025
u_reorder,u_reorder.write_address_q[*],core_clk,11,0.001,0.05,1.00000,1.00000,0.00461,0.00083,1.000,1,0.0052
u_retx,u_retx.synced[*],core_clk,256,0.001,0.00,1.00000,0.00000,0.00008,0.00000,1.000,1,0.0876
u_reorder,u_reorder.pick_q[*],core_clk,16,0.000,0.03,1.00000,0.00000,0.00017,0.00002,1.000,1,0.0053
u_rxparse,u_rxparse.end_word_q[*],core_clk,7,0.000,0.06,1.00000,1.00000,0.00292,0.00227,1.000,1,0.0020
u_ackq,u_ackq.read_expected_q[*],core_clk,16,0.000,0.03,1.00000,0.00000,0.00165,0.00032,1.000,1,0.0101
u_txsend,u_txsend.current_flow[*],core_clk,8,0.000,0.05,1.00000,0.00000,0.00229,0.00181,1.000,1,0.0011
u_ackq,u_ackq.entry_valid_q[*],core_clk,16,0.000,0.03,1.00000,0.00000,0.00423,0.00041,1.000,1,0.0042
u_rxparse,u_rxparse.event_sequence_q[*],core_clk,16,0.000,0.03,1.00000,1.00000,0.00195,0.00031,1.000,1,0.0090
u_ackq,u_ackq.ack_owed_q[*],core_clk,16,0.000,0.03,1.00000,0.00000,0.00364,0.00034,1.000,1,0.0042
u_ackq,u_ackq.ctl_flow_q[*],core_clk,8,0.000,0.05,1.00000,1.00000,0.00195,0.00152,1.000,1,0.0046
u_encap,u_encap.writeback_seq[*],core_clk,16,0.000,0.02,1.00000,1.00000,0.00169,0.00033,1.000,1,0.0055
u_reorder,u_reorder.free_expected_q[*],core_clk,16,0.000,0.02,1.00000,1.00000,0.00182,0.00036,1.000,1,0.0051
u_ackq,u_ackq.nak_owed_q[*],core_clk,16,0.000,0.02,1.00000,0.00000,0.00008,0.00001,1.000,1,0.0042
u_retx,u_retx.g_entry[*].tail_q[*],core_clk,32,0.000,0.01,1.00000,0.00000,0.00017,0.00009,1.000,16,0.0061
u_reorder,u_reorder.slot_check_q[*],core_clk,16,0.000,0.02,1.00000,1.00000,0.00017,0.00002,1.000,1,0.0049
u_reorder,u_reorder.slot_valid_q[*],core_clk,16,0.000,0.02,1.00000,1.00000,0.00008,0.00001,1.000,1,0.0049
u_reorder,u_reorder.slot_open_q[*],core_clk,16,0.000,0.02,1.00000,1.00000,0.00008,0.00001,1.000,1,0.0049
u_ackq,u_ackq.reply_owed_q[*],core_clk,16,0.000,0.02,1.00000,0.00000,0.00051,0.00006,1.000,1,0.0042
u_encap,u_encap.sequence_number[*],core_clk,16,0.000,0.02,1.00000,1.00000,0.00169,0.00030,1.000,1,0.0027
u_ackq,u_ackq.ack_due_q[*],core_clk,16,0.000,0.02,1.00000,0.00000,0.00008,0.00001,1.000,1,0.0042
u_ackq,u_ackq.resync_owed_q[*],core_clk,16,0.000,0.02,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0042
u_regs,u_regs.src_mac_hi[*],fab_clk,16,0.000,0.02,1.00000,0.00000,0.00008,0.00002,1.000,1,0.0035
u_encap,u_encap.length[*],core_clk,9,0.000,0.04,1.00000,1.00000,0.00182,0.00137,1.000,1,0.0031
u_reorder,u_reorder.read_count_q[*],core_clk,7,0.000,0.04,1.00000,1.00000,0.00461,0.00129,1.000,1,0.0032
u_reorder,u_reorder.free_flow_q[*],core_clk,8,0.000,0.04,1.00000,1.00000,0.00195,0.00145,1.000,1,0.0025
u_txsend,u_txsend.current_tail_keep[*],core_clk,4,0.000,0.07,1.00000,0.00000,0.00182,0.00112,1.000,1,0.0005
u_rxparse,u_rxparse.event_flow_q[*],core_clk,8,0.000,0.04,1.00000,1.00000,0.00203,0.00153,1.000,1,0.0045
u_regs,u_regs.table_half,fab_clk,1,0.000,0.28,1.00000,1.00000,0.00957,0.00957,1.000,1,0.0003
u_encap,u_encap.packet_flow[*],core_clk,8,0.000,0.03,1.00000,1.00000,0.00152,0.00115,1.000,1,0.0030
u_regs,u_regs.table_write,fab_clk,1,0.000,0.25,1.00000,1.00000,0.00686,0.00686,1.000,1,0.0003
u_encap,u_encap.writeback_flow[*],core_clk,8,0.000,0.03,1.00000,1.00000,0.00152,0.00115,1.000,1,0.0028
u_txsend,u_txsend.current_index[*],core_clk,5,0.000,0.05,1.00000,0.00000,0.00267,0.00115,1.000,1,0.0007
u_regs,u_regs.table_select,fab_clk,1,0.000,0.23,1.00000,1.00000,0.00262,0.00262,1.000,1,0.0003
u_txsend,u_txsend.slot_index[*],core_clk,5,0.000,0.05,1.00000,1.00000,0.00267,0.00115,1.000,1,0.0016
u_rxparse,u_rxparse.type_q[*],core_clk,4,0.000,0.06,1.00000,1.00000,0.00377,0.00130,1.000,1,0.0013
u_rxparse,u_rxparse.version_q[*],core_clk,4,0.000,0.05,1.00000,1.00000,0.00004,0.00001,1.000,1,0.0013
u_rxparse,u_rxparse.end_event_kind_q[*],core_clk,3,0.000,0.06,1.00000,0.00000,0.00360,0.00240,1.000,1,0.0006
u_reorder,u_reorder.free_index_q[*],core_clk,4,0.000,0.04,1.00000,0.00000,0.00008,0.00004,1.000,1,0.0013
u_rxparse,u_rxparse.rx_ctl_type_q[*],core_clk,3,0.000,0.06,1.00000,0.00000,0.00377,0.00174,1.000,1,0.0006
u_retx,u_retx.event_type[*],core_clk,3,0.000,0.05,1.00000,0.00000,0.00377,0.00174,1.000,1,0.0011
u_retx,u_retx.resync_seq[*][*],core_clk,128,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,8,0.0246
u_retx,u_retx.giveup_lost[*],core_clk,16,0.000,0.01,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0020
u_txsend,u_txsend.slot_type[*],core_clk,3,0.000,0.05,1.00000,1.00000,0.00068,0.00049,1.000,1,0.0010
u_retx,u_retx.resync_beyond[*][*],core_clk,128,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,8,0.0246
u_txsend,u_txsend.current_type[*],core_clk,3,0.000,0.05,1.00000,0.00000,0.00068,0.00049,1.000,1,0.0004
u_retx,u_retx.resync_next[*][*],core_clk,128,0.000,0.00,1.00000,1.00000,0.00013,0.00000,1.000,8,0.0246
u_retx,u_retx.giveup_next[*],core_clk,16,0.000,0.01,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0020
u_retx,u_retx.giveup_seq[*],core_clk,16,0.000,0.01,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0020
u_ackq,u_ackq.ctl_type_q[*],core_clk,3,0.000,0.04,1.00000,1.00000,0.00051,0.00024,1.000,1,0.0018
u_txsend,u_txsend.slot_tail[*],core_clk,2,0.000,0.06,1.00000,1.00000,0.00186,0.00178,1.000,1,0.0007
u_reorder,u_reorder.writing_index_q[*],core_clk,4,0.000,0.03,1.00000,1.00000,0.00004,0.00001,1.000,1,0.0019
u_rxparse,u_rxparse.behind_q,core_clk,1,0.000,0.10,1.00000,0.00000,0.00444,0.00444,1.000,1,0.0004
u_rxparse,u_rxparse.in_order_q,core_clk,1,0.000,0.10,1.00000,0.00000,0.00483,0.00483,1.000,1,0.0004
(spare),"(spare, clock tied off)",none,132,0.000,0.00,0.00000,0.00000,0.00000,0.00000,0.000,132,0.0000
u_retx,u_retx.resync_flow[*][*],core_clk,64,0.000,0.00,1.00000,1.00000,0.00008,0.00002,1.000,8,0.0123
u_rxparse,u_rxparse.event_kind_q[*],core_clk,3,0.000,0.03,1.00000,1.00000,0.00051,0.00034,1.000,1,0.0017
u_retx,u_retx.giveup_flow[*],core_clk,8,0.000,0.01,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0010
u_txsend,u_txsend.current_control,core_clk,1,0.000,0.08,1.00000,0.00000,0.00394,0.00394,1.000,1,0.0001
u_encap,u_encap.tail_mask[*],core_clk,2,0.000,0.04,1.00000,1.00000,0.00152,0.00148,1.000,1,0.0007
u_rxparse,u_rxparse.tail_short_q,core_clk,1,0.000,0.07,1.00000,1.00000,0.00229,0.00229,1.000,1,0.0003
u_reorder,u_reorder.engine_expected_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00017,0.00002,1.000,1,0.0051
u_rxparse,u_rxparse.context_nak_q,core_clk,1,0.000,0.05,1.00000,1.00000,0.00025,0.00025,1.000,1,0.0003
u_rxparse,u_rxparse.context_synced_q,core_clk,1,0.000,0.05,1.00000,1.00000,0.00038,0.00038,1.000,1,0.0003
u_txsend,u_txsend.slot_replay,core_clk,1,0.000,0.05,1.00000,1.00000,0.00042,0.00042,1.000,1,0.0003
u_retx,u_retx.giveup_index[*],core_clk,5,0.000,0.01,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0006
u_rxparse,u_rxparse.context_enable_q,core_clk,1,0.000,0.04,1.00000,1.00000,0.00004,0.00004,1.000,1,0.0003
u_rxparse,u_rxparse.ethertype_ok_q,core_clk,1,0.000,0.04,1.00000,1.00000,0.00004,0.00004,1.000,1,0.0003
u_rxparse,u_rxparse.length_ok_q,core_clk,1,0.000,0.04,1.00000,1.00000,0.00004,0.00004,1.000,1,0.0003
u_reorder,u_reorder.buffer_last_q[*],core_clk,4,0.000,0.01,1.00000,0.00000,0.00008,0.00003,1.000,1,0.0014
u_reorder,u_reorder.free_all_q,core_clk,1,0.000,0.04,1.00000,1.00000,0.00042,0.00042,1.000,1,0.0003
u_reorder,u_reorder.compare_flow_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00008,0.00001,1.000,1,0.0051
u_reorder,u_reorder.compare_hit_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00008,0.00001,1.000,1,0.0051
u_reorder,u_reorder.engine_flow_q[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00004,0.00004,1.000,1,0.0025
u_rxparse,u_rxparse.engine_read_expected_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00008,0.00001,1.000,1,0.0083
u_reorder,u_reorder.free_mark_q,core_clk,1,0.000,0.03,1.00000,1.00000,0.00013,0.00013,1.000,1,0.0003
u_retx,u_retx.giveup_entry[*],core_clk,3,0.000,0.01,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0004
u_reorder,u_reorder.release_keep_q[*],core_clk,4,0.000,0.01,1.00000,0.00000,0.00013,0.00008,1.000,1,0.0018
u_reorder,u_reorder.release_words_q[*],core_clk,7,0.000,0.00,1.00000,0.00000,0.00008,0.00006,1.000,1,0.0032
u_encap,u_encap.packet_enabled,core_clk,1,0.000,0.02,1.00000,0.00000,0.00004,0.00004,1.000,1,0.0004
u_reorder,u_reorder.release_index_q[*],core_clk,4,0.000,0.00,1.00000,0.00000,0.00008,0.00002,1.000,1,0.0018
u_retx,u_retx.giveup_refresh,core_clk,1,0.000,0.01,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0001
u_retx,u_retx.giveup_found,core_clk,1,0.000,0.01,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0001
