clock,flops,own_uw,tree_uw,gate_uw
core_clk,941,5.739,3.143,1.999
eth_rx_clk,109,3.387,2.326,1.180
eth_tx_clk,61,3.400,4.006,1.999
fab_clk,100,2.899,2.462,0.998
rio_clk,191,3.392,2.322,1.176
