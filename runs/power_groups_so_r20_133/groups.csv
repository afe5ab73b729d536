unit,group,clock,flops,power_mw,per_flop_uw,gated_share,enable_share,change_max,change_mean,behind_gate,words,tree_mw
u_txsend,u_txsend.queue_entry[*][*],core_clk,296,1.481,5.01,0.00000,1.00000,0.01096,0.00805,0.000,8,0.5606
u_ackq,u_ackq.reply_sequence_q[*],core_clk,256,1.464,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.5170
u_ackq,u_ackq.nak_sequence_q[*],core_clk,256,1.462,5.71,0.00000,1.00000,0.00004,0.00000,0.000,1,0.5029
u_ackq,u_ackq.ack_timer_q[*],core_clk,256,1.461,5.71,0.00000,0.00000,0.01456,0.00017,0.000,1,0.4998
u_retx,u_retx.synced[*],core_clk,256,1.457,5.69,0.00000,0.00000,0.00008,0.00000,0.000,1,0.5963
u_retx,u_retx.resync_seq[*][*],core_clk,128,0.733,5.73,0.00000,1.00000,0.00000,0.00000,0.000,8,0.3197
u_retx,u_retx.resync_beyond[*][*],core_clk,128,0.732,5.72,0.00000,1.00000,0.00000,0.00000,0.000,8,0.2529
u_ackq,u_ackq.ack_count_q[*],core_clk,128,0.731,5.71,0.00000,0.00000,0.00364,0.00005,0.000,1,0.2435
u_retx,u_retx.resync_next[*][*],core_clk,128,0.731,5.71,0.00000,1.00000,0.00013,0.00000,0.000,8,0.2582
u_ackq,u_ackq.entry_flow_q[*],core_clk,128,0.717,5.60,0.00000,1.00000,0.00127,0.00009,0.000,1,0.2474
u_reorder,u_reorder.buffer_data_q[*][*],core_clk,128,0.685,5.35,0.00000,1.00000,0.00080,0.00057,0.000,4,0.3520
u_retx,u_retx.desc_timer[*][*],core_clk,128,0.634,4.95,0.00000,1.00000,0.02883,0.00621,0.000,16,0.3248
u_txsend,u_txsend.stage_data[*][*],core_clk,96,0.555,5.78,0.00000,0.00000,0.08131,0.05224,0.000,3,0.2046
u_retx,u_retx.resync_flow[*][*],core_clk,64,0.362,5.66,0.00000,1.00000,0.00008,0.00002,0.000,8,0.1595
u_retx,u_retx.resync_timer[*][*],core_clk,64,0.361,5.65,0.00000,1.00000,0.00326,0.00033,0.000,8,0.1273
u_txflow,u_txflow.u_ram.read_data[*],core_clk,64,0.361,5.64,0.00000,0.00000,0.00406,0.00028,0.000,1,0.2197
u_rxflow,u_rxflow.u_ram.read_data[*],core_clk,64,0.360,5.63,0.00000,0.00000,0.00542,0.00075,0.000,1,0.1571
u_retx,u_retx.desc_tries[*][*],core_clk,64,0.359,5.62,0.00000,1.00000,0.00038,0.00009,0.000,16,0.1433
u_regs,u_regs.table_rdata[*],core_clk,64,0.357,5.58,0.00000,1.00000,0.00135,0.00084,0.000,1,0.2093
u_encap,u_encap.destination_mac[*],core_clk,48,0.274,5.70,0.00000,1.00000,0.00004,0.00002,0.000,1,0.0942
u_txsend,u_txsend.current_mac[*],core_clk,48,0.273,5.69,0.00000,1.00000,0.00004,0.00002,0.000,1,0.0911
u_txsend,u_txsend.slot_mac[*],core_clk,48,0.273,5.68,0.00000,1.00000,0.00004,0.00002,0.000,1,0.0941
u_eth_tx_fifo,u_eth_tx_fifo.g_entry[*].body[*],core_clk,560,0.244,0.44,1.00000,0.00000,0.00563,0.00428,1.000,16,0.1653
u_eth_rx_fifo,u_eth_rx_fifo.g_entry[*].body[*],eth_rx_clk,576,0.243,0.42,1.00000,0.00000,0.01134,0.00753,1.000,16,0.1213
u_encap,u_encap.window_write_data[*],core_clk,32,0.196,6.14,0.00000,1.00000,0.06565,0.05860,0.000,1,0.0766
u_rxparse,u_rxparse.in_data_q[*],core_clk,32,0.194,6.06,0.00000,1.00000,0.08745,0.07084,0.000,1,0.0823
u_reorder_ram,u_reorder_ram.u_bank1.read_data[*],core_clk,32,0.184,5.74,0.00000,0.00000,0.00000,0.00000,0.000,1,0.1095
u_reorder_ram,u_reorder_ram.u_bank2.read_data[*],core_clk,32,0.183,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0839
u_reorder_ram,u_reorder_ram.u_bank3.read_data[*],core_clk,32,0.183,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0884
u_retx,u_retx.desc_sending[*][*],core_clk,32,0.182,5.69,0.00000,1.00000,0.00051,0.00020,0.000,16,0.0718
u_window,u_window.u_bank3.read_data[*],core_clk,32,0.177,5.54,0.00000,0.00000,0.01219,0.01097,0.000,1,0.0920
u_rio_tx_fifo,u_rio_tx_fifo.g_entry[*].body[*],core_clk,704,0.177,0.25,1.00000,0.00000,0.00411,0.00249,1.000,16,0.1745
u_rxparse,u_rxparse.out_data_q[*],core_clk,32,0.176,5.48,0.00000,1.00000,0.05376,0.05194,0.000,1,0.0719
u_reorder_ram,u_reorder_ram.u_bank0.read_data[*],core_clk,32,0.175,5.47,0.00000,0.00000,0.00267,0.00232,0.000,1,0.0816
u_window,u_window.u_bank2.read_data[*],core_clk,32,0.170,5.33,0.00000,0.00000,0.01587,0.01395,0.000,1,0.0852
u_eth_tx_out,u_eth_tx_out.data_q[*],eth_tx_clk,37,0.170,4.60,0.00000,1.00000,0.14540,0.11095,0.000,1,0.1248
u_rio_rx_fifo,u_rio_rx_fifo.g_entry[*].body[*],rio_clk,688,0.170,0.25,1.00000,0.00000,0.00671,0.00429,1.000,16,0.0739
u_window,u_window.u_bank0.read_data[*],core_clk,32,0.166,5.19,0.00000,0.00000,0.02298,0.02127,0.000,1,0.0895
u_window,u_window.u_bank1.read_data[*],core_clk,32,0.160,5.01,0.00000,0.00000,0.01951,0.01712,0.000,1,0.0953
u_rio_tx_out,u_rio_tx_out.data_q[*],rio_clk,46,0.155,3.38,0.00000,1.00000,0.09234,0.06266,0.000,1,0.1069
u_rio_rx_skid,u_rio_rx_skid.main_data[*],rio_clk,45,0.155,3.44,0.00000,1.00000,0.08881,0.06164,0.000,1,0.1024
u_eth_rx_skid,u_eth_rx_skid.main_data[*],eth_rx_clk,38,0.141,3.71,0.00000,1.00000,0.14926,0.10275,0.000,1,0.0914
u_rio_rx_skid,u_rio_rx_skid.skid_data[*],rio_clk,45,0.136,3.03,0.00000,1.00000,0.00058,0.00034,0.000,1,0.1015
u_eth_rx_skid,u_eth_rx_skid.skid_data[*],eth_rx_clk,38,0.130,3.42,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0920
u_rxparse,u_rxparse.stat_event_q[*],core_clk,18,0.107,5.92,0.00000,0.00000,0.26980,0.01534,0.000,1,0.0636
u_txsend,u_txsend.stat_event[*],core_clk,18,0.104,5.76,0.00000,0.00000,0.19607,0.01153,0.000,1,0.0466
u_retx,u_retx.stat_event[*],core_clk,18,0.104,5.76,0.00000,0.00000,0.00542,0.00035,0.000,1,0.0524
u_encap,u_encap.stat_event[*],core_clk,18,0.103,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0551
u_retx,u_retx.prescale_count[*],core_clk,16,0.101,6.33,0.00000,0.00000,0.99922,0.11718,0.000,1,0.0342
u_rxparse,u_rxparse.check_sum_q[*],core_clk,18,0.095,5.29,0.00000,1.00000,0.00389,0.00181,0.000,1,0.0475
u_encap,u_encap.check_raw[*],core_clk,18,0.095,5.27,0.00000,0.00000,0.00440,0.00159,0.000,1,0.0353
u_regs,u_regs.timer_config[*],fab_clk,32,0.092,2.88,0.00000,1.00000,0.00008,0.00003,0.000,1,0.0587
u_rxparse,u_rxparse.patch_expected_q[*],core_clk,16,0.092,5.75,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0473
u_retx,u_retx.desc_replay[*],core_clk,16,0.092,5.74,0.00000,1.00000,0.00008,0.00003,0.000,1,0.0394
u_ackq,u_ackq.resync_owed_q[*],core_clk,16,0.092,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0343
u_regs,u_regs.ahb_hrdata[*],fab_clk,32,0.092,2.86,0.00000,1.00000,0.00762,0.00419,0.000,1,0.0859
u_retx,u_retx.giveup_next[*],core_clk,16,0.092,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0341
u_ackq,u_ackq.ack_due_q[*],core_clk,16,0.092,5.72,0.00000,0.00000,0.00008,0.00001,0.000,1,0.0335
u_reorder,u_reorder.compare_hit_q[*],core_clk,16,0.092,5.72,0.00000,1.00000,0.00008,0.00001,0.000,1,0.0548
u_retx,u_retx.giveup_match[*],core_clk,16,0.091,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0397
u_retx,u_retx.giveup_seq[*],core_clk,16,0.091,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0345
u_reorder,u_reorder.pick_q[*],core_clk,16,0.091,5.72,0.00000,0.00000,0.00017,0.00002,0.000,1,0.0338
u_reorder,u_reorder.slot_check_q[*],core_clk,16,0.091,5.72,0.00000,1.00000,0.00017,0.00002,0.000,1,0.0339
u_reorder,u_reorder.slot_open_q[*],core_clk,16,0.091,5.72,0.00000,1.00000,0.00008,0.00001,0.000,1,0.0316
u_retx,u_retx.giveup_lost[*],core_clk,16,0.091,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0320
u_ackq,u_ackq.nak_owed_q[*],core_clk,16,0.091,5.71,0.00000,0.00000,0.00008,0.00001,0.000,1,0.0330
u_ackq,u_ackq.reply_owed_q[*],core_clk,16,0.091,5.71,0.00000,0.00000,0.00051,0.00006,0.000,1,0.0324
u_rxparse,u_rxparse.previous_q[*],core_clk,16,0.091,5.71,0.00000,1.00000,0.05443,0.05266,0.000,1,0.0378
u_reorder,u_reorder.slot_valid_q[*],core_clk,16,0.091,5.71,0.00000,1.00000,0.00008,0.00001,0.000,1,0.0340
u_ackq,u_ackq.ack_expired_q[*],core_clk,16,0.091,5.70,0.00000,0.00000,0.00360,0.00038,0.000,1,0.0306
u_rxparse,u_rxparse.engine_read_expected_q[*],core_clk,16,0.091,5.67,0.00000,1.00000,0.00008,0.00001,0.000,1,0.0409
u_retx,u_retx.desc_held[*],core_clk,16,0.090,5.65,0.00000,1.00000,0.00008,0.00006,0.000,1,0.0362
u_reorder,u_reorder.compare_flow_q[*],core_clk,16,0.090,5.65,0.00000,1.00000,0.00008,0.00001,0.000,1,0.0337
u_txsend,u_txsend.check_sum[*],core_clk,17,0.090,5.32,0.00000,0.00000,0.00212,0.00093,0.000,1,0.0321
u_retx,u_retx.desc_sync_held[*],core_clk,16,0.090,5.65,0.00000,1.00000,0.00008,0.00006,0.000,1,0.0350
u_encap,u_encap.held_upper[*],core_clk,16,0.090,5.63,0.00000,1.00000,0.05164,0.04982,0.000,1,0.0343
u_ackq,u_ackq.entry_valid_q[*],core_clk,16,0.090,5.62,0.00000,0.00000,0.00423,0.00041,0.000,1,0.0316
u_ackq,u_ackq.ack_owed_q[*],core_clk,16,0.090,5.62,0.00000,0.00000,0.00364,0.00034,0.000,1,0.0324
u_reorder,u_reorder.engine_expected_q[*],core_clk,16,0.090,5.62,0.00000,1.00000,0.00017,0.00002,0.000,1,0.0442
u_encap,u_encap.check_folded[*],core_clk,17,0.089,5.25,0.00000,0.00000,0.00440,0.00168,0.000,1,0.0329
u_regs,u_regs.commit_high[*],fab_clk,32,0.089,2.78,0.00000,1.00000,0.00677,0.00511,0.000,1,0.0585
u_rxparse,u_rxparse.end_event_sequence_q[*],core_clk,16,0.088,5.52,0.00000,1.00000,0.00296,0.00055,0.000,1,0.0481
u_retx,u_retx.event_seq[*],core_clk,16,0.088,5.50,0.00000,0.00000,0.00296,0.00056,0.000,1,0.0438
u_retx,u_retx.desc_unsent[*],core_clk,16,0.088,5.50,0.00000,1.00000,0.00042,0.00037,0.000,1,0.0368
u_rxparse,u_rxparse.rx_ctl_seq_q[*],core_clk,16,0.088,5.49,0.00000,1.00000,0.00296,0.00056,0.000,1,0.0320
u_rxparse,u_rxparse.event_sequence_q[*],core_clk,16,0.088,5.49,0.00000,1.00000,0.00195,0.00031,0.000,1,0.0374
u_rxparse,u_rxparse.sequence_q[*],core_clk,16,0.088,5.49,0.00000,1.00000,0.00296,0.00056,0.000,1,0.0394
u_rxparse,u_rxparse.context_expected_q[*],core_clk,16,0.088,5.49,0.00000,1.00000,0.00402,0.00068,0.000,1,0.0453
u_reorder,u_reorder.query_sequence_q[*],core_clk,16,0.088,5.49,0.00000,0.00000,0.00296,0.00056,0.000,1,0.0529
u_ackq,u_ackq.ctl_seq_q[*],core_clk,16,0.088,5.48,0.00000,1.00000,0.00169,0.00028,0.000,1,0.0510
u_txsend,u_txsend.current_seq[*],core_clk,16,0.088,5.48,0.00000,1.00000,0.00169,0.00028,0.000,1,0.0300
u_txsend,u_txsend.slot_seq[*],core_clk,16,0.088,5.48,0.00000,1.00000,0.00169,0.00028,0.000,1,0.0316
u_encap,u_encap.sequence_number[*],core_clk,16,0.088,5.47,0.00000,1.00000,0.00169,0.00030,0.000,1,0.0325
u_encap,u_encap.writeback_seq[*],core_clk,16,0.087,5.47,0.00000,1.00000,0.00169,0.00033,0.000,1,0.0365
u_reorder,u_reorder.free_expected_q[*],core_clk,16,0.087,5.46,0.00000,1.00000,0.00182,0.00036,0.000,1,0.0400
u_ackq,u_ackq.read_expected_q[*],core_clk,16,0.087,5.45,0.00000,1.00000,0.00165,0.00032,0.000,1,0.0380
u_encap,u_encap.tail_data[*],core_clk,16,0.087,5.44,0.00000,1.00000,0.00152,0.00101,0.000,1,0.0349
u_txsend,u_txsend.slot_check[*],core_clk,16,0.085,5.33,0.00000,0.00000,0.00216,0.00103,0.000,1,0.0302
u_rxparse,u_rxparse.check_word_q[*],core_clk,16,0.085,5.30,0.00000,1.00000,0.00381,0.00183,0.000,1,0.0370
u_txsend,u_txsend.current_check[*],core_clk,16,0.084,5.23,0.00000,1.00000,0.00207,0.00098,0.000,1,0.0301
u_encap,u_encap.check_sum[*],core_clk,16,0.084,5.22,0.00000,0.00000,0.00440,0.00179,0.000,1,0.0315
u_retx,u_retx.oldest_mask[*],core_clk,16,0.083,5.16,0.00000,1.00000,0.00038,0.00033,0.000,1,0.0332
u_rxparse,u_rxparse.stat_skip_count_q[*],core_clk,16,0.077,4.81,0.00000,1.00000,0.00351,0.00347,0.000,1,0.0339
u_retx,u_retx.desc_valid[*],core_clk,16,0.076,4.75,0.00000,1.00000,0.00042,0.00037,0.000,1,0.0389
u_rxparse,u_rxparse.distance_q[*],core_clk,16,0.074,4.62,0.00000,0.00000,0.00444,0.00442,0.000,1,0.0497
u_retx,u_retx.desc_armed[*],core_clk,16,0.071,4.42,0.00000,1.00000,0.00051,0.00040,0.000,1,0.0473
u_txsend,u_txsend.stage_keep[*][*],core_clk,12,0.070,5.85,0.00000,0.00000,0.01249,0.00629,0.000,3,0.0211
u_retx,u_retx.desc_expired[*],core_clk,16,0.069,4.34,0.00000,1.00000,0.00021,0.00018,0.000,1,0.0361
u_regs,u_regs.g_counter[*].count[*],core_clk,576,0.068,0.12,1.00000,0.94444,0.18256,0.00120,1.000,18,0.2318
u_reorder,u_reorder.free_base_q[*],core_clk,11,0.063,5.70,0.00000,0.00000,0.00008,0.00003,0.000,1,0.0249
u_reorder,u_reorder.write_address_q[*],core_clk,11,0.061,5.51,0.00000,1.00000,0.00461,0.00083,0.000,1,0.0321
u_reorder,u_reorder.read_address_q[*],core_clk,11,0.060,5.50,0.00000,1.00000,0.00461,0.00083,0.000,1,0.0260
u_retx,u_retx.window_used[*],core_clk,12,0.060,4.99,0.00000,1.00000,0.00398,0.00207,0.000,1,0.0275
u_retx,u_retx.frame_start[*],core_clk,11,0.058,5.25,0.00000,0.00000,0.00279,0.00207,0.000,1,0.0277
u_txsend,u_txsend.current_address[*],core_clk,11,0.056,5.11,0.00000,1.00000,0.14921,0.02876,0.000,1,0.0234
u_txsend,u_txsend.window_read_address[*],core_clk,11,0.056,5.05,0.00000,0.00000,0.14921,0.02876,0.000,1,0.0236
u_encap,u_encap.window_write_address[*],core_clk,11,0.055,5.04,0.00000,1.00000,0.11751,0.02297,0.000,1,0.0265
u_encap,u_encap.payload_address[*],core_clk,11,0.055,5.02,0.00000,1.00000,0.09968,0.01871,0.000,1,0.0214
u_encap,u_encap.packet_start[*],core_clk,11,0.053,4.82,0.00000,1.00000,0.00199,0.00110,0.000,1,0.0230
u_txsend,u_txsend.slot_start[*],core_clk,11,0.053,4.81,0.00000,1.00000,0.00182,0.00122,0.000,1,0.0242
u_retx,u_retx.window_head[*],core_clk,11,0.053,4.81,0.00000,1.00000,0.00199,0.00111,0.000,1,0.0213
u_rxparse,u_rxparse.length_q[*],core_clk,9,0.048,5.29,0.00000,1.00000,0.00313,0.00205,0.000,1,0.0249
u_regs,u_regs.ack_holdoff[*],fab_clk,16,0.046,2.88,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0370
u_regs,u_regs.ethertype[*],fab_clk,16,0.046,2.87,0.00000,1.00000,0.00008,0.00001,0.000,1,0.0341
u_retx,u_retx.resync_stale[*],core_clk,8,0.046,5.73,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0193
u_retx,u_retx.resync_skip[*],core_clk,8,0.046,5.73,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0203
u_retx,u_retx.commit_entry_match[*],core_clk,8,0.046,5.73,0.00000,0.00000,0.00034,0.00014,0.000,1,0.0213
u_retx,u_retx.giveup_flow[*],core_clk,8,0.046,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0203
u_txflow,u_txflow.clear_index[*],core_clk,8,0.046,5.72,0.00000,1.00000,0.01084,0.00270,0.000,1,0.0157
u_rxflow,u_rxflow.clear_index[*],core_clk,8,0.046,5.72,0.00000,1.00000,0.01084,0.00270,0.000,1,0.0167
u_retx,u_retx.resync_pending[*],core_clk,8,0.046,5.70,0.00000,1.00000,0.00025,0.00013,0.000,1,0.0169
u_encap,u_encap.length[*],core_clk,9,0.045,5.05,0.00000,1.00000,0.00182,0.00137,0.000,1,0.0177
u_retx,u_retx.quiet_timer[*],core_clk,8,0.045,5.66,0.00000,1.00000,0.00131,0.00033,0.000,1,0.0158
u_retx,u_retx.resync_valid[*],core_clk,8,0.045,5.59,0.00000,1.00000,0.00017,0.00008,0.000,1,0.0204
u_rxflow,u_rxflow.stage2_flow[*],core_clk,8,0.045,5.56,0.00000,0.00000,0.02662,0.01952,0.000,1,0.0161
u_rxflow,u_rxflow.stage1_flow[*],core_clk,8,0.044,5.55,0.00000,0.00000,0.02662,0.01952,0.000,1,0.0164
u_txflow,u_txflow.stage2_flow[*],core_clk,8,0.044,5.51,0.00000,0.00000,0.02095,0.01306,0.000,1,0.0203
u_txflow,u_txflow.stage1_flow[*],core_clk,8,0.044,5.51,0.00000,0.00000,0.02095,0.01306,0.000,1,0.0199
u_rxparse,u_rxparse.flow_q[*],core_clk,8,0.041,5.09,0.00000,1.00000,0.00381,0.00301,0.000,1,0.0185
u_encap,u_encap.packet_flow[*],core_clk,8,0.040,5.05,0.00000,1.00000,0.00152,0.00115,0.000,1,0.0161
u_rxparse,u_rxparse.end_event_flow_q[*],core_clk,8,0.040,5.04,0.00000,1.00000,0.00381,0.00301,0.000,1,0.0177
u_reorder,u_reorder.free_flow_q[*],core_clk,8,0.040,5.04,0.00000,1.00000,0.00195,0.00145,0.000,1,0.0201
u_rxparse,u_rxparse.rx_ctl_flow_q[*],core_clk,8,0.040,5.04,0.00000,1.00000,0.00381,0.00301,0.000,1,0.0167
u_retx,u_retx.event_flow[*],core_clk,8,0.040,5.04,0.00000,0.00000,0.00381,0.00301,0.000,1,0.0198
u_encap,u_encap.writeback_flow[*],core_clk,8,0.040,5.04,0.00000,1.00000,0.00152,0.00115,0.000,1,0.0163
u_reorder,u_reorder.query_flow_q[*],core_clk,8,0.040,5.04,0.00000,0.00000,0.00381,0.00301,0.000,1,0.0178
u_rxparse,u_rxparse.event_flow_q[*],core_clk,8,0.040,5.01,0.00000,1.00000,0.00203,0.00153,0.000,1,0.0156
u_retx,u_retx.irq_event[*],core_clk,7,0.040,5.73,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0176
u_regs,u_regs.irq_pending[*],core_clk,7,0.040,5.72,0.00000,0.00000,0.00008,0.00002,0.000,1,0.0198
u_reorder,u_reorder.release_words_q[*],core_clk,7,0.040,5.70,0.00000,1.00000,0.00008,0.00006,0.000,1,0.0154
u_ackq,u_ackq.ctl_flow_q[*],core_clk,8,0.040,4.98,0.00000,1.00000,0.00195,0.00152,0.000,1,0.0163
u_txsend,u_txsend.current_remaining[*],core_clk,7,0.040,5.68,0.00000,1.00000,0.14934,0.04253,0.000,1,0.0137
u_rxparse,u_rxparse.word_count_q[*],core_clk,7,0.040,5.66,0.00000,1.00000,0.17651,0.05020,0.000,1,0.0135
u_reorder,u_reorder.engine_flow_q[*],core_clk,8,0.040,4.94,0.00000,1.00000,0.00004,0.00004,0.000,1,0.0173
u_txsend,u_txsend.slot_flow[*],core_clk,8,0.039,4.91,0.00000,1.00000,0.00229,0.00181,0.000,1,0.0173
u_txsend,u_txsend.current_flow[*],core_clk,8,0.039,4.90,0.00000,1.00000,0.00229,0.00181,0.000,1,0.0153
u_retx,u_retx.scan_index[*],core_clk,5,0.039,7.70,0.00000,0.00000,0.99922,0.37470,0.000,1,0.0135
u_rxparse,u_rxparse.in_index_q[*],core_clk,7,0.038,5.50,0.00000,1.00000,0.17651,0.05018,0.000,1,0.0134
u_reorder,u_reorder.read_count_q[*],core_clk,7,0.038,5.47,0.00000,1.00000,0.00461,0.00129,0.000,1,0.0160
u_retx,u_retx.frame_words[*],core_clk,7,0.037,5.31,0.00000,0.00000,0.00271,0.00203,0.000,1,0.0145
u_rxparse,u_rxparse.end_word_q[*],core_clk,7,0.037,5.24,0.00000,1.00000,0.00292,0.00227,0.000,1,0.0142
u_encap,u_encap.word_index[*],core_clk,7,0.036,5.18,0.00000,1.00000,0.09943,0.02838,0.000,1,0.0138
u_txsend,u_txsend.slot_words[*],core_clk,7,0.036,5.10,0.00000,1.00000,0.00343,0.00232,0.000,1,0.0138
u_encap,u_encap.irq_event[*],core_clk,6,0.034,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0160
u_rxparse,u_rxparse.irq_event_q[*],core_clk,6,0.034,5.72,0.00000,0.00000,0.00008,0.00003,0.000,1,0.0169
u_retx,u_retx.desc_count[*],core_clk,6,0.031,5.14,0.00000,1.00000,0.00593,0.00214,0.000,1,0.0129
u_txsend,u_txsend.pending[*],core_clk,4,0.029,7.16,0.00000,1.00000,0.20301,0.19232,0.000,1,0.0073
u_retx,u_retx.giveup_index[*],core_clk,5,0.029,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0162
u_eth_tx_fifo,u_eth_tx_fifo.write_pointer[*],core_clk,5,0.027,5.41,0.00000,0.00000,0.15052,0.05832,0.000,1,0.0202
u_eth_rx_fifo,u_eth_rx_fifo.read_pointer[*],core_clk,5,0.027,5.40,0.00000,0.00000,0.18256,0.07073,0.000,1,0.0132
u_eth_tx_fifo,u_eth_tx_fifo.publish_pointer[*],core_clk,5,0.027,5.39,0.00000,0.00000,0.15052,0.05832,0.000,1,0.0143
u_retx,u_retx.offer_index[*],core_clk,5,0.027,5.35,0.00000,0.00000,0.00305,0.00188,0.000,1,0.0093
u_rio_tx_fifo,u_rio_tx_fifo.write_pointer[*],core_clk,5,0.026,5.26,0.00000,0.00000,0.10150,0.03932,0.000,1,0.0221
u_rio_rx_fifo,u_rio_rx_fifo.read_pointer[*],core_clk,5,0.026,5.19,0.00000,0.00000,0.10091,0.03910,0.000,1,0.0129
u_rio_tx_fifo,u_rio_tx_fifo.publish_pointer[*],core_clk,5,0.026,5.17,0.00000,0.00000,0.10150,0.03932,0.000,1,0.0119
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_write_to_read.stage2,core_clk,5,0.026,5.14,0.00000,0.00000,0.09130,0.03651,0.000,5,0.0150
u_eth_rx_fifo,u_eth_rx_fifo.read_gray[*],core_clk,5,0.026,5.12,0.00000,0.00000,0.09130,0.03651,0.000,1,0.0124
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_write_to_read.stage1,core_clk,5,0.025,5.09,0.00000,0.00000,0.09130,0.03651,0.000,5,0.0150
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_read_to_write.stage2,core_clk,5,0.025,5.08,0.00000,0.00000,0.07526,0.03010,0.000,5,0.0163
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_write_to_read.stage2,core_clk,5,0.025,5.06,0.00000,0.00000,0.05046,0.02018,0.000,5,0.0104
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_read_to_write.stage1,core_clk,5,0.025,5.05,0.00000,0.00000,0.07526,0.03010,0.000,5,0.0162
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_write_to_read.stage1,core_clk,5,0.025,5.04,0.00000,0.00000,0.05046,0.02018,0.000,5,0.0107
u_eth_tx_fifo,u_eth_tx_fifo.publish_gray[*],core_clk,5,0.025,5.03,0.00000,0.00000,0.07526,0.03010,0.000,1,0.0142
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_read_to_write.stage2,core_clk,5,0.025,4.99,0.00000,0.00000,0.05075,0.02030,0.000,5,0.0148
u_rio_rx_fifo,u_rio_rx_fifo.read_gray[*],core_clk,5,0.025,4.96,0.00000,0.00000,0.05046,0.02018,0.000,1,0.0118
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_read_to_write.stage1,core_clk,5,0.025,4.96,0.00000,0.00000,0.05075,0.02030,0.000,5,0.0150
u_rio_tx_fifo,u_rio_tx_fifo.publish_gray[*],core_clk,5,0.025,4.95,0.00000,0.00000,0.05075,0.02030,0.000,1,0.0117
u_txsend,u_txsend.current_index[*],core_clk,5,0.025,4.94,0.00000,1.00000,0.00267,0.00115,0.000,1,0.0093
u_txsend,u_txsend.frame_done_index[*],core_clk,5,0.025,4.94,0.00000,0.00000,0.00267,0.00115,0.000,1,0.0093
u_txsend,u_txsend.slot_index[*],core_clk,5,0.025,4.94,0.00000,1.00000,0.00267,0.00115,0.000,1,0.0094
u_retx,u_retx.desc_head[*],core_clk,5,0.025,4.93,0.00000,1.00000,0.00296,0.00110,0.000,1,0.0120
u_regs,u_regs.ack_threshold[*],fab_clk,8,0.024,3.04,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0156
u_retx,u_retx.desc_oldest[*],core_clk,5,0.024,4.84,0.00000,1.00000,0.00296,0.00110,0.000,1,0.0151
u_txsend,u_txsend.queue_count[*],core_clk,4,0.024,5.93,0.00000,1.00000,0.16813,0.07380,0.000,1,0.0074
u_ackq,u_ackq.pick_index_q[*],core_clk,4,0.023,5.71,0.00000,0.00000,0.00220,0.00063,0.000,1,0.0076
u_reorder,u_reorder.release_index_q[*],core_clk,4,0.023,5.71,0.00000,1.00000,0.00008,0.00002,0.000,1,0.0092
u_rxparse,u_rxparse.version_q[*],core_clk,4,0.023,5.69,0.00000,1.00000,0.00004,0.00001,0.000,1,0.0081
u_reorder,u_reorder.free_index_q[*],core_clk,4,0.023,5.68,0.00000,0.00000,0.00008,0.00004,0.000,1,0.0079
u_rxparse,u_rxparse.in_keep_q[*],core_clk,4,0.023,5.67,0.00000,1.00000,0.00360,0.00180,0.000,1,0.0121
u_reorder,u_reorder.buffer_last_q[*],core_clk,4,0.022,5.53,0.00000,1.00000,0.00008,0.00003,0.000,1,0.0110
u_reorder,u_reorder.writing_index_q[*],core_clk,4,0.022,5.52,0.00000,1.00000,0.00004,0.00001,0.000,1,0.0079
u_rxparse,u_rxparse.type_q[*],core_clk,4,0.022,5.43,0.00000,1.00000,0.00377,0.00130,0.000,1,0.0082
u_rxparse,u_rxparse.end_outcome_q[*],core_clk,4,0.022,5.42,0.00000,1.00000,0.00360,0.00125,0.000,1,0.0085
u_regs,u_regs.table_flow[*],fab_clk,8,0.022,2.71,0.00000,1.00000,0.00093,0.00074,0.000,1,0.0141
u_ackq,u_ackq.pointer_q[*],core_clk,4,0.022,5.41,0.00000,1.00000,0.00186,0.00094,0.000,1,0.0077
u_encap,u_encap.window_write_mask[*],core_clk,4,0.021,5.37,0.00000,1.00000,0.01050,0.00821,0.000,1,0.0140
u_rxparse,u_rxparse.outcome_q[*],core_clk,4,0.021,5.36,0.00000,1.00000,0.00360,0.00119,0.000,1,0.0087
u_rxparse,u_rxparse.out_keep_q[*],core_clk,4,0.020,5.08,0.00000,1.00000,0.00389,0.00195,0.000,1,0.0094
u_txsend,u_txsend.stage_valid[*],core_clk,3,0.020,6.77,0.00000,0.00000,0.18752,0.18752,0.000,1,0.0055
u_txsend,u_txsend.current_tail_keep[*],core_clk,4,0.020,5.06,0.00000,1.00000,0.00182,0.00112,0.000,1,0.0082
u_regs,u_regs.irq_enable[*],fab_clk,7,0.020,2.88,0.00000,1.00000,0.00008,0.00008,0.000,1,0.0132
u_reorder,u_reorder.release_keep_q[*],core_clk,4,0.020,4.95,0.00000,1.00000,0.00013,0.00008,0.000,1,0.0090
u_regs,u_regs.irq_status[*],fab_clk,7,0.019,2.75,0.00000,0.00000,0.00008,0.00002,0.000,1,0.0142
u_eth_rx_fifo,u_eth_rx_fifo.write_pointer[*],eth_rx_clk,5,0.018,3.57,0.00000,0.00000,0.31159,0.12072,0.000,1,0.0119
u_eth_rx_fifo,u_eth_rx_fifo.publish_pointer[*],eth_rx_clk,5,0.018,3.52,0.00000,0.00000,0.31159,0.12072,0.000,1,0.0116
u_rxflow,u_rxflow.reg_state[*],core_clk,3,0.017,5.80,0.00000,1.00000,0.01084,0.00722,0.000,1,0.0060
u_encap,u_encap.header_step[*],core_clk,3,0.017,5.79,0.00000,1.00000,0.01778,0.01182,0.000,1,0.0060
u_txflow,u_txflow.reg_state[*],core_clk,3,0.017,5.77,0.00000,1.00000,0.00948,0.00632,0.000,1,0.0075
u_txsend,u_txsend.stage_last[*],core_clk,3,0.017,5.76,0.00000,0.00000,0.01397,0.01397,0.000,1,0.0056
u_reorder,u_reorder.buffer_count_q[*],core_clk,3,0.017,5.72,0.00000,0.00000,0.00271,0.00096,0.000,1,0.0077
u_retx,u_retx.giveup_state[*],core_clk,3,0.017,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0075
u_eth_tx_fifo,u_eth_tx_fifo.read_pointer[*],eth_tx_clk,5,0.017,3.43,0.00000,0.00000,0.25710,0.09962,0.000,1,0.0116
u_retx,u_retx.giveup_entry[*],core_clk,3,0.017,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0065
u_retx,u_retx.sync_offer_index[*],core_clk,3,0.017,5.71,0.00000,0.00000,0.00034,0.00028,0.000,1,0.0059
u_reorder,u_reorder.engine_state_q[*],core_clk,3,0.017,5.69,0.00000,1.00000,0.00085,0.00056,0.000,1,0.0064
u_txsend,u_txsend.queue_read[*],core_clk,3,0.017,5.69,0.00000,1.00000,0.15052,0.08780,0.000,1,0.0055
u_txsend,u_txsend.queue_write[*],core_clk,3,0.017,5.69,0.00000,1.00000,0.15052,0.08780,0.000,1,0.0053
u_txsend,u_txsend.current_word[*],core_clk,3,0.017,5.62,0.00000,1.00000,0.14925,0.08737,0.000,1,0.0058
u_retx,u_retx.commit_slot[*],core_clk,3,0.017,5.61,0.00000,0.00000,0.00051,0.00034,0.000,1,0.0064
u_ackq,u_ackq.send_state_q[*],core_clk,3,0.017,5.61,0.00000,1.00000,0.01101,0.00770,0.000,1,0.0074
u_rxparse,u_rxparse.event_kind_q[*],core_clk,3,0.017,5.60,0.00000,1.00000,0.00051,0.00034,0.000,1,0.0059
u_ackq,u_ackq.ctl_type_q[*],core_clk,3,0.017,5.58,0.00000,1.00000,0.00051,0.00024,0.000,1,0.0062
u_txsend,u_txsend.slot_type[*],core_clk,3,0.017,5.56,0.00000,1.00000,0.00068,0.00049,0.000,1,0.0059
u_txsend,u_txsend.current_type[*],core_clk,3,0.017,5.54,0.00000,1.00000,0.00068,0.00049,0.000,1,0.0060
u_rio_rx_fifo,u_rio_rx_fifo.write_pointer[*],rio_clk,5,0.016,3.28,0.00000,0.00000,0.17212,0.06670,0.000,1,0.0193
u_rio_tx_fifo,u_rio_tx_fifo.read_pointer[*],rio_clk,5,0.016,3.27,0.00000,0.00000,0.17313,0.06706,0.000,1,0.0116
u_rxparse,u_rxparse.rx_ctl_type_q[*],core_clk,3,0.016,5.37,0.00000,1.00000,0.00377,0.00174,0.000,1,0.0059
u_retx,u_retx.event_type[*],core_clk,3,0.016,5.36,0.00000,0.00000,0.00377,0.00174,0.000,1,0.0065
u_rio_rx_fifo,u_rio_rx_fifo.publish_pointer[*],rio_clk,5,0.016,3.20,0.00000,0.00000,0.17212,0.06670,0.000,1,0.0131
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_read_to_write.stage2,eth_rx_clk,5,0.016,3.17,0.00000,0.00000,0.15583,0.06232,0.000,5,0.0115
u_rxparse,u_rxparse.end_event_kind_q[*],core_clk,3,0.016,5.20,0.00000,1.00000,0.00360,0.00240,0.000,1,0.0062
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_write_to_read.stage2,eth_tx_clk,5,0.016,3.11,0.00000,0.00000,0.12855,0.05142,0.000,5,0.0114
u_eth_rx_fifo,u_eth_rx_fifo.publish_gray[*],eth_rx_clk,5,0.016,3.11,0.00000,0.00000,0.15583,0.06232,0.000,1,0.0115
u_eth_rx_fifo,u_eth_rx_fifo.g_sync[*].u_read_to_write.stage1,eth_rx_clk,5,0.015,3.08,0.00000,0.00000,0.15583,0.06232,0.000,5,0.0115
u_eth_tx_fifo,u_eth_tx_fifo.read_gray[*],eth_tx_clk,5,0.015,3.08,0.00000,0.00000,0.12855,0.05142,0.000,1,0.0114
u_eth_tx_fifo,u_eth_tx_fifo.g_sync[*].u_write_to_read.stage1,eth_tx_clk,5,0.015,3.07,0.00000,0.00000,0.12855,0.05142,0.000,5,0.0114
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_write_to_read.stage2,rio_clk,5,0.015,3.06,0.00000,0.00000,0.08657,0.03463,0.000,5,0.0112
u_rio_rx_fifo,u_rio_rx_fifo.publish_gray[*],rio_clk,5,0.015,3.06,0.00000,0.00000,0.08606,0.03442,0.000,1,0.0131
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_read_to_write.stage2,rio_clk,5,0.015,3.02,0.00000,0.00000,0.08606,0.03442,0.000,5,0.0129
u_rio_tx_fifo,u_rio_tx_fifo.g_sync[*].u_write_to_read.stage1,rio_clk,5,0.015,3.01,0.00000,0.00000,0.08657,0.03463,0.000,5,0.0111
u_rio_tx_fifo,u_rio_tx_fifo.read_gray[*],rio_clk,5,0.015,3.01,0.00000,0.00000,0.08657,0.03463,0.000,1,0.0114
u_rio_rx_fifo,u_rio_rx_fifo.g_sync[*].u_read_to_write.stage1,rio_clk,5,0.015,2.98,0.00000,0.00000,0.08606,0.03442,0.000,5,0.0129
u_txsend,u_txsend.stage_control[*],core_clk,3,0.014,4.70,0.00000,0.00000,0.00394,0.00394,0.000,1,0.0062
u_regs,u_regs.write_index[*],fab_clk,5,0.014,2.73,0.00000,1.00000,0.00161,0.00134,0.000,1,0.0182
u_regs,u_regs.stat_index[*],fab_clk,5,0.013,2.67,0.00000,1.00000,0.00144,0.00054,0.000,1,0.0108
u_rxparse,u_rxparse.owner_stage2_q[*],core_clk,2,0.012,5.80,0.00000,0.00000,0.01371,0.00698,0.000,1,0.0051
u_rxparse,u_rxparse.owner_stage1_q[*],core_clk,2,0.012,5.79,0.00000,0.00000,0.01371,0.00698,0.000,1,0.0042
u_reorder,u_reorder.buffer_write_q[*],core_clk,2,0.012,5.78,0.00000,1.00000,0.00457,0.00343,0.000,1,0.0071
u_reorder,u_reorder.buffer_read_q[*],core_clk,2,0.012,5.77,0.00000,1.00000,0.00457,0.00343,0.000,1,0.0067
u_reorder,u_reorder.read_pipe_valid_q[*],core_clk,2,0.012,5.76,0.00000,0.00000,0.00406,0.00406,0.000,1,0.0054
u_reorder,u_reorder.read_pipe_last_q[*],core_clk,2,0.011,5.72,0.00000,0.00000,0.00017,0.00017,0.000,1,0.0045
u_reorder_ram,u_reorder_ram.select_bank[*],core_clk,2,0.011,5.72,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0042
u_reorder_ram,u_reorder_ram.read_bank[*],core_clk,2,0.011,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0042
u_encap,u_encap.phase[*],core_clk,2,0.011,5.34,0.00000,1.00000,0.00593,0.00571,0.000,1,0.0038
u_rxparse,u_rxparse.route_q[*],core_clk,2,0.011,5.29,0.00000,1.00000,0.00584,0.00301,0.000,1,0.0042
u_reorder,u_reorder.owner_q[*],core_clk,2,0.011,5.29,0.00000,1.00000,0.00584,0.00301,0.000,1,0.0047
u_retx,u_retx.frame_tail[*],core_clk,2,0.010,5.19,0.00000,0.00000,0.00254,0.00229,0.000,1,0.0038
u_txsend,u_txsend.slot_tail[*],core_clk,2,0.010,5.01,0.00000,1.00000,0.00186,0.00178,0.000,1,0.0039
u_encap,u_encap.tail_mask[*],core_clk,2,0.010,4.98,0.00000,1.00000,0.00152,0.00148,0.000,1,0.0070
u_window,u_window.read_bank[*],core_clk,2,0.010,4.85,0.00000,1.00000,0.00072,0.00053,0.000,1,0.0042
u_window,u_window.select_bank[*],core_clk,2,0.010,4.82,0.00000,0.00000,0.00072,0.00053,0.000,1,0.0044
u_regs,u_regs.phase[*],fab_clk,3,0.009,2.96,0.00000,1.00000,0.03285,0.03183,0.000,1,0.0071
u_retx,u_retx.giveup_found,core_clk,1,0.008,8.39,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0032
u_regs,u_regs.phase_seen,core_clk,1,0.008,8.06,0.00000,0.00000,0.49952,0.49952,0.000,1,0.0019
u_txsend,u_txsend.window_read_enable,core_clk,1,0.008,7.99,0.00000,0.00000,0.16390,0.16390,0.000,1,0.0019
u_eth_rx_fifo,u_eth_rx_fifo.valid_q,core_clk,1,0.008,7.76,0.00000,0.00000,0.26980,0.26980,0.000,1,0.0025
u_encap,u_encap.window_write_enable,core_clk,1,0.007,7.13,0.00000,0.00000,0.10980,0.10980,0.000,1,0.0022
u_retx,u_retx.tick,core_clk,1,0.007,6.99,0.00000,0.00000,0.12360,0.12360,0.000,1,0.0021
u_rxparse,u_rxparse.in_valid_q,core_clk,1,0.007,6.87,0.00000,0.00000,0.26980,0.26980,0.000,1,0.0019
u_eth_tx_fifo,u_eth_tx_fifo.full_q,core_clk,1,0.007,6.81,0.00000,0.00000,0.19344,0.19344,0.000,1,0.0048
u_rxparse,u_rxparse.out_valid_q,core_clk,1,0.007,6.51,0.00000,1.00000,0.15382,0.15382,0.000,1,0.0021
u_rxparse,u_rxparse.in_user_q,core_clk,1,0.006,6.23,0.00000,1.00000,0.00008,0.00008,0.000,1,0.0033
u_rxflow,u_rxflow.stage2_unit,core_clk,1,0.006,5.88,0.00000,0.00000,0.01879,0.01879,0.000,1,0.0020
u_rxflow,u_rxflow.stage2_p0,core_clk,1,0.006,5.88,0.00000,0.00000,0.01371,0.01371,0.000,1,0.0020
u_rio_tx_fifo,u_rio_tx_fifo.full_q,core_clk,1,0.006,5.86,0.00000,0.00000,0.00457,0.00457,0.000,1,0.0029
u_rxparse,u_rxparse.end_event_pending_q,core_clk,1,0.006,5.85,0.00000,1.00000,0.00694,0.00694,0.000,1,0.0031
u_rio_rx_fifo,u_rio_rx_fifo.valid_q,core_clk,1,0.006,5.84,0.00000,0.00000,0.11073,0.11073,0.000,1,0.0020
u_rxflow,u_rxflow.stage1_unit,core_clk,1,0.006,5.83,0.00000,0.00000,0.01879,0.01879,0.000,1,0.0020
u_rxparse,u_rxparse.rx_ctl_valid_q,core_clk,1,0.006,5.82,0.00000,0.00000,0.00652,0.00652,0.000,1,0.0020
u_txflow,u_txflow.stage2_unit,core_clk,1,0.006,5.81,0.00000,0.00000,0.01329,0.01329,0.000,1,0.0024
u_txflow,u_txflow.stage2_p1,core_clk,1,0.006,5.81,0.00000,0.00000,0.00762,0.00762,0.000,1,0.0032
u_rxparse,u_rxparse.end_fired_q,core_clk,1,0.006,5.81,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0021
u_retx,u_retx.quiet_load,core_clk,1,0.006,5.80,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0020
u_txsend,u_txsend.slot_mac_wait,core_clk,1,0.006,5.80,0.00000,1.00000,0.00762,0.00762,0.000,1,0.0032
u_rst_core,u_rst_core.u_sync.stage2,core_clk,1,0.006,5.80,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0064
u_rst_core,u_rst_core.u_sync.stage1,core_clk,1,0.006,5.80,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0064
u_retx,u_retx.beyond_later,core_clk,1,0.006,5.79,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0019
u_txflow,u_txflow.stage1_unit,core_clk,1,0.006,5.79,0.00000,0.00000,0.01329,0.01329,0.000,1,0.0025
u_regs,u_regs.fab_phase,fab_clk,1,0.006,5.79,0.00000,0.00000,0.99911,0.99911,0.000,1,0.0019
u_retx,u_retx.commit_allowed,core_clk,1,0.006,5.79,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0026
u_reorder,u_reorder.slot_available_q,core_clk,1,0.006,5.79,0.00000,0.00000,0.00021,0.00021,0.000,1,0.0023
u_eth_rx_fifo,u_eth_rx_fifo.full_seen_q,core_clk,1,0.006,5.78,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0025
u_encap,u_encap.commit_valid,core_clk,1,0.006,5.78,0.00000,1.00000,0.00593,0.00593,0.000,1,0.0020
u_rxflow,u_rxflow.stage1_p0,core_clk,1,0.006,5.77,0.00000,0.00000,0.01371,0.01371,0.000,1,0.0020
u_rxparse,u_rxparse.end_write_pending_q,core_clk,1,0.006,5.77,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0031
u_rxparse,u_rxparse.frame_ended_q,core_clk,1,0.006,5.77,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0021
u_txsend,u_txsend.slot_mac_busy,core_clk,1,0.006,5.77,0.00000,1.00000,0.00762,0.00762,0.000,1,0.0019
u_retx,u_retx.event_valid,core_clk,1,0.006,5.77,0.00000,0.00000,0.00652,0.00652,0.000,1,0.0020
u_encap,u_encap.lookup_wait,core_clk,1,0.006,5.76,0.00000,1.00000,0.00593,0.00593,0.000,1,0.0020
u_txflow,u_txflow.stage2_p0,core_clk,1,0.006,5.76,0.00000,0.00000,0.00593,0.00593,0.000,1,0.0020
u_rxparse,u_rxparse.event_valid_q,core_clk,1,0.006,5.76,0.00000,1.00000,0.00711,0.00711,0.000,1,0.0021
u_rxparse,u_rxparse.patch_recent_q,core_clk,1,0.006,5.75,0.00000,0.00000,0.00008,0.00008,0.000,1,0.0031
u_rxparse,u_rxparse.patch_valid_q,core_clk,1,0.006,5.75,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0031
u_txsend,u_txsend.frame_done,core_clk,1,0.006,5.75,0.00000,0.00000,0.00635,0.00635,0.000,1,0.0019
u_reorder,u_reorder.free_valid_q,core_clk,1,0.006,5.75,0.00000,0.00000,0.00694,0.00694,0.000,1,0.0036
u_rxflow,u_rxflow.stage2_p1,core_clk,1,0.006,5.75,0.00000,0.00000,0.00550,0.00550,0.000,1,0.0021
u_encap,u_encap.writeback_pending,core_clk,1,0.006,5.75,0.00000,1.00000,0.00593,0.00593,0.000,1,0.0020
u_rxflow,u_rxflow.init_done,core_clk,1,0.006,5.75,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0020
u_encap,u_encap.lookup_busy,core_clk,1,0.006,5.74,0.00000,1.00000,0.00593,0.00593,0.000,1,0.0020
u_txflow,u_txflow.stage1_p0,core_clk,1,0.006,5.74,0.00000,0.00000,0.00593,0.00593,0.000,1,0.0020
u_rxparse,u_rxparse.tail_pending_q,core_clk,1,0.006,5.74,0.00000,1.00000,0.00262,0.00262,0.000,1,0.0021
u_txflow,u_txflow.stage1_p1,core_clk,1,0.006,5.73,0.00000,0.00000,0.00762,0.00762,0.000,1,0.0023
u_encap,u_encap.oversize,core_clk,1,0.006,5.73,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0020
u_rxflow,u_rxflow.stage1_p1,core_clk,1,0.006,5.73,0.00000,0.00000,0.00550,0.00550,0.000,1,0.0021
u_rxparse,u_rxparse.nak_needed_q,core_clk,1,0.006,5.73,0.00000,1.00000,0.00008,0.00008,0.000,1,0.0021
u_txflow,u_txflow.init_done,core_clk,1,0.006,5.73,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0020
u_regs,u_regs.table_active,core_clk,1,0.006,5.72,0.00000,1.00000,0.01490,0.01490,0.000,1,0.0024
u_reorder,u_reorder.query_held_q,core_clk,1,0.006,5.72,0.00000,0.00000,0.00017,0.00017,0.000,1,0.0034
u_rxparse,u_rxparse.aborted_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0020
u_rxparse,u_rxparse.end_short_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0020
u_rxparse,u_rxparse.context_nak_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00025,0.00025,0.000,1,0.0031
u_rxparse,u_rxparse.frame_ignore_q,core_clk,1,0.006,5.72,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0021
u_retx,u_retx.giveup_refresh,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0026
u_retx,u_retx.resync_seen_q,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0026
u_rxparse,u_rxparse.engine_read_done_q,core_clk,1,0.006,5.71,0.00000,0.00000,0.00025,0.00025,0.000,1,0.0024
u_regs,u_regs.control[*],fab_clk,2,0.006,2.86,0.00000,1.00000,0.00008,0.00008,0.000,1,0.0039
u_reorder,u_reorder.resync_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_rxparse,u_rxparse.header_pending_q,core_clk,1,0.006,5.71,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0023
u_rxparse,u_rxparse.resync_needed_q,core_clk,1,0.006,5.71,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0022
u_retx,u_retx.read_owner_2,core_clk,1,0.006,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0023
u_retx,u_retx.read_owner_1,core_clk,1,0.006,5.70,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0023
u_rxparse,u_rxparse.end_user_q,core_clk,1,0.006,5.69,0.00000,1.00000,0.00008,0.00008,0.000,1,0.0020
u_retx,u_retx.offer_replay,core_clk,1,0.006,5.68,0.00000,0.00000,0.00042,0.00042,0.000,1,0.0019
u_reorder,u_reorder.query_pending_q,core_clk,1,0.006,5.68,0.00000,0.00000,0.00034,0.00034,0.000,1,0.0020
u_rxflow,u_rxflow.unit_allowed_q,core_clk,1,0.006,5.67,0.00000,1.00000,0.00135,0.00135,0.000,1,0.0020
u_encap,u_encap.packet_enabled,core_clk,1,0.006,5.67,0.00000,0.00000,0.00004,0.00004,0.000,1,0.0020
u_txflow,u_txflow.unit_allowed_q,core_clk,1,0.006,5.67,0.00000,1.00000,0.00013,0.00013,0.000,1,0.0024
u_encap,u_encap.lookup_done,core_clk,1,0.006,5.66,0.00000,1.00000,0.00588,0.00588,0.000,1,0.0020
u_ackq,u_ackq.pick_valid_q,core_clk,1,0.006,5.66,0.00000,0.00000,0.00626,0.00626,0.000,1,0.0019
u_retx,u_retx.sync_offer_valid,core_clk,1,0.006,5.64,0.00000,0.00000,0.00102,0.00102,0.000,1,0.0020
u_rxparse,u_rxparse.mac_low_ok_q,core_clk,1,0.006,5.64,0.00000,1.00000,0.00013,0.00013,0.000,1,0.0019
u_retx,u_retx.quiet,core_clk,1,0.006,5.63,0.00000,1.00000,0.00004,0.00004,0.000,1,0.0020
u_retx,u_retx.event_blocked,core_clk,1,0.006,5.62,0.00000,0.00000,0.00093,0.00093,0.000,1,0.0021
u_rxparse,u_rxparse.mac_high_ok_q,core_clk,1,0.006,5.61,0.00000,1.00000,0.00004,0.00004,0.000,1,0.0021
u_rxparse,u_rxparse.check_ok_q,core_clk,1,0.006,5.60,0.00000,1.00000,0.00004,0.00004,0.000,1,0.0020
u_rxparse,u_rxparse.ethertype_ok_q,core_clk,1,0.006,5.60,0.00000,1.00000,0.00004,0.00004,0.000,1,0.0021
u_rxparse,u_rxparse.length_ok_q,core_clk,1,0.006,5.60,0.00000,1.00000,0.00004,0.00004,0.000,1,0.0021
u_rxparse,u_rxparse.context_enable_q,core_clk,1,0.006,5.60,0.00000,1.00000,0.00004,0.00004,0.000,1,0.0021
u_reorder,u_reorder.free_all_q,core_clk,1,0.006,5.58,0.00000,1.00000,0.00042,0.00042,0.000,1,0.0019
u_txsend,u_txsend.slot_ready,core_clk,1,0.006,5.57,0.00000,1.00000,0.01397,0.01397,0.000,1,0.0021
u_regs,u_regs.g_flow_enable[*].enable_bits[*],fab_clk,256,0.006,0.02,1.00000,0.00000,0.00025,0.00001,1.000,8,0.0408
u_regs,u_regs.table_ack,core_clk,1,0.006,5.54,0.00000,1.00000,0.00745,0.00745,0.000,1,0.0021
u_rxparse,u_rxparse.context_synced_q,core_clk,1,0.006,5.53,0.00000,1.00000,0.00038,0.00038,0.000,1,0.0021
u_txsend,u_txsend.slot_valid,core_clk,1,0.006,5.51,0.00000,1.00000,0.01397,0.01397,0.000,1,0.0020
u_reorder,u_reorder.free_mark_q,core_clk,1,0.005,5.47,0.00000,1.00000,0.00013,0.00013,0.000,1,0.0021
u_txsend,u_txsend.slot_replay,core_clk,1,0.005,5.36,0.00000,1.00000,0.00042,0.00042,0.000,1,0.0021
u_rxparse,u_rxparse.tail_short_q,core_clk,1,0.005,5.27,0.00000,1.00000,0.00229,0.00229,0.000,1,0.0022
u_rio_tx_fifo,u_rio_tx_fifo.held,core_clk,1,0.005,5.04,0.00000,0.00000,0.00584,0.00584,0.000,1,0.0023
u_encap,u_encap.packet_lock,core_clk,1,0.005,4.94,0.00000,1.00000,0.00593,0.00593,0.000,1,0.0020
u_rxparse,u_rxparse.cut_pushed_q,core_clk,1,0.005,4.91,0.00000,1.00000,0.00584,0.00584,0.000,1,0.0021
u_rxparse,u_rxparse.cut_open_q,core_clk,1,0.005,4.91,0.00000,1.00000,0.00584,0.00584,0.000,1,0.0021
u_retx,u_retx.space_ready,core_clk,1,0.005,4.90,0.00000,0.00000,0.00089,0.00089,0.000,1,0.0020
u_retx,u_retx.offer_valid,core_clk,1,0.005,4.88,0.00000,0.00000,0.00635,0.00635,0.000,1,0.0019
u_retx,u_retx.scan_unsynced,core_clk,1,0.005,4.88,0.00000,0.00000,0.02366,0.02366,0.000,1,0.0032
u_rxparse,u_rxparse.in_last_q,core_clk,1,0.005,4.81,0.00000,1.00000,0.01367,0.01367,0.000,1,0.0019
u_rxparse,u_rxparse.out_last_q,core_clk,1,0.005,4.79,0.00000,1.00000,0.00571,0.00571,0.000,1,0.0022
u_rxparse,u_rxparse.decided_q,core_clk,1,0.005,4.70,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0021
u_rxparse,u_rxparse.read_done_q,core_clk,1,0.005,4.70,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0031
u_rxparse,u_rxparse.query_stage_q,core_clk,1,0.005,4.69,0.00000,0.00000,0.01371,0.01371,0.000,1,0.0021
u_rxparse,u_rxparse.rmw_open_q,core_clk,1,0.005,4.69,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0031
u_rxparse,u_rxparse.have_check_q,core_clk,1,0.005,4.69,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0021
u_rxparse,u_rxparse.query_valid_q,core_clk,1,0.005,4.66,0.00000,0.00000,0.01371,0.01371,0.000,1,0.0021
u_rxparse,u_rxparse.flags_valid_q,core_clk,1,0.005,4.66,0.00000,0.00000,0.01371,0.01371,0.000,1,0.0021
u_rxparse,u_rxparse.read_issued_q,core_clk,1,0.005,4.65,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0022
u_retx,u_retx.event_synced,core_clk,1,0.005,4.65,0.00000,0.00000,0.00008,0.00008,0.000,1,0.0021
u_rxparse,u_rxparse.have_sequence_q,core_clk,1,0.005,4.64,0.00000,1.00000,0.01371,0.01371,0.000,1,0.0021
u_txsend,u_txsend.current_active,core_clk,1,0.005,4.63,0.00000,1.00000,0.00398,0.00398,0.000,1,0.0021
u_retx,u_retx.commit_synced,core_clk,1,0.005,4.61,0.00000,0.00000,0.00068,0.00068,0.000,1,0.0022
u_rxparse,u_rxparse.behind_q,core_clk,1,0.005,4.61,0.00000,0.00000,0.00444,0.00444,0.000,1,0.0019
u_txsend,u_txsend.slot_control,core_clk,1,0.005,4.61,0.00000,1.00000,0.00394,0.00394,0.000,1,0.0021
u_txsend,u_txsend.current_control,core_clk,1,0.005,4.60,0.00000,1.00000,0.00394,0.00394,0.000,1,0.0020
u_rxparse,u_rxparse.in_order_q,core_clk,1,0.005,4.58,0.00000,0.00000,0.00483,0.00483,0.000,1,0.0023
u_retx,u_retx.commit_sync_hold,core_clk,1,0.005,4.56,0.00000,0.00000,0.00030,0.00030,0.000,1,0.0022
u_retx,u_retx.commit_hold,core_clk,1,0.005,4.56,0.00000,0.00000,0.00030,0.00030,0.000,1,0.0022
u_eth_tx_fifo,u_eth_tx_fifo.g_entry[*].flag[*],core_clk,32,0.004,0.13,1.00000,0.00000,0.00123,0.00083,1.000,16,0.0095
u_eth_rx_open_sync,u_eth_rx_open_sync.stage1,eth_rx_clk,1,0.004,3.88,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0024
u_rio_rx_open_sync,u_rio_rx_open_sync.stage1,rio_clk,1,0.003,3.49,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0088
u_rst_rio,u_rst_rio.u_sync.stage1,rio_clk,1,0.003,3.45,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0052
u_rst_eth_rx,u_rst_eth_rx.u_sync.stage1,eth_rx_clk,1,0.003,3.44,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0097
u_rst_rio,u_rst_rio.u_sync.stage2,rio_clk,1,0.003,3.43,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0052
u_rst_eth_rx,u_rst_eth_rx.u_sync.stage2,eth_rx_clk,1,0.003,3.43,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0098
u_rst_eth_tx,u_rst_eth_tx.u_sync.stage1,eth_tx_clk,1,0.003,3.42,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0070
u_rst_eth_tx,u_rst_eth_tx.u_sync.stage2,eth_tx_clk,1,0.003,3.41,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0070
u_eth_rx_open_sync,u_eth_rx_open_sync.stage2,eth_rx_clk,1,0.003,3.38,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0024
u_rio_rx_open_sync,u_rio_rx_open_sync.stage2,rio_clk,1,0.003,3.38,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0025
u_eth_rx_fifo,u_eth_rx_fifo.full_q,eth_rx_clk,1,0.003,3.38,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0039
u_eth_rx_skid,u_eth_rx_skid.ready_q,eth_rx_clk,1,0.003,3.38,0.00000,0.00000,0.00007,0.00007,0.000,1,0.0039
u_eth_rx_skid,u_eth_rx_skid.skid_valid,eth_rx_clk,1,0.003,3.37,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0039
u_eth_rx_fifo,u_eth_rx_fifo.g_entry[*].flag[*],eth_rx_clk,32,0.003,0.10,1.00000,0.00000,0.00231,0.00073,1.000,16,0.0068
u_rio_tx_out,u_rio_tx_out.valid_q,rio_clk,1,0.003,3.10,0.00000,1.00000,0.03364,0.03364,0.000,1,0.0023
u_eth_rx_skid,u_eth_rx_skid.main_valid,eth_rx_clk,1,0.003,3.08,0.00000,1.00000,0.06357,0.06357,0.000,1,0.0039
u_rio_tx_fifo,u_rio_tx_fifo.valid_q,rio_clk,1,0.003,3.06,0.00000,0.00000,0.03480,0.03480,0.000,1,0.0023
u_rio_rx_skid,u_rio_rx_skid.main_valid,rio_clk,1,0.003,3.04,0.00000,1.00000,0.03191,0.03191,0.000,1,0.0022
u_regs,u_regs.ahb_hreadyout,fab_clk,1,0.003,2.93,0.00000,1.00000,0.03293,0.03293,0.000,1,0.0022
u_regs,u_regs.ahb_hresp,fab_clk,1,0.003,2.93,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0022
u_rst_fab,u_rst_fab.u_sync.stage1,fab_clk,1,0.003,2.92,0.00000,0.00000,0.00008,0.00008,0.000,1,0.0024
u_rst_fab,u_rst_fab.u_sync.stage2,fab_clk,1,0.003,2.91,0.00000,0.00000,0.00008,0.00008,0.000,1,0.0024
u_eth_tx_out,u_eth_tx_out.valid_q,eth_tx_clk,1,0.003,2.89,0.00000,1.00000,0.00578,0.00578,0.000,1,0.0070
u_regs,u_regs.stat_clear,fab_clk,1,0.003,2.88,0.00000,0.00000,0.00000,0.00000,0.000,1,0.0022
u_regs,u_regs.stat_clear_write,fab_clk,1,0.003,2.87,0.00000,1.00000,0.00000,0.00000,0.000,1,0.0024
u_regs,u_regs.table_half,fab_clk,1,0.003,2.87,0.00000,1.00000,0.00957,0.00957,0.000,1,0.0024
u_rio_rx_fifo,u_rio_rx_fifo.full_q,rio_clk,1,0.003,2.87,0.00000,0.00000,0.00159,0.00159,0.000,1,0.0088
u_regs,u_regs.write_index_valid,fab_clk,1,0.003,2.85,0.00000,1.00000,0.01388,0.01388,0.000,1,0.0090
u_rio_rx_skid,u_rio_rx_skid.ready_q,rio_clk,1,0.003,2.83,0.00000,0.00000,0.00166,0.00166,0.000,1,0.0022
u_rio_rx_skid,u_rio_rx_skid.skid_valid,rio_clk,1,0.003,2.82,0.00000,0.00000,0.00159,0.00159,0.000,1,0.0022
u_regs,u_regs.table_request,fab_clk,1,0.003,2.80,0.00000,1.00000,0.01490,0.01490,0.000,1,0.0016
u_regs,u_regs.table_select,fab_clk,1,0.003,2.76,0.00000,1.00000,0.00262,0.00262,0.000,1,0.0020
u_eth_tx_fifo,u_eth_tx_fifo.valid_q,eth_tx_clk,1,0.003,2.76,0.00000,0.00000,0.00578,0.00578,0.000,1,0.0023
u_regs,u_regs.table_write,fab_clk,1,0.003,2.73,0.00000,1.00000,0.00686,0.00686,0.000,1,0.0016
u_regs,u_regs.irq,fab_clk,1,0.003,2.59,0.00000,0.00000,0.00008,0.00008,0.000,1,0.0124
u_retx,u_retx.g_entry[*].flow_q[*],core_clk,128,0.002,0.02,1.00000,0.00000,0.00017,0.00008,1.000,16,0.0211
u_reorder,u_reorder.g_slot[*].flow_q[*],core_clk,128,0.002,0.02,1.00000,0.00000,0.00004,0.00001,1.000,16,0.0303
u_rio_tx_fifo,u_rio_tx_fifo.g_entry[*].flag[*],core_clk,32,0.002,0.06,1.00000,0.00000,0.00068,0.00018,1.000,16,0.0661
u_reorder,u_reorder.g_slot[*].length_q[*],core_clk,144,0.002,0.01,1.00000,0.00000,0.00004,0.00000,1.000,16,0.0341
u_rio_rx_fifo,u_rio_rx_fifo.g_entry[*].flag[*],rio_clk,32,0.002,0.05,1.00000,0.00000,0.00159,0.00093,1.000,16,0.0035
u_regs,u_regs.stage_lo[*],fab_clk,32,0.002,0.05,1.00000,0.00000,0.00406,0.00279,1.000,1,0.0059
u_retx,u_retx.g_entry[*].start_q[*],core_clk,176,0.001,0.01,1.00000,0.00000,0.00021,0.00010,1.000,16,0.0290
u_retx,u_retx.g_entry[*].words_q[*],core_clk,112,0.001,0.01,1.00000,0.00000,0.00017,0.00008,1.000,16,0.0185
u_reorder,u_reorder.g_slot[*].sequence_q[*],core_clk,256,0.001,0.00,1.00000,0.00000,0.00004,0.00000,1.000,16,0.0607
u_retx,u_retx.g_entry[*].seq_q[*],core_clk,256,0.001,0.00,1.00000,0.00000,0.00017,0.00002,1.000,16,0.0422
u_regs,u_regs.stage_hi[*],fab_clk,32,0.001,0.02,1.00000,0.00000,0.00000,0.00000,1.000,1,0.0056
u_regs,u_regs.src_mac_lo[*],fab_clk,32,0.001,0.02,1.00000,0.00000,0.00008,0.00004,1.000,1,0.0056
u_retx,u_retx.g_entry[*].tail_q[*],core_clk,32,0.000,0.01,1.00000,0.00000,0.00017,0.00009,1.000,16,0.0053
u_regs,u_regs.src_mac_hi[*],fab_clk,16,0.000,0.02,1.00000,0.00000,0.00008,0.00002,1.000,1,0.0033
(spare),"(spare, clock tied off)",none,132,0.000,0.00,0.00000,0.00000,0.00000,0.00000,0.000,132,0.0000
