unit,flops,gated_share,flop_mw,unit_mw
u_retx,2119,0.91977,1.011,1.129
u_txsend,729,0.87654,0.465,0.494
u_txflow,99,0.16162,0.429,0.470
u_rxflow,99,0.16162,0.428,0.469
u_rxparse,428,0.81542,0.408,0.424
u_regs,1202,0.90932,0.318,0.364
u_reorder_ram,66,0.00000,0.341,0.342
u_window,66,0.00000,0.340,0.341
u_rio_rx_skid,93,0.00000,0.316,0.316
u_rio_tx_fifo,784,0.93878,0.211,0.269
u_eth_rx_skid,79,0.00000,0.267,0.267
u_eth_tx_fifo,639,0.92645,0.207,0.235
u_encap,307,0.86971,0.206,0.223
u_eth_rx_fifo,656,0.92683,0.203,0.222
u_rio_rx_fifo,767,0.93872,0.198,0.216
u_reorder,915,0.97596,0.114,0.166
u_rio_tx_out,47,0.00000,0.160,0.160
u_eth_tx_out,38,0.00000,0.129,0.129
u_ackq,1191,0.98992,0.063,0.124
u_rst_core,2,0.00000,0.010,0.010
u_rst_eth_tx,2,0.00000,0.007,0.007
u_rst_rio,2,0.00000,0.007,0.007
u_rst_eth_rx,2,0.00000,0.007,0.007
u_rio_rx_open_sync,2,0.00000,0.007,0.007
u_eth_rx_open_sync,2,0.00000,0.007,0.007
u_rst_fab,2,0.00000,0.005,0.005
(spare),124,0.00000,0.000,0.000
