clock,flops,own_uw,tree_uw,gate_uw
core_clk,5069,5.163,2.045,1.797
eth_rx_clk,109,3.387,2.582,1.178
eth_tx_clk,61,3.396,3.177,1.797
fab_clk,185,2.602,2.012,0.897
rio_clk,191,3.400,2.456,1.174
