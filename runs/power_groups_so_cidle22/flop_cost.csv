clock,flops,own_uw,tree_uw,gate_uw
core_clk,809,5.164,2.641,1.798
eth_rx_clk,109,3.385,2.343,1.175
eth_tx_clk,61,3.405,3.482,1.798
fab_clk,100,2.611,2.095,0.906
rio_clk,191,3.401,2.270,1.178
