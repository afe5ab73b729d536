clock,flops,own_uw,tree_uw,gate_uw
core_clk,580,4.942,2.721,1.848
eth_rx_clk,50,3.412,2.319,1.333
eth_tx_clk,6,3.267,3.844,1.848
fab_clk,94,2.594,2.085,0.909
rio_clk,79,3.025,2.401,1.271
