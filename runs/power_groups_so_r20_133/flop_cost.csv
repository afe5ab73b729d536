clock,flops,own_uw,tree_uw,gate_uw
core_clk,4477,5.523,2.251,2.016
eth_rx_clk,50,3.424,2.819,1.331
eth_tx_clk,6,3.258,5.032,2.016
fab_clk,179,2.840,2.200,0.999
rio_clk,78,3.067,2.497,1.260
