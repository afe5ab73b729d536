unit,flops,gated_share,flop_mw,unit_mw
u_retx,2119,0.91977,0.969,1.086
u_txsend,729,0.87654,0.730,0.763
u_rxflow,99,0.16162,0.423,0.684
u_txflow,99,0.16162,0.424,0.658
u_rxparse,428,0.81542,0.573,0.592
u_window,66,0.00000,0.320,0.501
u_regs,1202,0.90932,0.409,0.459
u_eth_rx_fifo,656,0.92683,0.434,0.456
u_eth_tx_fifo,639,0.92645,0.421,0.452
u_rio_tx_fifo,784,0.93878,0.358,0.418
u_rio_rx_fifo,767,0.93872,0.343,0.363
u_reorder_ram,66,0.00000,0.320,0.357
u_encap,307,0.86971,0.311,0.330
u_rio_rx_skid,93,0.00000,0.295,0.295
u_eth_rx_skid,79,0.00000,0.280,0.280
u_eth_tx_out,38,0.00000,0.178,0.178
u_reorder,915,0.97596,0.121,0.174
u_rio_tx_out,47,0.00000,0.159,0.159
u_ackq,1191,0.98992,0.090,0.153
u_rst_core,2,0.00000,0.010,0.010
u_rio_rx_open_sync,2,0.00000,0.007,0.007
u_rst_rio,2,0.00000,0.007,0.007
u_rst_eth_rx,2,0.00000,0.007,0.007
u_rst_eth_tx,2,0.00000,0.007,0.007
u_eth_rx_open_sync,2,0.00000,0.007,0.007
u_rst_fab,2,0.00000,0.005,0.005
(spare),124,0.00000,0.000,0.000
