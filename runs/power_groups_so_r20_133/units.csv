unit,flops,gated_share,flop_mw,unit_mw
u_retx,2119,0.33223,7.870,7.902
u_ackq,1191,0.00000,6.770,6.770
u_txsend,725,0.00000,3.858,3.858
u_rxparse,427,0.00000,2.330,2.330
u_reorder,914,0.57768,2.125,2.157
u_encap,304,0.00000,1.665,1.665
u_regs,1202,0.78536,1.019,1.071
u_window,132,0.00000,0.694,0.851
u_reorder_ram,132,0.00000,0.748,0.824
u_rxflow,99,0.00000,0.559,0.824
u_txflow,99,0.00000,0.558,0.794
u_eth_tx_fifo,639,0.92645,0.451,0.485
u_eth_rx_fifo,656,0.92683,0.449,0.470
u_rio_tx_fifo,784,0.93878,0.381,0.447
u_rio_rx_fifo,767,0.93872,0.359,0.379
u_rio_rx_skid,93,0.00000,0.300,0.300
u_eth_rx_skid,79,0.00000,0.281,0.281
u_eth_tx_out,38,0.00000,0.173,0.173
u_rio_tx_out,47,0.00000,0.159,0.159
u_rst_core,2,0.00000,0.012,0.012
u_eth_rx_open_sync,2,0.00000,0.007,0.007
u_rst_rio,2,0.00000,0.007,0.007
u_rst_eth_rx,2,0.00000,0.007,0.007
u_rio_rx_open_sync,2,0.00000,0.007,0.007
u_rst_eth_tx,2,0.00000,0.007,0.007
u_rst_fab,2,0.00000,0.006,0.006
(spare),132,0.00000,0.000,0.000
