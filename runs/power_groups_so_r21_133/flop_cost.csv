clock,flops,own_uw,tree_uw,gate_uw
core_clk,653,5.521,3.148,2.048
eth_rx_clk,50,3.408,2.068,1.336
eth_tx_clk,6,3.246,5.057,2.048
fab_clk,94,2.879,2.440,1.000
rio_clk,78,3.065,2.225,1.263
