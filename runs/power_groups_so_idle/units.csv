unit,flops,gated_share,flop_mw,unit_mw
u_retx,2119,0.33223,7.307,7.336
u_ackq,1191,0.00000,6.133,6.133
u_txsend,725,0.00000,3.754,3.754
u_rxparse,427,0.00000,2.209,2.209
u_reorder,914,0.57768,1.998,2.027
u_encap,304,0.00000,1.572,1.572
u_regs,1202,0.78536,0.867,0.910
u_window,132,0.00000,0.684,0.685
u_reorder_ram,132,0.00000,0.681,0.682
u_rxflow,99,0.00000,0.514,0.551
u_txflow,99,0.00000,0.513,0.550
u_rio_rx_skid,93,0.00000,0.316,0.316
u_rio_tx_fifo,784,0.93878,0.212,0.269
u_eth_rx_skid,79,0.00000,0.267,0.267
u_eth_tx_fifo,639,0.92645,0.207,0.236
u_eth_rx_fifo,656,0.92683,0.203,0.222
u_rio_rx_fifo,767,0.93872,0.198,0.217
u_rio_tx_out,47,0.00000,0.160,0.160
u_eth_tx_out,38,0.00000,0.129,0.129
u_rst_core,2,0.00000,0.010,0.010
u_rst_rio,2,0.00000,0.007,0.007
u_rst_eth_rx,2,0.00000,0.007,0.007
u_eth_rx_open_sync,2,0.00000,0.007,0.007
u_rst_eth_tx,2,0.00000,0.007,0.007
u_rio_rx_open_sync,2,0.00000,0.007,0.007
u_rst_fab,2,0.00000,0.005,0.005
(spare),132,0.00000,0.000,0.000
