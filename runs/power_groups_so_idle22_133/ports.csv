port,rate,duty
eth_tx_tready,2.02e+07,0.842
rio_tx_tready,8.489e+06,0.944
