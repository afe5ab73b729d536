clock,flops,own_uw,tree_uw,gate_uw
core_clk,4431,4.963,2.029,1.819
eth_rx_clk,50,3.422,2.819,1.330
eth_tx_clk,6,3.249,5.032,1.819
fab_clk,178,2.554,1.979,0.899
rio_clk,79,3.027,2.494,1.258
