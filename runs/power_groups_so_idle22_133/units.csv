unit,flops,gated_share,flop_mw,unit_mw
u_retx,2119,0.91977,1.123,1.252
u_window,132,0.00000,0.759,0.760
u_reorder_ram,132,0.00000,0.755,0.756
u_txsend,729,0.87654,0.517,0.549
u_txflow,99,0.16162,0.477,0.522
u_rxflow,99,0.16162,0.476,0.522
u_rxparse,428,0.81542,0.452,0.470
u_regs,1202,0.90932,0.355,0.407
u_rio_rx_skid,93,0.00000,0.315,0.315
u_rio_tx_fifo,784,0.93878,0.227,0.291
u_eth_rx_skid,79,0.00000,0.267,0.267
u_eth_tx_fifo,639,0.92645,0.222,0.254
u_encap,307,0.86971,0.231,0.248
u_eth_rx_fifo,656,0.92683,0.216,0.235
u_rio_rx_fifo,767,0.93872,0.209,0.227
u_reorder,915,0.97596,0.127,0.185
u_rio_tx_out,47,0.00000,0.159,0.159
u_ackq,1191,0.98992,0.069,0.137
u_eth_tx_out,38,0.00000,0.129,0.129
u_rst_core,2,0.00000,0.012,0.012
u_rst_rio,2,0.00000,0.007,0.007
u_rst_eth_rx,2,0.00000,0.007,0.007
u_eth_rx_open_sync,2,0.00000,0.007,0.007
u_rst_eth_tx,2,0.00000,0.007,0.007
u_rio_rx_open_sync,2,0.00000,0.007,0.007
u_rst_fab,2,0.00000,0.006,0.006
(spare),132,0.00000,0.000,0.000
