unit,flops,gated_share,flop_mw,unit_mw
u_retx,2119,0.33223,7.087,7.116
u_ackq,1191,0.00000,6.079,6.079
u_txsend,725,0.00000,3.499,3.499
u_rxparse,427,0.00000,2.092,2.092
u_reorder,914,0.57768,1.869,1.898
u_encap,304,0.00000,1.504,1.504
u_regs,1202,0.78536,0.920,0.967
u_window,132,0.00000,0.627,0.782
u_rxflow,99,0.00000,0.503,0.760
u_reorder_ram,132,0.00000,0.661,0.734
u_txflow,99,0.00000,0.502,0.733
u_eth_rx_fifo,656,0.92683,0.432,0.453
u_eth_tx_fifo,639,0.92645,0.421,0.452
u_rio_tx_fifo,784,0.93878,0.359,0.419
u_rio_rx_fifo,767,0.93872,0.343,0.363
u_rio_rx_skid,93,0.00000,0.299,0.299
u_eth_rx_skid,79,0.00000,0.280,0.280
u_eth_tx_out,38,0.00000,0.170,0.170
u_rio_tx_out,47,0.00000,0.158,0.158
u_rst_core,2,0.00000,0.010,0.010
u_eth_rx_open_sync,2,0.00000,0.007,0.007
u_rst_rio,2,0.00000,0.007,0.007
u_rst_eth_rx,2,0.00000,0.007,0.007
u_rio_rx_open_sync,2,0.00000,0.007,0.007
u_rst_eth_tx,2,0.00000,0.007,0.007
u_rst_fab,2,0.00000,0.005,0.005
(spare),132,0.00000,0.000,0.000
