port,rate,duty
eth_tx_tready,2.094e+07,0.845
rio_tx_tready,8.88e+06,0.940
