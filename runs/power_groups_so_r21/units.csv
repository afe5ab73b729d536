unit,flops,gated_share,flop_mw,unit_mw
u_retx,2119,0.91977,0.969,1.086
u_window,132,0.00000,0.626,0.781
u_txsend,729,0.87654,0.728,0.762
u_reorder_ram,132,0.00000,0.662,0.734
u_rxflow,99,0.16162,0.423,0.685
u_txflow,99,0.16162,0.424,0.658
u_rxparse,428,0.81542,0.557,0.576
u_regs,1202,0.90932,0.412,0.462
u_eth_rx_fifo,656,0.92683,0.434,0.455
u_eth_tx_fifo,639,0.92645,0.422,0.453
u_rio_tx_fifo,784,0.93878,0.359,0.419
u_rio_rx_fifo,767,0.93872,0.343,0.363
u_encap,307,0.86971,0.310,0.329
u_rio_rx_skid,93,0.00000,0.294,0.294
u_eth_rx_skid,79,0.00000,0.279,0.279
u_reorder,915,0.97596,0.122,0.175
u_eth_tx_out,38,0.00000,0.173,0.173
u_rio_tx_out,47,0.00000,0.159,0.159
u_ackq,1191,0.98992,0.091,0.154
u_rst_core,2,0.00000,0.010,0.010
u_rio_rx_open_sync,2,0.00000,0.007,0.007
u_rst_eth_rx,2,0.00000,0.007,0.007
u_rst_rio,2,0.00000,0.007,0.007
u_rst_eth_tx,2,0.00000,0.007,0.007
u_eth_rx_open_sync,2,0.00000,0.007,0.007
u_rst_fab,2,0.00000,0.005,0.005
(spare),132,0.00000,0.000,0.000
