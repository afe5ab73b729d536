unit,group,clock,flops,power_mw,per_flop_uw,gated_share,enable_share,change_max,change_mean,behind_gate,words,tree_mw
u_txflow,u_txflow.u_ram.read_data[*],core_clk,64,0.324,5.06,0.00000,0.00000,0.00382,0.00030,0.000,1,0.1767
u_rxflow,u_rxflow.u_ram.read_data[*],core_clk,64,0.322,5.03,0.00000,0.00000,0.00513,0.00084,0.000,1,0.1882
u_eth_rx_fifo,u_eth_rx_fifo.g_entry[*].body[*],eth_rx_clk,576,0.238,0.41,1.00000,0.00000,0.01117,0.00727,1.000,16,0.0891
u_eth_tx_fifo,u_eth_tx_fifo.g_entry[*].body[*],core_clk,560,0.227,0.40,1.00000,0.00000,0.00601,0.00439,1.000,16,0.1402
u_eth_tx_out,u_eth_tx_out.data_q[*],eth_tx_clk,37,0.175,4.74,0.00000,1.00000,0.13691,0.10268,0.000,1,0.1319
u_rio_tx_fifo,u_rio_tx_fifo.g_entry[*].body[*],core_clk,704,0.168,0.24,1.00000,0.00000,0.00424,0.00270,1.000,16,0.2052
u_rio_rx_fifo,u_rio_rx_fifo.g_entry[*].body[*],rio_clk,688,0.165,0.24,1.00000,0.00000,0.00644,0.00420,1.000,16,0.1103
u_reorder_ram,u_reorder_ram.u_bank1.read_data[*],core_clk,32,0.165,5.15,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0825
u_window,u_window.u_bank1.read_data[*],core_clk,32,0.158,4.95,0.00000,0.00000,0.02843,0.02482,0.000,1,0.0708
u_rio_tx_out,u_rio_tx_out.data_q[*],rio_clk,46,0.156,3.39,0.00000,1.00000,0.09014,0.06085,0.000,1,0.1203
u_window,u_window.u_bank0.read_data[*],core_clk,32,0.152,4.75,0.00000,0.00000,0.04339,0.03970,0.000,1,0.0793
u_rio_rx_skid,u_rio_rx_skid.main_data[*],rio_clk,45,0.151,3.35,0.00000,1.00000,0.08742,0.05981,0.000,1,0.0854
u_reorder_ram,u_reorder_ram.u_bank0.read_data[*],core_clk,32,0.145,4.54,0.00000,0.00000,0.00098,0.00068,0.000,1,0.0806
u_eth_rx_skid,u_eth_rx_skid.main_data[*],eth_rx_clk,38,0.141,3.71,0.00000,1.00000,0.14574,0.09959,0.000,1,0.0753
u_rio_rx_skid,u_rio_rx_skid.skid_data[*],rio_clk,45,0.136,3.01,0.00000,1.00000,0.00107,0.00068,0.000,1,0.0844
u_txsend,u_txsend.queue_entry[*][*],core_clk,296,0.133,0.45,1.00000,0.00000,0.01114,0.00836,1.000,8,0.1102
u_eth_rx_skid,u_eth_rx_skid.skid_data[*],eth_rx_clk,38,0.130,3.41,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0758
u_txsend,u_txsend.stage_data[*][*],core_clk,96,0.120,1.25,1.00000,0.00000,0.08454,0.05450,1.000,3,0.0506
u_rxparse,u_rxparse.stat_event_q[*],core_clk,18,0.096,5.33,0.00000,0.00000,0.23238,0.01329,0.000,1,0.0465
u_retx,u_retx.prescale_count[*],core_clk,16,0.094,5.89,0.00000,0.00000,0.99914,0.11718,0.000,1,0.0457
u_txsend,u_txsend.stat_event[*],core_clk,18,0.093,5.18,0.00000,0.00000,0.17477,0.01039,0.000,1,0.0531
u_encap,u_encap.stat_event[*],core_clk,18,0.093,5.15,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0491
u_retx,u_retx.stat_event[*],core_clk,18,0.093,5.15,0.00000,0.00000,0.00569,0.00033,0.000,1,0.0475
u_regs,u_regs.timer_config[*],fab_clk,32,0.083,2.59,0.00000,1.00000,0.00009,0.00003,0.000,1,0.0636
u_retx,u_retx.oldest_mask[*],core_clk,16,0.077,4.79,0.00000,1.00000,0.00042,0.00037,0.000,1,0.0365
u_regs,u_regs.g_counter[*].count[*],core_clk,576,0.065,0.11,1.00000,0.94444,0.20078,0.00128,1.000,18,0.2057
u_rxparse,u_rxparse.in_data_q[*],core_clk,32,0.059,1.85,1.00000,1.00000,0.09489,0.07626,1.000,1,0.0307
u_rxparse,u_rxparse.out_data_q[*],core_clk,32,0.056,1.75,1.00000,1.00000,0.05844,0.05529,1.000,1,0.0233
u_retx,u_retx.window_used[*],core_clk,12,0.055,4.59,0.00000,1.00000,0.00419,0.00221,0.000,1,0.0277
u_encap,u_encap.window_write_data[*],core_clk,32,0.053,1.64,1.00000,1.00000,0.07219,0.06356,1.000,1,0.0185
u_retx,u_retx.frame_start[*],core_clk,11,0.052,4.72,0.00000,0.00000,0.00289,0.00194,0.000,1,0.0291
u_txsend,u_txsend.window_read_address[*],core_clk,11,0.052,4.70,0.00000,0.00000,0.15450,0.02947,0.000,1,0.0207
u_txsend,u_txsend.current_address[*],core_clk,11,0.051,4.68,0.00000,1.00000,0.15450,0.02947,0.000,1,0.0221
u_retx,u_retx.window_head[*],core_clk,11,0.049,4.42,0.00000,1.00000,0.00214,0.00119,0.000,1,0.0248
u_regs,u_regs.ack_holdoff[*],fab_clk,16,0.041,2.59,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0306
u_regs,u_regs.ethertype[*],fab_clk,16,0.041,2.58,0.00000,1.00000,0.00009,0.00001,0.000,1,0.0361
u_retx,u_retx.commit_entry_match[*],core_clk,8,0.041,5.13,0.00000,0.00000,0.00037,0.00014,0.000,1,0.0317
u_retx,u_retx.quiet_timer[*],core_clk,8,0.041,5.09,0.00000,1.00000,0.00144,0.00037,0.000,1,0.0184
u_retx,u_retx.desc_timer[*][*],core_clk,128,0.040,0.31,1.00000,1.00000,0.02652,0.00525,1.000,16,0.0654
u_rxflow,u_rxflow.stage1_flow[*],core_clk,8,0.040,4.99,0.00000,0.00000,0.03127,0.02008,0.000,1,0.0202
u_txflow,u_txflow.stage1_flow[*],core_clk,8,0.039,4.94,0.00000,0.00000,0.02428,0.01418,0.000,1,0.0182
u_regs,u_regs.irq_pending[*],core_clk,7,0.037,5.33,0.00000,0.00000,0.00009,0.00003,0.000,1,0.0167
u_rxparse,u_rxparse.word_count_q[*],core_clk,7,0.036,5.19,0.00000,1.00000,0.19425,0.05522,0.000,1,0.0165
u_retx,u_retx.irq_event[*],core_clk,7,0.036,5.16,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0167
u_txsend,u_txsend.current_remaining[*],core_clk,7,0.036,5.12,0.00000,1.00000,0.15436,0.04402,0.000,1,0.0160
u_retx,u_retx.scan_index[*],core_clk,5,0.035,7.08,0.00000,0.00000,0.99914,0.37466,0.000,1,0.0133
u_retx,u_retx.frame_words[*],core_clk,7,0.033,4.75,0.00000,0.00000,0.00280,0.00210,0.000,1,0.0207
u_rxparse,u_rxparse.irq_event_q[*],core_clk,6,0.031,5.17,0.00000,0.00000,0.00009,0.00003,0.000,1,0.0149
u_encap,u_encap.irq_event[*],core_clk,6,0.031,5.15,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0164
u_retx,u_retx.desc_count[*],core_clk,6,0.028,4.68,0.00000,1.00000,0.00643,0.00286,0.000,1,0.0136
u_eth_rx_fifo,u_eth_rx_fifo.read_pointer[*],core_clk,5,0.026,5.14,0.00000,0.00000,0.20078,0.07779,0.000,1,0.0109
u_eth_tx_fifo,u_eth_tx_fifo.publish_pointer[*],core_clk,5,0.025,4.95,0.00000,0.00000,0.15599,0.06043,0.000,1,0.0103
u_eth_tx_fifo,u_eth_tx_fifo.write_pointer[*],core_clk,5,0.024,4.86,0.00000,0.00000,0.15599,0.06043,0.000,1,0.0113
u_txsend,u_txsend.pending[*],core_clk,4,0.024,6.06,0.00000,1.00000,0.17934,0.17116,0.000,1,0.0116
u_retx,u_retx.offer_index[*],core_clk,5,0.024,4.84,0.00000,0.00000,0.00308,0.00183,0.000,1,0.0151
u_rio_rx_fifo,u_rio_rx_fifo.read_pointer[*],core_clk,5,0.024,4.76,0.00000,0.00000,0.10938,0.04236,0.000,1,0.0131
u_rio_tx_fifo,u_rio_tx_fifo.write_pointer[*],core_clk,5,0.024,4.75,0.00000,0.00000,0.10938,0.04236,0.000,1,0.0139
u_eth_rx_fifo,u_eth_rx_fifo.read_gray[*],core_clk,5,0.024,4.73,0.00000,0.00000,0.10039,0.04016,0.000,1,0.0109
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_write_to_read.stage2,core_clk,5,0.023,4.68,0.00000,0.00000,0.10039,0.04016,0.000,5,0.0107
u_rio_tx_fifo,u_rio_tx_fifo.publish_pointer[*],core_clk,5,0.023,4.68,0.00000,0.00000,0.10938,0.04236,0.000,1,0.0101
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_write_to_read.stage1,core_clk,5,0.023,4.63,0.00000,0.00000,0.10039,0.04016,0.000,5,0.0107
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_read_to_write.stage2,core_clk,5,0.023,4.62,0.00000,0.00000,0.07802,0.03120,0.000,5,0.0108
u_eth_tx_fifo,u_eth_tx_fifo.publish_gray[*],core_clk,5,0.023,4.62,0.00000,0.00000,0.07802,0.03120,0.000,1,0.0101
u_retx,u_retx.desc_oldest[*],core_clk,5,0.023,4.60,0.00000,1.00000,0.00326,0.00121,0.000,1,0.0155
u_retx,u_retx.desc_head[*],core_clk,5,0.023,4.58,0.00000,1.00000,0.00326,0.00121,0.000,1,0.0120
u_txsend,u_txsend.frame_done_index[*],core_clk,5,0.023,4.56,0.00000,0.00000,0.00275,0.00125,0.000,1,0.0162
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_read_to_write.stage1,core_clk,5,0.023,4.56,0.00000,0.00000,0.07802,0.03120,0.000,5,0.0125
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_write_to_read.stage2,core_clk,5,0.023,4.50,0.00000,0.00000,0.05472,0.02188,0.000,5,0.0086
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_read_to_write.stage2,core_clk,5,0.022,4.48,0.00000,0.00000,0.05472,0.02188,0.000,5,0.0109
u_rio_tx_fifo,u_rio_tx_fifo.publish_gray[*],core_clk,5,0.022,4.46,0.00000,0.00000,0.05472,0.02188,0.000,1,0.0100
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_read_to_write.stage1,core_clk,5,0.022,4.45,0.00000,0.00000,0.05472,0.02188,0.000,5,0.0109
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_write_to_read.stage1,core_clk,5,0.022,4.44,0.00000,0.00000,0.05472,0.02188,0.000,5,0.0080
u_rio_rx_fifo,u_rio_rx_fifo.read_gray[*],core_clk,5,0.022,4.41,0.00000,0.00000,0.05472,0.02188,0.000,1,0.0101
u_regs,u_regs.ack_threshold[*],fab_clk,8,0.022,2.74,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0149
u_rxparse,u_rxparse.previous_q[*],core_clk,16,0.022,1.35,1.00000,1.00000,0.05919,0.05589,1.000,1,0.0117
u_txsend,u_txsend.queue_count[*],core_clk,4,0.021,5.31,0.00000,1.00000,0.17179,0.07590,0.000,1,0.0116
u_ackq,u_ackq.pick_index_q[*],core_clk,4,0.020,5.11,0.00000,0.00000,0.00224,0.00075,0.000,1,0.0120
u_rxparse,u_rxparse.end_outcome_q[*],core_clk,4,0.020,4.88,0.00000,1.00000,0.00378,0.00128,0.000,1,0.0163
u_rxparse,u_rxparse.outcome_q[*],core_clk,4,0.019,4.85,0.00000,1.00000,0.00378,0.00124,0.000,1,0.0099
u_retx,u_retx.desc_tries[*][*],core_clk,64,0.019,0.30,1.00000,1.00000,0.00042,0.00009,1.000,16,0.0342
u_ackq,u_ackq.pointer_q[*],core_clk,4,0.019,4.75,0.00000,1.00000,0.00210,0.00107,0.000,1,0.0106
u_regs,u_regs.irq_enable[*],fab_clk,7,0.018,2.59,0.00000,1.00000,0.00009,0.00009,0.000,1,0.0178
u_eth_rx_fifo,u_eth_rx_fifo.publish_pointer[*],eth_rx_clk,5,0.018,3.59,0.00000,0.00000,0.30838,0.11948,0.000,1,0.0184
u_eth_rx_fifo,u_eth_rx_fifo.write_pointer[*],eth_rx_clk,5,0.018,3.56,0.00000,0.00000,0.30838,0.11948,0.000,1,0.0145
u_txsend,u_txsend.stage_valid[*],core_clk,3,0.018,5.89,0.00000,0.00000,0.16750,0.16750,0.000,1,0.0076
u_regs,u_regs.irq_status[*],fab_clk,7,0.017,2.50,0.00000,0.00000,0.00009,0.00003,0.000,1,0.0160
u_eth_tx_fifo,u_eth_tx_fifo.read_pointer[*],eth_tx_clk,5,0.017,3.39,0.00000,0.00000,0.23978,0.09289,0.000,1,0.0174
u_rio_rx_fifo,u_rio_rx_fifo.write_pointer[*],rio_clk,5,0.017,3.34,0.00000,0.00000,0.16791,0.06503,0.000,1,0.0094
u_rio_rx_fifo,u_rio_rx_fifo.publish_pointer[*],rio_clk,5,0.016,3.27,0.00000,0.00000,0.16791,0.06503,0.000,1,0.0093
u_rio_tx_fifo,u_rio_tx_fifo.read_pointer[*],rio_clk,5,0.016,3.27,0.00000,0.00000,0.16791,0.06503,0.000,1,0.0117
u_encap,u_encap.held_upper[*],core_clk,16,0.016,1.01,1.00000,1.00000,0.05695,0.05407,1.000,1,0.0090
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_read_to_write.stage2,eth_rx_clk,5,0.016,3.19,0.00000,0.00000,0.15419,0.06167,0.000,5,0.0109
u_txsend,u_txsend.queue_write[*],core_clk,3,0.016,5.25,0.00000,1.00000,0.15599,0.09097,0.000,1,0.0076
u_txflow,u_txflow.reg_state[*],core_clk,3,0.016,5.25,0.00000,1.00000,0.01044,0.00696,0.000,1,0.0071
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_write_to_read.stage2,eth_tx_clk,5,0.016,3.14,0.00000,0.00000,0.11993,0.04796,0.000,5,0.0158
u_txsend,u_txsend.queue_read[*],core_clk,3,0.016,5.22,0.00000,1.00000,0.15599,0.09097,0.000,1,0.0090
u_eth_rx_fifo,u_eth_rx_fifo.publish_gray[*],eth_rx_clk,5,0.016,3.13,0.00000,0.00000,0.15419,0.06167,0.000,1,0.0167
u_eth_tx_fifo,u_eth_tx_fifo.read_gray[*],eth_tx_clk,5,0.016,3.13,0.00000,0.00000,0.11993,0.04796,0.000,1,0.0158
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_read_to_write.stage1,eth_rx_clk,5,0.016,3.13,0.00000,0.00000,0.15419,0.06167,0.000,5,0.0118
u_rxflow,u_rxflow.reg_state[*],core_clk,3,0.016,5.21,0.00000,1.00000,0.01193,0.00795,0.000,1,0.0085
u_txsend,u_txsend.stage_last[*],core_clk,3,0.016,5.20,0.00000,0.00000,0.01501,0.01501,0.000,1,0.0105
u_encap,u_encap.header_step[*],core_clk,3,0.016,5.19,0.00000,1.00000,0.01957,0.01302,0.000,1,0.0103
u_txsend,u_txsend.current_word[*],core_clk,3,0.016,5.19,0.00000,1.00000,0.15427,0.09042,0.000,1,0.0090
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_write_to_read.stage1,eth_tx_clk,5,0.016,3.11,0.00000,0.00000,0.11993,0.04796,0.000,5,0.0157
u_reorder,u_reorder.buffer_count_q[*],core_clk,3,0.015,5.15,0.00000,0.00000,0.00009,0.00003,0.000,1,0.0071
u_reorder,u_reorder.engine_state_q[*],core_clk,3,0.015,5.15,0.00000,1.00000,0.00056,0.00037,0.000,1,0.0079
u_retx,u_retx.giveup_state[*],core_clk,3,0.015,5.13,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0118
u_retx,u_retx.sync_offer_index[*],core_clk,3,0.015,5.12,0.00000,0.00000,0.00056,0.00037,0.000,1,0.0094
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_write_to_read.stage2,rio_clk,5,0.015,3.03,0.00000,0.00000,0.08399,0.03358,0.000,5,0.0112
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_write_to_read.stage1,rio_clk,5,0.015,3.03,0.00000,0.00000,0.08399,0.03358,0.000,5,0.0112
u_rio_tx_fifo,u_rio_tx_fifo.read_gray[*],rio_clk,5,0.015,3.03,0.00000,0.00000,0.08399,0.03358,0.000,1,0.0113
u_rio_rx_fifo,u_rio_rx_fifo.publish_gray[*],rio_clk,5,0.015,3.02,0.00000,0.00000,0.08399,0.03358,0.000,1,0.0094
u_ackq,u_ackq.send_state_q[*],core_clk,3,0.015,5.03,0.00000,1.00000,0.01119,0.00792,0.000,1,0.0100
u_retx,u_retx.commit_slot[*],core_clk,3,0.015,4.97,0.00000,0.00000,0.00056,0.00040,0.000,1,0.0083
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_read_to_write.stage2,rio_clk,5,0.015,2.98,0.00000,0.00000,0.08399,0.03358,0.000,5,0.0094
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_read_to_write.stage1,rio_clk,5,0.015,2.93,0.00000,0.00000,0.08399,0.03358,0.000,5,0.0096
u_txsend,u_txsend.stage_control[*],core_clk,3,0.013,4.36,0.00000,0.00000,0.00378,0.00378,0.000,1,0.0102
u_encap,u_encap.window_write_address[*],core_clk,11,0.012,1.07,1.00000,1.00000,0.12798,0.02504,1.000,1,0.0056
u_txsend,u_txsend.stage_moved[*],core_clk,2,0.011,5.65,0.00000,0.00000,0.15002,0.15002,0.000,1,0.0082
u_rxparse,u_rxparse.in_index_q[*],core_clk,7,0.011,1.51,1.00000,1.00000,0.19425,0.05520,1.000,1,0.0064
u_rxparse,u_rxparse.owner_stage2_q[*],core_clk,2,0.010,5.20,0.00000,0.00000,0.01501,0.00760,0.000,1,0.0068
u_rxparse,u_rxparse.owner_stage1_q[*],core_clk,2,0.010,5.18,0.00000,0.00000,0.01501,0.00760,0.000,1,0.0056
u_reorder,u_reorder.read_pipe_last_q[*],core_clk,2,0.010,5.16,0.00000,0.00000,0.00009,0.00009,0.000,1,0.0055
u_reorder,u_reorder.read_pipe_valid_q[*],core_clk,2,0.010,5.14,0.00000,0.00000,0.00009,0.00009,0.000,1,0.0048
u_retx,u_retx.desc_sending[*][*],core_clk,32,0.010,0.30,1.00000,1.00000,0.00056,0.00021,1.000,16,0.0177
u_encap,u_encap.phase[*],core_clk,2,0.010,4.81,0.00000,1.00000,0.00652,0.00592,0.000,1,0.0076
u_rxparse,u_rxparse.route_q[*],core_clk,2,0.010,4.79,0.00000,1.00000,0.00643,0.00326,0.000,1,0.0050
u_reorder,u_reorder.owner_q[*],core_clk,2,0.010,4.77,0.00000,1.00000,0.00643,0.00326,0.000,1,0.0048
u_retx,u_retx.frame_tail[*],core_clk,2,0.009,4.72,0.00000,0.00000,0.00252,0.00210,0.000,1,0.0076
u_txsend,u_txsend.stage_keep[*][*],core_clk,12,0.009,0.77,1.00000,0.00000,0.01394,0.00708,1.000,3,0.0063
u_ackq,u_ackq.ack_timer_q[*],core_clk,256,0.009,0.04,1.00000,0.00000,0.01305,0.00017,1.000,1,0.1273
u_reorder,u_reorder.buffer_read_q[*],core_clk,2,0.009,4.56,0.00000,1.00000,0.00140,0.00105,0.000,1,0.0046
u_reorder,u_reorder.buffer_write_q[*],core_clk,2,0.009,4.56,0.00000,1.00000,0.00140,0.00105,0.000,1,0.0046
u_regs,u_regs.ahb_hrdata[*],fab_clk,32,0.009,0.28,1.00000,1.00000,0.00895,0.00472,1.000,1,0.0124
u_regs,u_regs.phase[*],fab_clk,3,0.008,2.66,0.00000,1.00000,0.03617,0.03505,0.000,1,0.0053
u_encap,u_encap.payload_address[*],core_clk,11,0.007,0.68,1.00000,1.00000,0.10836,0.02022,1.000,1,0.0062
u_regs,u_regs.phase_seen,core_clk,1,0.007,7.37,0.00000,0.00000,0.49948,0.49948,0.000,1,0.0022
u_txsend,u_txsend.window_read_enable,core_clk,1,0.007,6.83,0.00000,0.00000,0.14392,0.14392,0.000,1,0.0034
u_retx,u_retx.desc_valid[*],core_clk,16,0.006,0.40,1.00000,1.00000,0.00047,0.00041,1.000,1,0.0088
u_eth_rx_fifo,u_eth_rx_fifo.valid_q,core_clk,1,0.006,6.31,0.00000,0.00000,0.23238,0.23238,0.000,1,0.0022
u_rxparse,u_rxparse.in_valid_q,core_clk,1,0.006,6.26,0.00000,0.00000,0.23238,0.23238,0.000,1,0.0041
u_retx,u_retx.tick,core_clk,1,0.006,6.18,0.00000,0.00000,0.12351,0.12351,0.000,1,0.0040
u_eth_tx_fifo,u_eth_tx_fifo.full_q,core_clk,1,0.006,5.90,0.00000,0.00000,0.17244,0.17244,0.000,1,0.0029
u_rxparse,u_rxparse.out_valid_q,core_clk,1,0.006,5.79,0.00000,1.00000,0.13236,0.13236,0.000,1,0.0027
u_regs,u_regs.fab_phase,fab_clk,1,0.006,5.78,0.00000,0.00000,0.99902,0.99902,0.000,1,0.0024
u_ackq,u_ackq.reply_sequence_q[*],core_clk,256,0.006,0.02,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0414
u_ackq,u_ackq.nak_sequence_q[*],core_clk,256,0.006,0.02,1.00000,1.00000,0.00005,0.00000,1.000,1,0.0413
u_regs,u_regs.g_flow_enable[*].enable_bits[*],fab_clk,256,0.006,0.02,1.00000,0.00000,0.00028,0.00001,1.000,8,0.0631
u_encap,u_encap.window_write_enable,core_clk,1,0.005,5.49,0.00000,0.00000,0.08501,0.08501,0.000,1,0.0022
u_rio_rx_fifo,u_rio_rx_fifo.valid_q,core_clk,1,0.005,5.44,0.00000,0.00000,0.08370,0.08370,0.000,1,0.0022
u_encap,u_encap.word_index[*],core_clk,7,0.005,0.77,1.00000,1.00000,0.10715,0.03061,1.000,1,0.0039
u_encap,u_encap.raw_load,core_clk,1,0.005,5.32,0.00000,0.00000,0.01785,0.01785,0.000,1,0.0036
u_txsend,u_txsend.check_sum_load,core_clk,1,0.005,5.32,0.00000,0.00000,0.01505,0.01505,0.000,1,0.0036
u_regs,u_regs.table_active,core_clk,1,0.005,5.30,0.00000,1.00000,0.01641,0.01641,0.000,1,0.0024
u_encap,u_encap.folded_load,core_clk,1,0.005,5.28,0.00000,0.00000,0.01785,0.01785,0.000,1,0.0036
u_reorder,u_reorder.resync_q,core_clk,1,0.005,5.28,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0026
u_rxflow,u_rxflow.stage2_unit,core_clk,1,0.005,5.28,0.00000,0.00000,0.02051,0.02051,0.000,1,0.0023
u_encap,u_encap.sum_load,core_clk,1,0.005,5.28,0.00000,0.00000,0.01785,0.01785,0.000,1,0.0036
u_txsend,u_txsend.slot_check_load,core_clk,1,0.005,5.26,0.00000,0.00000,0.01505,0.01505,0.000,1,0.0036
u_rxparse,u_rxparse.distance_load,core_clk,1,0.005,5.26,0.00000,0.00000,0.01515,0.01515,0.000,1,0.0030
u_retx,u_retx.quiet_load,core_clk,1,0.005,5.25,0.00000,0.00000,0.00005,0.00005,0.000,1,0.0023
u_reorder,u_reorder.slot_change_q,core_clk,1,0.005,5.25,0.00000,0.00000,0.00825,0.00825,0.000,1,0.0026
u_rxflow,u_rxflow.stage2_p0,core_clk,1,0.005,5.25,0.00000,0.00000,0.01501,0.01501,0.000,1,0.0038
u_encap,u_encap.lookup_wait,core_clk,1,0.005,5.24,0.00000,1.00000,0.00652,0.00652,0.000,1,0.0039
u_txflow,u_txflow.stage2_unit,core_clk,1,0.005,5.24,0.00000,0.00000,0.01473,0.01473,0.000,1,0.0023
u_rxflow,u_rxflow.stage1_unit,core_clk,1,0.005,5.24,0.00000,0.00000,0.02051,0.02051,0.000,1,0.0025
u_txflow,u_txflow.stage1_unit,core_clk,1,0.005,5.23,0.00000,0.00000,0.01473,0.01473,0.000,1,0.0023
u_rxparse,u_rxparse.end_fired_q,core_clk,1,0.005,5.22,0.00000,1.00000,0.01501,0.01501,0.000,1,0.0027
u_reorder,u_reorder.slot_available_q,core_clk,1,0.005,5.22,0.00000,0.00000,0.00014,0.00014,0.000,1,0.0026
u_rxparse,u_rxparse.end_event_pending_q,core_clk,1,0.005,5.21,0.00000,1.00000,0.00783,0.00783,0.000,1,0.0027
u_encap,u_encap.lookup_done,core_clk,1,0.005,5.21,0.00000,1.00000,0.00648,0.00648,0.000,1,0.0034
u_rxparse,u_rxparse.event_valid_q,core_clk,1,0.005,5.21,0.00000,1.00000,0.00792,0.00792,0.000,1,0.0041
u_rst_core,u_rst_core.u_sync.stage1,core_clk,1,0.005,5.20,0.00000,0.00000,0.00005,0.00005,0.000,1,0.0023
u_rst_core,u_rst_core.u_sync.stage2,core_clk,1,0.005,5.20,0.00000,0.00000,0.00005,0.00005,0.000,1,0.0023
u_retx,u_retx.beyond_later,core_clk,1,0.005,5.20,0.00000,0.00000,0.00005,0.00005,0.000,1,0.0041
u_retx,u_retx.commit_allowed,core_clk,1,0.005,5.20,0.00000,0.00000,0.00005,0.00005,0.000,1,0.0039
u_rxflow,u_rxflow.stage1_p0,core_clk,1,0.005,5.20,0.00000,0.00000,0.01501,0.01501,0.000,1,0.0038
u_encap,u_encap.writeback_pending,core_clk,1,0.005,5.20,0.00000,1.00000,0.00652,0.00652,0.000,1,0.0038
u_txsend,u_txsend.frame_done,core_clk,1,0.005,5.20,0.00000,0.00000,0.00662,0.00662,0.000,1,0.0023
u_rxparse,u_rxparse.frame_ignore_q,core_clk,1,0.005,5.20,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0025
u_reorder,u_reorder.free_valid_q,core_clk,1,0.005,5.20,0.00000,0.00000,0.00783,0.00783,0.000,1,0.0030
u_txflow,u_txflow.stage2_p0,core_clk,1,0.005,5.19,0.00000,0.00000,0.00652,0.00652,0.000,1,0.0036
u_rxparse,u_rxparse.rx_ctl_valid_q,core_clk,1,0.005,5.19,0.00000,0.00000,0.00699,0.00699,0.000,1,0.0023
u_txflow,u_txflow.stage2_p1,core_clk,1,0.005,5.18,0.00000,0.00000,0.00839,0.00839,0.000,1,0.0028
u_rxparse,u_rxparse.patch_recent_q,core_clk,1,0.005,5.18,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0027
u_retx,u_retx.event_valid,core_clk,1,0.005,5.18,0.00000,0.00000,0.00699,0.00699,0.000,1,0.0038
u_txflow,u_txflow.stage1_p0,core_clk,1,0.005,5.18,0.00000,0.00000,0.00652,0.00652,0.000,1,0.0039
u_rxparse,u_rxparse.end_user_q,core_clk,1,0.005,5.18,0.00000,1.00000,0.00009,0.00009,0.000,1,0.0023
u_rxflow,u_rxflow.stage1_p1,core_clk,1,0.005,5.18,0.00000,0.00000,0.00559,0.00559,0.000,1,0.0038
u_rxflow,u_rxflow.stage2_p1,core_clk,1,0.005,5.18,0.00000,0.00000,0.00559,0.00559,0.000,1,0.0038
u_txflow,u_txflow.init_done,core_clk,1,0.005,5.17,0.00000,0.00000,0.00005,0.00005,0.000,1,0.0038
u_rxparse,u_rxparse.tail_pending_q,core_clk,1,0.005,5.17,0.00000,1.00000,0.00196,0.00196,0.000,1,0.0041
u_encap,u_encap.commit_valid,core_clk,1,0.005,5.17,0.00000,1.00000,0.00652,0.00652,0.000,1,0.0022
u_rxparse,u_rxparse.header_pending_q,core_clk,1,0.005,5.17,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0027
u_encap,u_encap.oversize,core_clk,1,0.005,5.16,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0034
u_encap,u_encap.lookup_busy,core_clk,1,0.005,5.16,0.00000,1.00000,0.00652,0.00652,0.000,1,0.0036
u_rxparse,u_rxparse.aborted_q,core_clk,1,0.005,5.16,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0025
u_rxparse,u_rxparse.resync_needed_q,core_clk,1,0.005,5.16,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0023
u_reorder,u_reorder.query_held_q,core_clk,1,0.005,5.15,0.00000,0.00000,0.00009,0.00009,0.000,1,0.0030
u_rxparse,u_rxparse.frame_ended_q,core_clk,1,0.005,5.15,0.00000,1.00000,0.01501,0.01501,0.000,1,0.0023
u_reorder_ram,u_reorder_ram.select_bank,core_clk,1,0.005,5.15,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0028
u_rxflow,u_rxflow.init_done,core_clk,1,0.005,5.15,0.00000,0.00000,0.00005,0.00005,0.000,1,0.0025
u_rxparse,u_rxparse.end_write_pending_q,core_clk,1,0.005,5.15,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0027
u_rxparse,u_rxparse.end_short_q,core_clk,1,0.005,5.15,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0023
u_eth_rx_fifo,u_eth_rx_fifo.full_seen_q,core_clk,1,0.005,5.15,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0022
u_rxparse,u_rxparse.patch_valid_q,core_clk,1,0.005,5.14,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0038
u_rxparse,u_rxparse.engine_read_done_q,core_clk,1,0.005,5.14,0.00000,0.00000,0.00019,0.00019,0.000,1,0.0038
u_txflow,u_txflow.stage1_p1,core_clk,1,0.005,5.14,0.00000,0.00000,0.00839,0.00839,0.000,1,0.0029
u_reorder,u_reorder.query_pending_q,core_clk,1,0.005,5.14,0.00000,0.00000,0.00019,0.00019,0.000,1,0.0030
u_txsend,u_txsend.slot_mac_busy,core_clk,1,0.005,5.14,0.00000,1.00000,0.00839,0.00839,0.000,1,0.0028
u_retx,u_retx.offer_replay,core_clk,1,0.005,5.14,0.00000,0.00000,0.00009,0.00009,0.000,1,0.0023
u_txsend,u_txsend.slot_mac_wait,core_clk,1,0.005,5.13,0.00000,1.00000,0.00839,0.00839,0.000,1,0.0027
u_rio_tx_fifo,u_rio_tx_fifo.full_q,core_clk,1,0.005,5.13,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0021
u_retx,u_retx.resync_seen_q,core_clk,1,0.005,5.13,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0039
u_regs,u_regs.control[*],fab_clk,2,0.005,2.56,0.00000,1.00000,0.00009,0.00009,0.000,1,0.0049
u_reorder_ram,u_reorder_ram.read_bank,core_clk,1,0.005,5.12,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0023
u_retx,u_retx.read_owner_1,core_clk,1,0.005,5.12,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0028
u_retx,u_retx.read_owner_2,core_clk,1,0.005,5.12,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0028
u_rxparse,u_rxparse.nak_needed_q,core_clk,1,0.005,5.11,0.00000,1.00000,0.00009,0.00009,0.000,1,0.0041
u_rxflow,u_rxflow.unit_allowed_q,core_clk,1,0.005,5.09,0.00000,1.00000,0.00149,0.00149,0.000,1,0.0038
u_txflow,u_txflow.unit_allowed_q,core_clk,1,0.005,5.06,0.00000,1.00000,0.00014,0.00014,0.000,1,0.0027
u_retx,u_retx.event_blocked,core_clk,1,0.005,5.04,0.00000,0.00000,0.00112,0.00112,0.000,1,0.0031
u_retx,u_retx.quiet,core_clk,1,0.005,5.04,0.00000,1.00000,0.00005,0.00005,0.000,1,0.0031
u_retx,u_retx.sync_offer_valid,core_clk,1,0.005,5.04,0.00000,0.00000,0.00140,0.00140,0.000,1,0.0031
u_rxparse,u_rxparse.mac_low_ok_q,core_clk,1,0.005,5.04,0.00000,1.00000,0.00005,0.00005,0.000,1,0.0041
u_ackq,u_ackq.pick_valid_q,core_clk,1,0.005,5.03,0.00000,0.00000,0.00680,0.00680,0.000,1,0.0030
u_rxparse,u_rxparse.check_ok_q,core_clk,1,0.005,5.02,0.00000,1.00000,0.00014,0.00014,0.000,1,0.0027
u_rxparse,u_rxparse.mac_high_ok_q,core_clk,1,0.005,5.01,0.00000,1.00000,0.00005,0.00005,0.000,1,0.0026
u_txsend,u_txsend.slot_ready,core_clk,1,0.005,4.98,0.00000,1.00000,0.01501,0.01501,0.000,1,0.0022
u_txsend,u_txsend.slot_valid,core_clk,1,0.005,4.97,0.00000,1.00000,0.01501,0.01501,0.000,1,0.0022
u_regs,u_regs.table_ack,core_clk,1,0.005,4.93,0.00000,1.00000,0.00820,0.00820,0.000,1,0.0024
u_retx,u_retx.desc_replay[*],core_clk,16,0.005,0.30,1.00000,1.00000,0.00009,0.00001,1.000,1,0.0087
u_retx,u_retx.desc_sync_held[*],core_clk,16,0.005,0.30,1.00000,1.00000,0.00019,0.00008,1.000,1,0.0087
u_retx,u_retx.desc_held[*],core_clk,16,0.005,0.30,1.00000,1.00000,0.00019,0.00008,1.000,1,0.0087
u_window,u_window.read_bank,core_clk,1,0.005,4.70,0.00000,1.00000,0.00019,0.00019,0.000,1,0.0019
u_window,u_window.select_bank,core_clk,1,0.005,4.69,0.00000,0.00000,0.00019,0.00019,0.000,1,0.0019
u_rio_tx_fifo,u_rio_tx_fifo.held,core_clk,1,0.005,4.66,0.00000,0.00000,0.00643,0.00643,0.000,1,0.0034
u_retx,u_retx.desc_unsent[*],core_clk,16,0.005,0.29,1.00000,1.00000,0.00047,0.00041,1.000,1,0.0088
u_rxparse,u_rxparse.cut_pushed_q,core_clk,1,0.005,4.53,0.00000,1.00000,0.00643,0.00643,0.000,1,0.0027
u_retx,u_retx.scan_unsynced,core_clk,1,0.004,4.49,0.00000,0.00000,0.04087,0.04087,0.000,1,0.0039
u_encap,u_encap.packet_lock,core_clk,1,0.004,4.45,0.00000,1.00000,0.00652,0.00652,0.000,1,0.0036
u_retx,u_retx.space_ready,core_clk,1,0.004,4.45,0.00000,0.00000,0.00191,0.00191,0.000,1,0.0041
u_retx,u_retx.offer_valid,core_clk,1,0.004,4.41,0.00000,0.00000,0.00662,0.00662,0.000,1,0.0023
u_rxparse,u_rxparse.cut_open_q,core_clk,1,0.004,4.40,0.00000,1.00000,0.00643,0.00643,0.000,1,0.0027
u_rxparse,u_rxparse.in_keep_q[*],core_clk,4,0.004,1.09,1.00000,1.00000,0.00396,0.00217,1.000,1,0.0037
u_retx,u_retx.event_synced,core_clk,1,0.004,4.32,0.00000,0.00000,0.00009,0.00009,0.000,1,0.0039
u_retx,u_retx.commit_synced,core_clk,1,0.004,4.30,0.00000,0.00000,0.00075,0.00075,0.000,1,0.0028
u_rxparse,u_rxparse.decided_q,core_clk,1,0.004,4.28,0.00000,1.00000,0.01501,0.01501,0.000,1,0.0023
u_rxparse,u_rxparse.read_done_q,core_clk,1,0.004,4.27,0.00000,1.00000,0.01501,0.01501,0.000,1,0.0023
u_rxparse,u_rxparse.query_valid_q,core_clk,1,0.004,4.25,0.00000,0.00000,0.01501,0.01501,0.000,1,0.0023
u_rxparse,u_rxparse.have_sequence_q,core_clk,1,0.004,4.23,0.00000,1.00000,0.01501,0.01501,0.000,1,0.0023
u_rxparse,u_rxparse.have_check_q,core_clk,1,0.004,4.22,0.00000,1.00000,0.01501,0.01501,0.000,1,0.0023
u_rxparse,u_rxparse.read_issued_q,core_clk,1,0.004,4.22,0.00000,1.00000,0.01501,0.01501,0.000,1,0.0023
u_rxparse,u_rxparse.flags_valid_q,core_clk,1,0.004,4.21,0.00000,0.00000,0.01501,0.01501,0.000,1,0.0023
u_retx,u_retx.commit_hold,core_clk,1,0.004,4.21,0.00000,0.00000,0.00051,0.00051,0.000,1,0.0039
u_retx,u_retx.commit_sync_hold,core_clk,1,0.004,4.21,0.00000,0.00000,0.00051,0.00051,0.000,1,0.0028
u_rxparse,u_rxparse.rmw_open_q,core_clk,1,0.004,4.21,0.00000,1.00000,0.01501,0.01501,0.000,1,0.0023
u_rxparse,u_rxparse.query_stage_q,core_clk,1,0.004,4.20,0.00000,0.00000,0.01501,0.01501,0.000,1,0.0023
u_txsend,u_txsend.slot_control,core_clk,1,0.004,4.20,0.00000,1.00000,0.00378,0.00378,0.000,1,0.0022
u_txsend,u_txsend.current_active,core_clk,1,0.004,4.19,0.00000,1.00000,0.00289,0.00289,0.000,1,0.0023
u_eth_tx_fifo,u_eth_tx_fifo.g_entry[*].flag[*],core_clk,32,0.004,0.12,1.00000,0.00000,0.00149,0.00091,1.000,16,0.0080
u_retx,u_retx.desc_armed[*],core_clk,16,0.004,0.24,1.00000,1.00000,0.00056,0.00041,1.000,1,0.0088
u_retx,u_retx.desc_expired[*],core_clk,16,0.004,0.23,1.00000,1.00000,0.00005,0.00005,1.000,1,0.0087
u_regs,u_regs.table_rdata[*],core_clk,64,0.004,0.06,1.00000,1.00000,0.00149,0.00092,1.000,1,0.0181
u_rio_rx_open_sync,u_rio_rx_open_sync.stage1,rio_clk,1,0.004,3.51,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0019
u_eth_rx_skid,u_eth_rx_skid.skid_valid,eth_rx_clk,1,0.003,3.46,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0021
u_rst_rio,u_rst_rio.u_sync.stage1,rio_clk,1,0.003,3.44,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0175
u_eth_rx_open_sync,u_eth_rx_open_sync.stage1,eth_rx_clk,1,0.003,3.44,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0037
u_rst_eth_rx,u_rst_eth_rx.u_sync.stage1,eth_rx_clk,1,0.003,3.43,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0037
u_rst_rio,u_rst_rio.u_sync.stage2,rio_clk,1,0.003,3.43,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0181
u_rst_eth_tx,u_rst_eth_tx.u_sync.stage1,eth_tx_clk,1,0.003,3.43,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0043
u_rst_eth_rx,u_rst_eth_rx.u_sync.stage2,eth_rx_clk,1,0.003,3.43,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0123
u_rst_eth_tx,u_rst_eth_tx.u_sync.stage2,eth_tx_clk,1,0.003,3.43,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0043
u_eth_rx_fifo,u_eth_rx_fifo.full_q,eth_rx_clk,1,0.003,3.39,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0024
u_eth_rx_open_sync,u_eth_rx_open_sync.stage2,eth_rx_clk,1,0.003,3.38,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0037
u_rio_rx_open_sync,u_rio_rx_open_sync.stage2,rio_clk,1,0.003,3.38,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0018
u_eth_rx_skid,u_eth_rx_skid.ready_q,eth_rx_clk,1,0.003,3.37,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0021
u_encap,u_encap.window_write_mask[*],core_clk,4,0.003,0.84,1.00000,1.00000,0.01193,0.00930,1.000,1,0.0024
u_rxparse,u_rxparse.out_keep_q[*],core_clk,4,0.003,0.81,1.00000,1.00000,0.00322,0.00154,1.000,1,0.0030
u_rxflow,u_rxflow.stage2_flow[*],core_clk,8,0.003,0.39,1.00000,0.00000,0.03127,0.02008,1.000,1,0.0084
u_rio_tx_fifo,u_rio_tx_fifo.valid_q,rio_clk,1,0.003,3.13,0.00000,0.00000,0.03506,0.03506,0.000,1,0.0023
u_eth_rx_fifo,u_eth_rx_fifo.g_entry[*].flag[*],eth_rx_clk,32,0.003,0.10,1.00000,0.00000,0.00200,0.00072,1.000,16,0.0049
u_rio_tx_out,u_rio_tx_out.valid_q,rio_clk,1,0.003,3.07,0.00000,1.00000,0.03405,0.03405,0.000,1,0.0023
u_eth_rx_skid,u_eth_rx_skid.main_valid,eth_rx_clk,1,0.003,2.99,0.00000,1.00000,0.05841,0.05841,0.000,1,0.0021
u_rio_rx_skid,u_rio_rx_skid.main_valid,rio_clk,1,0.003,2.96,0.00000,1.00000,0.03148,0.03148,0.000,1,0.0014
u_rio_rx_skid,u_rio_rx_skid.ready_q,rio_clk,1,0.003,2.96,0.00000,0.00000,0.00336,0.00336,0.000,1,0.0018
u_eth_tx_out,u_eth_tx_out.valid_q,eth_tx_clk,1,0.003,2.95,0.00000,1.00000,0.00358,0.00358,0.000,1,0.0036
u_rio_rx_skid,u_rio_rx_skid.skid_valid,rio_clk,1,0.003,2.92,0.00000,0.00000,0.00329,0.00329,0.000,1,0.0018
u_rio_rx_fifo,u_rio_rx_fifo.full_q,rio_clk,1,0.003,2.92,0.00000,0.00000,0.00329,0.00329,0.000,1,0.0021
u_ackq,u_ackq.entry_flow_q[*],core_clk,128,0.003,0.02,1.00000,1.00000,0.00112,0.00010,1.000,1,0.0208
u_ackq,u_ackq.ack_count_q[*],core_clk,128,0.003,0.02,1.00000,0.00000,0.00326,0.00005,1.000,1,0.0206
u_eth_tx_fifo,u_eth_tx_fifo.valid_q,eth_tx_clk,1,0.003,2.81,0.00000,0.00000,0.00358,0.00358,0.000,1,0.0036
u_regs,u_regs.commit_high[*],fab_clk,32,0.003,0.09,1.00000,1.00000,0.00746,0.00564,1.000,1,0.0097
u_regs,u_regs.stat_clear,fab_clk,1,0.003,2.63,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0018
u_regs,u_regs.write_index_valid,fab_clk,1,0.003,2.63,0.00000,1.00000,0.01529,0.01529,0.000,1,0.0032
u_regs,u_regs.ahb_hreadyout,fab_clk,1,0.003,2.63,0.00000,1.00000,0.03626,0.03626,0.000,1,0.0018
u_rst_fab,u_rst_fab.u_sync.stage1,fab_clk,1,0.003,2.63,0.00000,0.00000,0.00009,0.00009,0.000,1,0.0024
u_rst_fab,u_rst_fab.u_sync.stage2,fab_clk,1,0.003,2.62,0.00000,0.00000,0.00009,0.00009,0.000,1,0.0024
u_regs,u_regs.table_request,fab_clk,1,0.003,2.62,0.00000,1.00000,0.01640,0.01640,0.000,1,0.0032
u_regs,u_regs.ahb_hresp,fab_clk,1,0.003,2.59,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0018
u_regs,u_regs.stat_clear_write,fab_clk,1,0.003,2.59,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0018
u_regs,u_regs.irq,fab_clk,1,0.003,2.51,0.00000,0.00000,0.00009,0.00009,0.000,1,0.0018
u_reorder,u_reorder.g_slot[*].flow_q[*],core_clk,128,0.002,0.02,1.00000,0.00000,0.00005,0.00000,1.000,16,0.0325
u_txflow,u_txflow.stage2_flow[*],core_clk,8,0.002,0.29,1.00000,0.00000,0.02428,0.01418,1.000,1,0.0073
u_txsend,u_txsend.current_mac[*],core_clk,48,0.002,0.05,1.00000,0.00000,0.00005,0.00002,1.000,1,0.0111
u_retx,u_retx.resync_timer[*][*],core_clk,64,0.002,0.03,1.00000,1.00000,0.00452,0.00048,1.000,8,0.0563
u_retx,u_retx.g_entry[*].flow_q[*],core_clk,128,0.002,0.01,1.00000,0.00000,0.00019,0.00010,1.000,16,0.0194
u_regs,u_regs.table_flow[*],fab_clk,8,0.002,0.22,1.00000,1.00000,0.00103,0.00082,1.000,1,0.0029
u_rio_tx_fifo,u_rio_tx_fifo.g_entry[*].flag[*],core_clk,32,0.002,0.05,1.00000,0.00000,0.00065,0.00020,1.000,16,0.0726
u_rxparse,u_rxparse.distance_q[*],core_clk,16,0.002,0.11,1.00000,0.00000,0.00452,0.00443,1.000,1,0.0077
u_regs,u_regs.stage_lo[*],fab_clk,32,0.002,0.05,1.00000,0.00000,0.00447,0.00306,1.000,1,0.0097
u_rio_rx_fifo,u_rio_rx_fifo.g_entry[*].flag[*],rio_clk,32,0.002,0.05,1.00000,0.00000,0.00179,0.00107,1.000,16,0.0051
u_reorder,u_reorder.g_slot[*].length_q[*],core_clk,144,0.001,0.01,1.00000,0.00000,0.00005,0.00000,1.000,16,0.0366
u_encap,u_encap.tail_data[*],core_clk,16,0.001,0.09,1.00000,1.00000,0.00158,0.00119,1.000,1,0.0058
u_encap,u_encap.check_sum[*],core_clk,16,0.001,0.09,1.00000,0.00000,0.00457,0.00177,1.000,1,0.0091
u_retx,u_retx.g_entry[*].start_q[*],core_clk,176,0.001,0.01,1.00000,0.00000,0.00023,0.00011,1.000,16,0.0266
u_rxparse,u_rxparse.check_sum_q[*],core_clk,18,0.001,0.08,1.00000,1.00000,0.00424,0.00188,1.000,1,0.0037
u_rxparse,u_rxparse.stat_skip_count_q[*],core_clk,16,0.001,0.08,1.00000,0.00000,0.00331,0.00322,1.000,1,0.0024
u_rxparse,u_rxparse.in_user_q,core_clk,1,0.001,1.25,1.00000,1.00000,0.00009,0.00009,1.000,1,0.0009
u_rxparse,u_rxparse.check_word_q[*],core_clk,16,0.001,0.08,1.00000,1.00000,0.00452,0.00216,1.000,1,0.0053
u_retx,u_retx.resync_pending[*],core_clk,8,0.001,0.15,1.00000,1.00000,0.00037,0.00017,1.000,1,0.0039
u_retx,u_retx.resync_stale[*],core_clk,8,0.001,0.15,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0038
u_encap,u_encap.destination_mac[*],core_clk,48,0.001,0.03,1.00000,1.00000,0.00005,0.00002,1.000,1,0.0062
u_retx,u_retx.resync_skip[*],core_clk,8,0.001,0.15,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0038
u_retx,u_retx.resync_valid[*],core_clk,8,0.001,0.15,1.00000,1.00000,0.00019,0.00009,1.000,1,0.0038
u_encap,u_encap.check_folded[*],core_clk,17,0.001,0.07,1.00000,0.00000,0.00457,0.00167,1.000,1,0.0095
u_encap,u_encap.check_raw[*],core_clk,18,0.001,0.07,1.00000,0.00000,0.00457,0.00157,1.000,1,0.0073
u_regs,u_regs.write_index[*],fab_clk,5,0.001,0.23,1.00000,1.00000,0.00177,0.00147,1.000,1,0.0018
u_retx,u_retx.g_entry[*].words_q[*],core_clk,112,0.001,0.01,1.00000,0.00000,0.00023,0.00009,1.000,16,0.0169
u_regs,u_regs.stat_index[*],fab_clk,5,0.001,0.22,1.00000,1.00000,0.00158,0.00060,1.000,1,0.0027
u_txsend,u_txsend.slot_mac[*],core_clk,48,0.001,0.02,1.00000,0.00000,0.00005,0.00002,1.000,1,0.0127
u_reorder,u_reorder.query_sequence_q[*],core_clk,16,0.001,0.07,1.00000,0.00000,0.00312,0.00068,1.000,1,0.0072
u_reorder,u_reorder.g_slot[*].sequence_q[*],core_clk,256,0.001,0.00,1.00000,0.00000,0.00005,0.00000,1.000,16,0.0651
u_rxparse,u_rxparse.in_last_q,core_clk,1,0.001,1.00,1.00000,1.00000,0.01496,0.01496,1.000,1,0.0009
u_retx,u_retx.g_entry[*].seq_q[*],core_clk,256,0.001,0.00,1.00000,0.00000,0.00019,0.00002,1.000,16,0.0387
u_rxparse,u_rxparse.end_word_q[*],core_clk,7,0.001,0.13,1.00000,1.00000,0.00289,0.00230,1.000,1,0.0014
u_rxparse,u_rxparse.out_last_q,core_clk,1,0.001,0.88,1.00000,1.00000,0.00536,0.00536,1.000,1,0.0007
u_txsend,u_txsend.check_sum[*],core_clk,17,0.001,0.05,1.00000,0.00000,0.00256,0.00111,1.000,1,0.0080
u_rxparse,u_rxparse.length_q[*],core_clk,9,0.001,0.09,1.00000,1.00000,0.00270,0.00196,1.000,1,0.0018
u_txsend,u_txsend.slot_check[*],core_clk,16,0.001,0.05,1.00000,0.00000,0.00261,0.00123,1.000,1,0.0108
u_reorder,u_reorder.buffer_data_q[*],core_clk,128,0.001,0.01,1.00000,0.00000,0.00033,0.00017,1.000,1,0.0379
u_txsend,u_txsend.current_check[*],core_clk,16,0.001,0.05,1.00000,0.00000,0.00261,0.00120,1.000,1,0.0038
u_txflow,u_txflow.clear_index[*],core_clk,8,0.001,0.10,1.00000,0.00000,0.01193,0.00297,1.000,1,0.0071
u_rxflow,u_rxflow.clear_index[*],core_clk,8,0.001,0.10,1.00000,0.00000,0.01193,0.00297,1.000,1,0.0079
u_rxparse,u_rxparse.sequence_q[*],core_clk,16,0.001,0.05,1.00000,1.00000,0.00312,0.00068,1.000,1,0.0032
u_rxparse,u_rxparse.end_event_sequence_q[*],core_clk,16,0.001,0.05,1.00000,0.00000,0.00312,0.00067,1.000,1,0.0021
u_rxparse,u_rxparse.rx_ctl_seq_q[*],core_clk,16,0.001,0.05,1.00000,0.00000,0.00312,0.00068,1.000,1,0.0021
u_rxparse,u_rxparse.context_expected_q[*],core_clk,16,0.001,0.05,1.00000,1.00000,0.00326,0.00072,1.000,1,0.0065
u_txsend,u_txsend.slot_start[*],core_clk,11,0.001,0.07,1.00000,1.00000,0.00210,0.00131,1.000,1,0.0028
u_txsend,u_txsend.slot_seq[*],core_clk,16,0.001,0.05,1.00000,1.00000,0.00149,0.00033,1.000,1,0.0041
u_retx,u_retx.event_seq[*],core_clk,16,0.001,0.04,1.00000,0.00000,0.00312,0.00068,1.000,1,0.0036
u_reorder,u_reorder.query_flow_q[*],core_clk,8,0.001,0.09,1.00000,0.00000,0.00452,0.00362,1.000,1,0.0036
u_regs,u_regs.src_mac_lo[*],fab_clk,32,0.001,0.02,1.00000,0.00000,0.00009,0.00005,1.000,1,0.0116
u_regs,u_regs.stage_hi[*],fab_clk,32,0.001,0.02,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0079
u_txsend,u_txsend.current_seq[*],core_clk,16,0.001,0.04,1.00000,0.00000,0.00149,0.00033,1.000,1,0.0037
u_txsend,u_txsend.current_tail_keep[*],core_clk,4,0.001,0.17,1.00000,0.00000,0.00107,0.00075,1.000,1,0.0009
u_rxparse,u_rxparse.patch_expected_q[*],core_clk,16,0.001,0.04,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0065
u_ackq,u_ackq.ack_expired_q[*],core_clk,16,0.001,0.04,1.00000,0.00000,0.00331,0.00040,1.000,1,0.0080
u_rxparse,u_rxparse.rx_ctl_flow_q[*],core_clk,8,0.001,0.08,1.00000,0.00000,0.00452,0.00362,1.000,1,0.0010
u_ackq,u_ackq.ctl_seq_q[*],core_clk,16,0.001,0.04,1.00000,1.00000,0.00149,0.00033,1.000,1,0.0057
u_txsend,u_txsend.slot_flow[*],core_clk,8,0.001,0.07,1.00000,1.00000,0.00266,0.00213,1.000,1,0.0020
u_retx,u_retx.event_flow[*],core_clk,8,0.001,0.07,1.00000,0.00000,0.00452,0.00362,1.000,1,0.0019
u_rxparse,u_rxparse.flow_q[*],core_clk,8,0.001,0.07,1.00000,1.00000,0.00452,0.00362,1.000,1,0.0027
u_rxparse,u_rxparse.end_event_flow_q[*],core_clk,8,0.001,0.07,1.00000,0.00000,0.00452,0.00362,1.000,1,0.0011
u_reorder,u_reorder.slot_open_q[*],core_clk,16,0.001,0.03,1.00000,1.00000,0.00009,0.00001,1.000,1,0.0049
u_txsend,u_txsend.slot_words[*],core_clk,7,0.000,0.07,1.00000,1.00000,0.00280,0.00225,1.000,1,0.0018
u_encap,u_encap.packet_start[*],core_clk,11,0.000,0.04,1.00000,1.00000,0.00210,0.00119,1.000,1,0.0043
u_encap,u_encap.length[*],core_clk,9,0.000,0.05,1.00000,1.00000,0.00154,0.00131,1.000,1,0.0033
u_txsend,u_txsend.current_flow[*],core_clk,8,0.000,0.05,1.00000,0.00000,0.00266,0.00213,1.000,1,0.0019
u_reorder,u_reorder.pick_q[*],core_clk,16,0.000,0.03,1.00000,0.00000,0.00019,0.00001,1.000,1,0.0033
u_encap,u_encap.writeback_seq[*],core_clk,16,0.000,0.03,1.00000,1.00000,0.00205,0.00040,1.000,1,0.0070
u_ackq,u_ackq.entry_valid_q[*],core_clk,16,0.000,0.03,1.00000,0.00000,0.00419,0.00044,1.000,1,0.0026
u_rxparse,u_rxparse.event_sequence_q[*],core_clk,16,0.000,0.03,1.00000,1.00000,0.00191,0.00038,1.000,1,0.0056
u_ackq,u_ackq.ack_owed_q[*],core_clk,16,0.000,0.03,1.00000,0.00000,0.00326,0.00035,1.000,1,0.0026
u_ackq,u_ackq.ctl_flow_q[*],core_clk,8,0.000,0.05,1.00000,1.00000,0.00200,0.00176,1.000,1,0.0028
u_ackq,u_ackq.read_expected_q[*],core_clk,16,0.000,0.02,1.00000,0.00000,0.00140,0.00033,1.000,1,0.0087
u_reorder,u_reorder.free_expected_q[*],core_clk,16,0.000,0.02,1.00000,1.00000,0.00196,0.00041,1.000,1,0.0067
u_ackq,u_ackq.reply_owed_q[*],core_clk,16,0.000,0.02,1.00000,0.00000,0.00084,0.00008,1.000,1,0.0026
u_ackq,u_ackq.resync_owed_q[*],core_clk,16,0.000,0.02,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0026
u_ackq,u_ackq.nak_owed_q[*],core_clk,16,0.000,0.02,1.00000,0.00000,0.00009,0.00001,1.000,1,0.0026
u_retx,u_retx.synced[*],core_clk,256,0.000,0.00,1.00000,0.00000,0.00009,0.00000,1.000,1,0.0917
u_ackq,u_ackq.ack_due_q[*],core_clk,16,0.000,0.02,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0026
u_reorder,u_reorder.slot_valid_q[*],core_clk,16,0.000,0.02,1.00000,1.00000,0.00009,0.00001,1.000,1,0.0049
u_reorder,u_reorder.slot_check_q[*],core_clk,16,0.000,0.02,1.00000,1.00000,0.00019,0.00001,1.000,1,0.0049
u_regs,u_regs.src_mac_hi[*],fab_clk,16,0.000,0.02,1.00000,0.00000,0.00009,0.00002,1.000,1,0.0050
u_encap,u_encap.sequence_number[*],core_clk,16,0.000,0.02,1.00000,1.00000,0.00200,0.00035,1.000,1,0.0022
u_encap,u_encap.tail_mask[*],core_clk,2,0.000,0.15,1.00000,1.00000,0.00107,0.00103,1.000,1,0.0007
u_reorder,u_reorder.free_flow_q[*],core_clk,8,0.000,0.04,1.00000,1.00000,0.00219,0.00178,1.000,1,0.0034
u_regs,u_regs.table_write,fab_clk,1,0.000,0.30,1.00000,1.00000,0.00755,0.00755,1.000,1,0.0004
u_reorder,u_reorder.free_base_q[*],core_clk,11,0.000,0.03,1.00000,0.00000,0.00009,0.00002,1.000,1,0.0023
u_regs,u_regs.table_half,fab_clk,1,0.000,0.29,1.00000,1.00000,0.01053,0.01053,1.000,1,0.0004
u_rxparse,u_rxparse.event_flow_q[*],core_clk,8,0.000,0.03,1.00000,1.00000,0.00219,0.00179,1.000,1,0.0028
u_retx,u_retx.g_entry[*].tail_q[*],core_clk,32,0.000,0.01,1.00000,0.00000,0.00019,0.00008,1.000,16,0.0048
u_encap,u_encap.writeback_flow[*],core_clk,8,0.000,0.03,1.00000,1.00000,0.00154,0.00146,1.000,1,0.0035
u_txsend,u_txsend.slot_index[*],core_clk,5,0.000,0.05,1.00000,1.00000,0.00275,0.00125,1.000,1,0.0013
u_txsend,u_txsend.current_index[*],core_clk,5,0.000,0.05,1.00000,0.00000,0.00275,0.00125,1.000,1,0.0012
u_encap,u_encap.packet_flow[*],core_clk,8,0.000,0.03,1.00000,1.00000,0.00154,0.00146,1.000,1,0.0031
u_regs,u_regs.table_select,fab_clk,1,0.000,0.23,1.00000,1.00000,0.00289,0.00289,1.000,1,0.0004
u_rxparse,u_rxparse.type_q[*],core_clk,4,0.000,0.06,1.00000,1.00000,0.00368,0.00136,1.000,1,0.0013
u_rxparse,u_rxparse.rx_ctl_type_q[*],core_clk,3,0.000,0.06,1.00000,0.00000,0.00368,0.00182,1.000,1,0.0004
u_rxparse,u_rxparse.end_event_kind_q[*],core_clk,3,0.000,0.06,1.00000,0.00000,0.00368,0.00242,1.000,1,0.0004
u_rxparse,u_rxparse.version_q[*],core_clk,4,0.000,0.04,1.00000,1.00000,0.00005,0.00001,1.000,1,0.0013
u_retx,u_retx.event_type[*],core_clk,3,0.000,0.05,1.00000,0.00000,0.00368,0.00182,1.000,1,0.0007
u_txsend,u_txsend.slot_type[*],core_clk,3,0.000,0.05,1.00000,1.00000,0.00103,0.00067,1.000,1,0.0008
u_retx,u_retx.resync_next[*][*],core_clk,128,0.000,0.00,1.00000,1.00000,0.00019,0.00001,1.000,8,0.0207
u_retx,u_retx.resync_seq[*][*],core_clk,128,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,8,0.0207
u_retx,u_retx.resync_beyond[*][*],core_clk,128,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,8,0.0207
u_txsend,u_txsend.current_type[*],core_clk,3,0.000,0.04,1.00000,0.00000,0.00103,0.00067,1.000,1,0.0007
u_ackq,u_ackq.ctl_type_q[*],core_clk,3,0.000,0.04,1.00000,1.00000,0.00075,0.00033,1.000,1,0.0011
u_rxparse,u_rxparse.behind_q,core_clk,1,0.000,0.12,1.00000,0.00000,0.00443,0.00443,1.000,1,0.0005
u_reorder,u_reorder.write_address_q[*],core_clk,11,0.000,0.01,1.00000,1.00000,0.00140,0.00024,1.000,1,0.0040
u_retx,u_retx.resync_flow[*][*],core_clk,64,0.000,0.00,1.00000,1.00000,0.00009,0.00002,1.000,8,0.0103
u_txsend,u_txsend.slot_tail[*],core_clk,2,0.000,0.06,1.00000,1.00000,0.00140,0.00137,1.000,1,0.0005
u_reorder,u_reorder.read_address_q[*],core_clk,11,0.000,0.01,1.00000,1.00000,0.00140,0.00024,1.000,1,0.0027
u_reorder,u_reorder.free_index_q[*],core_clk,4,0.000,0.03,1.00000,0.00000,0.00009,0.00002,1.000,1,0.0008
u_rxparse,u_rxparse.in_order_q,core_clk,1,0.000,0.11,1.00000,0.00000,0.00503,0.00503,1.000,1,0.0005
(spare),"(spare, clock tied off)",none,124,0.000,0.00,0.00000,0.00000,0.00000,0.00000,0.000,124,0.0000
u_rxparse,u_rxparse.event_kind_q[*],core_clk,3,0.000,0.03,1.00000,1.00000,0.00084,0.00053,1.000,1,0.0011
u_reorder,u_reorder.read_count_q[*],core_clk,7,0.000,0.01,1.00000,1.00000,0.00140,0.00037,1.000,1,0.0017
u_txsend,u_txsend.slot_replay,core_clk,1,0.000,0.08,1.00000,1.00000,0.00009,0.00009,1.000,1,0.0003
u_txsend,u_txsend.current_control,core_clk,1,0.000,0.07,1.00000,0.00000,0.00378,0.00378,1.000,1,0.0002
u_rxparse,u_rxparse.tail_short_q,core_clk,1,0.000,0.06,1.00000,1.00000,0.00140,0.00140,1.000,1,0.0002
u_rxparse,u_rxparse.context_synced_q,core_clk,1,0.000,0.05,1.00000,1.00000,0.00042,0.00042,1.000,1,0.0004
u_rxparse,u_rxparse.length_ok_q,core_clk,1,0.000,0.05,1.00000,1.00000,0.00005,0.00005,1.000,1,0.0002
u_rxparse,u_rxparse.ethertype_ok_q,core_clk,1,0.000,0.05,1.00000,1.00000,0.00005,0.00005,1.000,1,0.0003
u_rxparse,u_rxparse.context_nak_q,core_clk,1,0.000,0.04,1.00000,1.00000,0.00028,0.00028,1.000,1,0.0004
u_rxparse,u_rxparse.context_enable_q,core_clk,1,0.000,0.04,1.00000,1.00000,0.00005,0.00005,1.000,1,0.0004
u_reorder,u_reorder.free_all_q,core_clk,1,0.000,0.04,1.00000,1.00000,0.00075,0.00075,1.000,1,0.0004
u_reorder,u_reorder.engine_expected_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00014,0.00001,1.000,1,0.0065
u_reorder,u_reorder.writing_index_q[*],core_clk,4,0.000,0.01,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0015
u_reorder,u_reorder.compare_flow_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00005,0.00000,1.000,1,0.0051
u_reorder,u_reorder.engine_flow_q[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00005,0.00002,1.000,1,0.0032
u_reorder,u_reorder.free_mark_q,core_clk,1,0.000,0.03,1.00000,1.00000,0.00014,0.00014,1.000,1,0.0004
u_encap,u_encap.packet_enabled,core_clk,1,0.000,0.02,1.00000,0.00000,0.00005,0.00005,1.000,1,0.0004
u_reorder,u_reorder.compare_hit_q[*],core_clk,16,0.000,0.00,1.00000,0.00000,0.00009,0.00001,1.000,1,0.0051
u_rxparse,u_rxparse.engine_read_expected_q[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00009,0.00001,1.000,1,0.0086
u_retx,u_retx.giveup_match[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0022
u_reorder,u_reorder.buffer_last_q[*],core_clk,4,0.000,0.00,1.00000,0.00000,0.00005,0.00001,1.000,1,0.0012
u_reorder,u_reorder.release_words_q[*],core_clk,7,0.000,0.00,1.00000,0.00000,0.00009,0.00005,1.000,1,0.0036
u_retx,u_retx.giveup_next[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0022
u_retx,u_retx.giveup_seq[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0022
u_retx,u_retx.giveup_lost[*],core_clk,16,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0022
u_reorder,u_reorder.release_keep_q[*],core_clk,4,0.000,0.00,1.00000,0.00000,0.00005,0.00005,1.000,1,0.0020
u_retx,u_retx.giveup_flow[*],core_clk,8,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0011
u_reorder,u_reorder.release_index_q[*],core_clk,4,0.000,0.00,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0020
u_retx,u_retx.giveup_index[*],core_clk,5,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0007
u_retx,u_retx.giveup_entry[*],core_clk,3,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0004
u_retx,u_retx.giveup_found,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0001
u_retx,u_retx.giveup_refresh,core_clk,1,0.000,0.00,1.00000,1.00000,0.00000,0.00000,1.000,1,0.0001
