port,rate,duty
ahb_haddr[10],6.711e+04,0.057
ahb_haddr[11],1.901e+05,0.054
ahb_haddr[12],1.79e+05,0.059
ahb_haddr[2],1.504e+06,0.964
ahb_haddr[3],2.069e+05,0.923
ahb_haddr[4],1.454e+05,0.033
ahb_haddr[5],1.454e+05,0.047
ahb_haddr[6],9.507e+04,0.924
ahb_haddr[7],5.592e+04,0.032
ahb_haddr[8],7.829e+04,0.043
ahb_haddr[9],8.948e+04,0.057
ahb_hrdata[0],2.125e+05,0.021
ahb_hrdata[10],4.586e+05,0.031
ahb_hrdata[11],4.586e+05,0.031
ahb_hrdata[12],1.007e+05,0.016
ahb_hrdata[13],8.948e+04,0.016
ahb_hrdata[14],4.474e+05,0.031
ahb_hrdata[15],8.948e+04,0.016
ahb_hrdata[16],3.579e+05,0.034
ahb_hrdata[17],4.138e+05,0.038
ahb_hrdata[18],2.796e+05,0.040
ahb_hrdata[19],3.132e+05,0.036
ahb_hrdata[1],2.013e+05,0.070
ahb_hrdata[20],4.026e+05,0.025
ahb_hrdata[21],3.579e+05,0.031
ahb_hrdata[22],1.79e+05,0.016
ahb_hrdata[23],1.79e+05,0.016
ahb_hrdata[24],3.579e+05,0.031
ahb_hrdata[25],3.579e+05,0.031
ahb_hrdata[26],8.948e+04,0.004
ahb_hrdata[27],4.474e+05,0.019
ahb_hrdata[28],8.948e+04,0.004
ahb_hrdata[29],4.474e+05,0.019
ahb_hrdata[2],5.369e+05,0.034
ahb_hrdata[30],8.948e+04,0.004
ahb_hrdata[31],8.948e+04,0.004
ahb_hrdata[3],2.013e+05,0.067
ahb_hrdata[4],2.237e+05,0.067
ahb_hrdata[5],1.118e+05,0.016
ahb_hrdata[6],4.698e+05,0.031
ahb_hrdata[7],1.007e+05,0.016
ahb_hrdata[8],4.586e+05,0.031
ahb_hrdata[9],4.474e+05,0.050
ahb_hready,2.175e+06,0.926
ahb_hreadyout,2.175e+06,0.926
ahb_hsel,1.868e+06,0.061
ahb_htrans[1],1.868e+06,0.061
ahb_hwdata[0],5.369e+05,0.088
ahb_hwdata[10],5.592e+05,0.088
ahb_hwdata[11],5.704e+05,0.088
ahb_hwdata[12],4.698e+05,0.085
ahb_hwdata[13],4.698e+05,0.085
ahb_hwdata[14],3.691e+05,0.009
ahb_hwdata[15],4.809e+05,0.085
ahb_hwdata[16],7.382e+05,0.096
ahb_hwdata[17],4.362e+05,0.013
ahb_hwdata[18],5.48e+05,0.089
ahb_hwdata[19],5.704e+05,0.088
ahb_hwdata[1],3.915e+05,0.106
ahb_hwdata[20],3.803e+05,0.006
ahb_hwdata[21],5.592e+05,0.088
ahb_hwdata[22],1.79e+05,0.007
ahb_hwdata[23],5.704e+05,0.085
ahb_hwdata[24],3.691e+05,0.009
ahb_hwdata[25],5.704e+05,0.088
ahb_hwdata[26],5.704e+05,0.079
ahb_hwdata[27],6.487e+05,0.082
ahb_hwdata[28],5.592e+05,0.079
ahb_hwdata[29],3.803e+05,0.003
ahb_hwdata[2],5.704e+05,0.089
ahb_hwdata[30],5.648e+05,0.944
ahb_hwdata[31],5.76e+05,0.944
ahb_hwdata[3],3.803e+05,0.105
ahb_hwdata[4],3.691e+05,0.026
ahb_hwdata[5],5.145e+05,0.086
ahb_hwdata[6],5.592e+05,0.088
ahb_hwdata[7],4.809e+05,0.085
ahb_hwdata[8],3.915e+05,0.009
ahb_hwdata[9],5.928e+05,0.103
ahb_hwrite,7.382e+05,0.022
eth_rx_tdata[0],9.037e+06,0.124
eth_rx_tdata[10],9.216e+06,0.142
eth_rx_tdata[11],9.35e+06,0.138
eth_rx_tdata[12],9.339e+06,0.153
eth_rx_tdata[13],9.775e+06,0.128
eth_rx_tdata[14],9.574e+06,0.113
eth_rx_tdata[15],9.306e+06,0.117
eth_rx_tdata[16],1.017e+07,0.125
eth_rx_tdata[17],8.746e+06,0.119
eth_rx_tdata[18],8.59e+06,0.107
eth_rx_tdata[19],1.033e+07,0.122
eth_rx_tdata[1],1.139e+07,0.131
eth_rx_tdata[20],8.467e+06,0.112
eth_rx_tdata[21],8.601e+06,0.107
eth_rx_tdata[22],8.936e+06,0.114
eth_rx_tdata[23],7.057e+06,0.096
eth_rx_tdata[24],7.236e+06,0.097
eth_rx_tdata[25],8.724e+06,0.124
eth_rx_tdata[26],1.05e+07,0.124
eth_rx_tdata[27],8.221e+06,0.141
eth_rx_tdata[28],8.433e+06,0.136
eth_rx_tdata[29],9.384e+06,0.111
eth_rx_tdata[2],9.887e+06,0.118
eth_rx_tdata[30],8.724e+06,0.119
eth_rx_tdata[31],7.605e+06,0.097
eth_rx_tdata[3],1.044e+07,0.145
eth_rx_tdata[4],6.778e+06,0.095
eth_rx_tdata[5],1.017e+07,0.118
eth_rx_tdata[6],1.021e+07,0.123
eth_rx_tdata[7],1.014e+07,0.119
eth_rx_tdata[8],7.773e+06,0.105
eth_rx_tdata[9],1.069e+07,0.142
eth_rx_tkeep[0],5592,0.963
eth_rx_tkeep[1],1.51e+05,0.962
eth_rx_tkeep[2],4.082e+05,0.958
eth_rx_tkeep[3],4.753e+05,0.958
eth_rx_tlast,1.795e+06,0.635
eth_rx_tready,5592,0.987
eth_rx_tuser,1.118e+04,0.000
eth_rx_tvalid,4.563e+06,0.308
eth_tx_tdata[0],9.155e+06,0.778
eth_tx_tdata[10],9.333e+06,0.818
eth_tx_tdata[11],8.774e+06,0.816
eth_tx_tdata[12],8.472e+06,0.836
eth_tx_tdata[13],9.826e+06,0.799
eth_tx_tdata[14],9.574e+06,0.126
eth_tx_tdata[15],9.328e+06,0.129
eth_tx_tdata[16],1.012e+07,0.807
eth_tx_tdata[17],8.668e+06,0.147
eth_tx_tdata[18],8.797e+06,0.762
eth_tx_tdata[19],1.028e+07,0.791
eth_tx_tdata[1],1.069e+07,0.800
eth_tx_tdata[20],8.556e+06,0.131
eth_tx_tdata[21],8.556e+06,0.128
eth_tx_tdata[22],9.132e+06,0.769
eth_tx_tdata[23],7.125e+06,0.111
eth_tx_tdata[24],7.315e+06,0.113
eth_tx_tdata[25],8.942e+06,0.783
eth_tx_tdata[26],1.047e+07,0.786
eth_tx_tdata[27],8.215e+06,0.807
eth_tx_tdata[28],8.428e+06,0.802
eth_tx_tdata[29],9.339e+06,0.137
eth_tx_tdata[2],9.876e+06,0.137
eth_tx_tdata[30],8.964e+06,0.778
eth_tx_tdata[31],7.684e+06,0.118
eth_tx_tdata[3],1.045e+07,0.816
eth_tx_tdata[4],6.789e+06,0.111
eth_tx_tdata[5],1.016e+07,0.766
eth_tx_tdata[6],1.021e+07,0.143
eth_tx_tdata[7],1.016e+07,0.132
eth_tx_tdata[8],7.796e+06,0.120
eth_tx_tdata[9],1.014e+07,0.177
eth_tx_tkeep[0],1.678e+04,0.962
eth_tx_tkeep[1],1.622e+05,0.962
eth_tx_tkeep[2],1.571e+06,0.951
eth_tx_tkeep[3],1.672e+06,0.950
eth_tx_tlast,1.801e+06,0.013
eth_tx_tready,1.989e+07,0.850
eth_tx_tvalid,2.796e+05,0.283
irq,5592,0.934
rio_rx_tdata[0],6.28e+06,0.734
rio_rx_tdata[10],6.476e+06,0.165
rio_rx_tdata[11],6.196e+06,0.193
rio_rx_tdata[12],6.286e+06,0.188
rio_rx_tdata[13],6.644e+06,0.231
rio_rx_tdata[14],6.632e+06,0.185
rio_rx_tdata[15],6.364e+06,0.117
rio_rx_tdata[16],6.632e+06,0.121
rio_rx_tdata[17],6.727e+06,0.841
rio_rx_tdata[18],6.537e+06,0.790
rio_rx_tdata[19],6.834e+06,0.119
rio_rx_tdata[1],6.638e+06,0.731
rio_rx_tdata[20],6.498e+06,0.227
rio_rx_tdata[21],6.61e+06,0.112
rio_rx_tdata[22],6.493e+06,0.781
rio_rx_tdata[23],6.409e+06,0.233
rio_rx_tdata[24],6.185e+06,0.189
rio_rx_tdata[25],6.375e+06,0.186
rio_rx_tdata[26],6.543e+06,0.157
rio_rx_tdata[27],6.398e+06,0.179
rio_rx_tdata[28],6.308e+06,0.178
rio_rx_tdata[29],6.453e+06,0.170
rio_rx_tdata[2],6.493e+06,0.797
rio_rx_tdata[30],6.554e+06,0.113
rio_rx_tdata[31],6.241e+06,0.161
rio_rx_tdata[3],6.437e+06,0.744
rio_rx_tdata[4],6.493e+06,0.823
rio_rx_tdata[5],6.571e+06,0.815
rio_rx_tdata[6],6.683e+06,0.782
rio_rx_tdata[7],6.727e+06,0.788
rio_rx_tdata[8],6.353e+06,0.231
rio_rx_tdata[9],6.554e+06,0.113
rio_rx_tdest[0],1.734e+05,0.716
rio_rx_tdest[1],1.734e+05,0.684
rio_rx_tdest[2],1.845e+05,0.707
rio_rx_tdest[3],1.622e+05,0.806
rio_rx_tdest[4],1.734e+05,0.684
rio_rx_tdest[5],1.845e+05,0.707
rio_rx_tdest[6],1.622e+05,0.846
rio_rx_tdest[7],1.845e+05,0.803
rio_rx_tkeep[0],5592,0.975
rio_rx_tkeep[1],1.063e+05,0.973
rio_rx_tkeep[2],2.405e+05,0.972
rio_rx_tkeep[3],3.859e+05,0.971
rio_rx_tlast,6.319e+05,0.623
rio_rx_tready,2.628e+05,0.813
rio_rx_tvalid,2.483e+06,0.342
rio_tx_tdata[0],6.571e+06,0.799
rio_tx_tdata[10],6.705e+06,0.732
rio_tx_tdata[11],6.543e+06,0.160
rio_tx_tdata[12],6.526e+06,0.753
rio_tx_tdata[13],6.856e+06,0.157
rio_tx_tdata[14],6.823e+06,0.150
rio_tx_tdata[15],6.593e+06,0.751
rio_tx_tdata[16],6.839e+06,0.788
rio_tx_tdata[17],6.968e+06,0.180
rio_tx_tdata[18],6.744e+06,0.150
rio_tx_tdata[19],7.046e+06,0.156
rio_tx_tdata[1],6.8e+06,0.189
rio_tx_tdata[20],6.711e+06,0.147
rio_tx_tdata[21],6.867e+06,0.156
rio_tx_tdata[22],6.727e+06,0.762
rio_tx_tdata[23],6.655e+06,0.132
rio_tx_tdata[24],6.392e+06,0.743
rio_tx_tdata[25],6.672e+06,0.746
rio_tx_tdata[26],6.867e+06,0.176
rio_tx_tdata[27],6.694e+06,0.743
rio_tx_tdata[28],6.593e+06,0.745
rio_tx_tdata[29],6.722e+06,0.144
rio_tx_tdata[2],6.727e+06,0.763
rio_tx_tdata[30],6.867e+06,0.129
rio_tx_tdata[31],6.588e+06,0.154
rio_tx_tdata[3],6.688e+06,0.194
rio_tx_tdata[4],6.705e+06,0.773
rio_tx_tdata[5],6.711e+06,0.156
rio_tx_tdata[6],6.856e+06,0.191
rio_tx_tdata[7],6.906e+06,0.773
rio_tx_tdata[8],6.632e+06,0.179
rio_tx_tdata[9],6.828e+06,0.766
rio_tx_tid[0],2.349e+05,0.124
rio_tx_tid[1],2.181e+05,0.693
rio_tx_tid[2],2.293e+05,0.724
rio_tx_tid[3],2.293e+05,0.761
rio_tx_tid[4],2.181e+05,0.693
rio_tx_tid[5],2.293e+05,0.724
rio_tx_tid[6],2.405e+05,0.816
rio_tx_tid[7],2.74e+05,0.767
rio_tx_tkeep[0],5592,0.950
rio_tx_tkeep[1],1.063e+05,0.949
rio_tx_tkeep[2],2.405e+05,0.946
rio_tx_tkeep[3],3.859e+05,0.945
rio_tx_tlast,7.605e+05,0.020
rio_tx_tready,7.745e+06,0.947
rio_tx_tvalid,2.662e+06,0.177
rst_n,5592,0.999
scan_out[0],3.277e+06,0.175
scan_out[10],2.796e+04,0.959
scan_out[11],8.556e+06,0.131
scan_out[3],8.948e+04,0.016
scan_out[5],9.842e+05,0.005
scan_out[6],1.678e+04,0.745
scan_out[7],7.354e+06,0.740
scan_out[8],5.206e+06,0.746
scan_out[9],4.026e+05,0.114
