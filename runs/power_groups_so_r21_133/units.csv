unit,flops,gated_share,flop_mw,unit_mw
u_retx,2119,0.91977,1.068,1.197
u_window,132,0.00000,0.692,0.850
u_txsend,729,0.87654,0.794,0.831
u_reorder_ram,132,0.00000,0.748,0.824
u_rxflow,99,0.16162,0.470,0.740
u_txflow,99,0.16162,0.470,0.710
u_rxparse,428,0.81542,0.605,0.627
u_regs,1202,0.90932,0.449,0.505
u_eth_tx_fifo,639,0.92645,0.451,0.485
u_eth_rx_fifo,656,0.92683,0.451,0.472
u_rio_tx_fifo,784,0.93878,0.381,0.447
u_rio_rx_fifo,767,0.93872,0.359,0.379
u_encap,307,0.86971,0.336,0.356
u_rio_rx_skid,93,0.00000,0.295,0.295
u_eth_rx_skid,79,0.00000,0.280,0.280
u_reorder,915,0.97596,0.140,0.198
u_eth_tx_out,38,0.00000,0.177,0.177
u_ackq,1191,0.98992,0.099,0.169
u_rio_tx_out,47,0.00000,0.159,0.159
u_rst_core,2,0.00000,0.012,0.012
u_rio_rx_open_sync,2,0.00000,0.007,0.007
u_rst_eth_rx,2,0.00000,0.007,0.007
u_rst_rio,2,0.00000,0.007,0.007
u_rst_eth_tx,2,0.00000,0.007,0.007
u_eth_rx_open_sync,2,0.00000,0.007,0.007
u_rst_fab,2,0.00000,0.006,0.006
(spare),132,0.00000,0.000,0.000
