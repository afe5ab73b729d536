clock,flops,own_uw,tree_uw,gate_uw
core_clk,941,5.166,2.828,1.799
eth_rx_clk,109,3.387,2.326,1.181
eth_tx_clk,61,3.404,4.007,1.799
fab_clk,100,2.609,2.216,0.898
rio_clk,191,3.399,2.322,1.177
