clock,flops,own_uw,tree_uw,gate_uw
core_clk,650,4.962,2.833,1.848
eth_rx_clk,50,3.406,2.068,1.334
eth_tx_clk,6,3.235,5.057,1.848
fab_clk,94,2.593,2.195,0.901
rio_clk,79,3.025,2.229,1.260
