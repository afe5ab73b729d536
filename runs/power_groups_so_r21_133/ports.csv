port,rate,duty
ahb_haddr[10],6.773e+04,0.051
ahb_haddr[11],1.919e+05,0.049
ahb_haddr[12],1.806e+05,0.054
ahb_haddr[2],1.518e+06,0.967
ahb_haddr[3],2.088e+05,0.930
ahb_haddr[4],1.467e+05,0.030
ahb_haddr[5],1.467e+05,0.043
ahb_haddr[6],9.595e+04,0.931
ahb_haddr[7],5.644e+04,0.029
ahb_haddr[8],7.901e+04,0.039
ahb_haddr[9],9.03e+04,0.051
ahb_hrdata[0],1.919e+05,0.019
ahb_hrdata[10],4.628e+05,0.028
ahb_hrdata[11],4.628e+05,0.028
ahb_hrdata[12],1.016e+05,0.014
ahb_hrdata[13],9.03e+04,0.014
ahb_hrdata[14],4.515e+05,0.028
ahb_hrdata[15],9.03e+04,0.014
ahb_hrdata[16],3.612e+05,0.031
ahb_hrdata[17],2.822e+05,0.018
ahb_hrdata[18],3.499e+05,0.029
ahb_hrdata[19],2.935e+05,0.035
ahb_hrdata[1],2.032e+05,0.061
ahb_hrdata[20],3.838e+05,0.025
ahb_hrdata[21],3.612e+05,0.028
ahb_hrdata[22],1.806e+05,0.014
ahb_hrdata[23],1.806e+05,0.014
ahb_hrdata[24],3.612e+05,0.028
ahb_hrdata[25],3.612e+05,0.028
ahb_hrdata[26],9.03e+04,0.003
ahb_hrdata[27],4.515e+05,0.017
ahb_hrdata[28],9.03e+04,0.003
ahb_hrdata[29],4.515e+05,0.017
ahb_hrdata[2],5.079e+05,0.030
ahb_hrdata[30],9.03e+04,0.003
ahb_hrdata[31],9.03e+04,0.003
ahb_hrdata[3],1.919e+05,0.062
ahb_hrdata[4],1.919e+05,0.060
ahb_hrdata[5],1.016e+05,0.014
ahb_hrdata[6],4.854e+05,0.029
ahb_hrdata[7],1.129e+05,0.015
ahb_hrdata[8],4.628e+05,0.028
ahb_hrdata[9],4.515e+05,0.046
ahb_hready,2.195e+06,0.933
ahb_hreadyout,2.195e+06,0.933
ahb_hsel,1.885e+06,0.055
ahb_htrans[1],1.885e+06,0.055
ahb_hwdata[0],5.418e+05,0.080
ahb_hwdata[10],5.644e+05,0.079
ahb_hwdata[11],5.757e+05,0.080
ahb_hwdata[12],4.741e+05,0.077
ahb_hwdata[13],4.741e+05,0.077
ahb_hwdata[14],3.725e+05,0.008
ahb_hwdata[15],4.854e+05,0.077
ahb_hwdata[16],7.45e+05,0.087
ahb_hwdata[17],3.499e+05,0.006
ahb_hwdata[18],5.982e+05,0.078
ahb_hwdata[19],5.757e+05,0.080
ahb_hwdata[1],3.951e+05,0.095
ahb_hwdata[20],3.838e+05,0.007
ahb_hwdata[21],5.644e+05,0.079
ahb_hwdata[22],1.806e+05,0.006
ahb_hwdata[23],5.757e+05,0.077
ahb_hwdata[24],3.725e+05,0.008
ahb_hwdata[25],5.757e+05,0.080
ahb_hwdata[26],5.757e+05,0.072
ahb_hwdata[27],6.547e+05,0.074
ahb_hwdata[28],5.644e+05,0.072
ahb_hwdata[29],3.838e+05,0.003
ahb_hwdata[2],5.757e+05,0.080
ahb_hwdata[30],5.7e+05,0.949
ahb_hwdata[31],5.813e+05,0.949
ahb_hwdata[3],3.838e+05,0.096
ahb_hwdata[4],3.725e+05,0.023
ahb_hwdata[5],5.192e+05,0.078
ahb_hwdata[6],5.644e+05,0.080
ahb_hwdata[7],4.854e+05,0.077
ahb_hwdata[8],3.951e+05,0.009
ahb_hwdata[9],5.982e+05,0.093
ahb_hwrite,7.45e+05,0.020
eth_rx_tdata[0],9.211e+06,0.134
eth_rx_tdata[10],9.233e+06,0.146
eth_rx_tdata[11],9.583e+06,0.141
eth_rx_tdata[12],9.696e+06,0.153
eth_rx_tdata[13],9.865e+06,0.125
eth_rx_tdata[14],9.832e+06,0.117
eth_rx_tdata[15],9.662e+06,0.110
eth_rx_tdata[16],1.054e+07,0.133
eth_rx_tdata[17],9.008e+06,0.124
eth_rx_tdata[18],9.143e+06,0.112
eth_rx_tdata[19],1.073e+07,0.124
eth_rx_tdata[1],1.166e+07,0.143
eth_rx_tdata[20],8.872e+06,0.110
eth_rx_tdata[21],8.962e+06,0.109
eth_rx_tdata[22],8.951e+06,0.114
eth_rx_tdata[23],6.987e+06,0.099
eth_rx_tdata[24],7.834e+06,0.102
eth_rx_tdata[25],9.154e+06,0.124
eth_rx_tdata[26],1.081e+07,0.134
eth_rx_tdata[27],8.68e+06,0.143
eth_rx_tdata[28],8.996e+06,0.138
eth_rx_tdata[29],9.696e+06,0.121
eth_rx_tdata[2],9.978e+06,0.126
eth_rx_tdata[30],8.906e+06,0.117
eth_rx_tdata[31],8.082e+06,0.105
eth_rx_tdata[3],1.037e+07,0.154
eth_rx_tdata[4],7.123e+06,0.103
eth_rx_tdata[5],1.055e+07,0.124
eth_rx_tdata[6],1.048e+07,0.130
eth_rx_tdata[7],1.078e+07,0.122
eth_rx_tdata[8],8.172e+06,0.106
eth_rx_tdata[9],1.068e+07,0.143
eth_rx_tkeep[0],5644,0.966
eth_rx_tkeep[1],1.298e+05,0.965
eth_rx_tkeep[2],3.443e+05,0.961
eth_rx_tkeep[3],4.797e+05,0.960
eth_rx_tlast,1.823e+06,0.634
eth_rx_tready,5644,0.988
eth_rx_tuser,1.129e+04,0.000
eth_rx_tvalid,4.967e+06,0.312
eth_tx_tdata[0],9.871e+06,0.782
eth_tx_tdata[10],9.803e+06,0.796
eth_tx_tdata[11],9.487e+06,0.796
eth_tx_tdata[12],9.295e+06,0.805
eth_tx_tdata[13],1.041e+07,0.778
eth_tx_tdata[14],1.032e+07,0.140
eth_tx_tdata[15],1.015e+07,0.153
eth_tx_tdata[16],1.099e+07,0.782
eth_tx_tdata[17],9.346e+06,0.161
eth_tx_tdata[18],9.837e+06,0.747
eth_tx_tdata[19],1.111e+07,0.768
eth_tx_tdata[1],1.135e+07,0.795
eth_tx_tdata[20],9.459e+06,0.145
eth_tx_tdata[21],9.301e+06,0.145
eth_tx_tdata[22],9.668e+06,0.747
eth_tx_tdata[23],7.439e+06,0.134
eth_tx_tdata[24],8.353e+06,0.136
eth_tx_tdata[25],9.894e+06,0.778
eth_tx_tdata[26],1.118e+07,0.786
eth_tx_tdata[27],9.013e+06,0.803
eth_tx_tdata[28],9.329e+06,0.782
eth_tx_tdata[29],1.007e+07,0.155
eth_tx_tdata[2],1.036e+07,0.164
eth_tx_tdata[30],9.634e+06,0.757
eth_tx_tdata[31],8.646e+06,0.141
eth_tx_tdata[3],1.083e+07,0.812
eth_tx_tdata[4],7.54e+06,0.119
eth_tx_tdata[5],1.107e+07,0.768
eth_tx_tdata[6],1.096e+07,0.170
eth_tx_tdata[7],1.129e+07,0.152
eth_tx_tdata[8],8.658e+06,0.134
eth_tx_tdata[9],1.052e+07,0.192
eth_tx_tkeep[0],2.822e+04,0.965
eth_tx_tkeep[1],1.975e+05,0.964
eth_tx_tkeep[2],1.507e+06,0.954
eth_tx_tkeep[3],1.665e+06,0.953
eth_tx_tlast,1.862e+06,0.014
eth_tx_tready,1.989e+07,0.849
eth_tx_tvalid,4.515e+05,0.302
irq,5644,0.868
rio_rx_tdata[0],6.564e+06,0.769
rio_rx_tdata[10],6.569e+06,0.309
rio_rx_tdata[11],6.547e+06,0.161
rio_rx_tdata[12],6.654e+06,0.871
rio_rx_tdata[13],6.835e+06,0.832
rio_rx_tdata[14],6.677e+06,0.736
rio_rx_tdata[15],6.84e+06,0.152
rio_rx_tdata[16],6.637e+06,0.111
rio_rx_tdata[17],6.863e+06,0.190
rio_rx_tdata[18],6.468e+06,0.144
rio_rx_tdata[19],6.705e+06,0.222
rio_rx_tdata[1],6.812e+06,0.858
rio_rx_tdata[20],6.761e+06,0.167
rio_rx_tdata[21],6.874e+06,0.222
rio_rx_tdata[22],6.648e+06,0.231
rio_rx_tdata[23],6.886e+06,0.249
rio_rx_tdata[24],6.569e+06,0.167
rio_rx_tdata[25],6.378e+06,0.215
rio_rx_tdata[26],6.502e+06,0.167
rio_rx_tdata[27],6.648e+06,0.211
rio_rx_tdata[28],6.66e+06,0.155
rio_rx_tdata[29],6.626e+06,0.256
rio_rx_tdata[2],6.942e+06,0.192
rio_rx_tdata[30],6.648e+06,0.130
rio_rx_tdata[31],6.4e+06,0.267
rio_rx_tdata[3],6.801e+06,0.757
rio_rx_tdata[4],6.773e+06,0.296
rio_rx_tdata[5],6.897e+06,0.217
rio_rx_tdata[6],6.716e+06,0.157
rio_rx_tdata[7],6.564e+06,0.723
rio_rx_tdata[8],6.632e+06,0.743
rio_rx_tdata[9],6.812e+06,0.760
rio_rx_tdest[0],2.032e+05,0.144
rio_rx_tdest[1],7.901e+04,0.043
rio_rx_tdest[2],1.58e+05,0.105
rio_rx_tdest[3],1.806e+05,0.114
rio_rx_tdest[4],7.901e+04,0.043
rio_rx_tdest[5],1.58e+05,0.105
rio_rx_tdest[6],1.919e+05,0.114
rio_rx_tdest[7],1.806e+05,0.131
rio_rx_tkeep[0],5644,0.977
rio_rx_tkeep[1],1.524e+05,0.976
rio_rx_tkeep[2],3.273e+05,0.404
rio_rx_tkeep[3],4.854e+05,0.403
rio_rx_tlast,7.281e+05,0.577
rio_rx_tready,1.298e+05,0.772
rio_rx_tvalid,2.517e+06,0.389
rio_tx_tdata[0],6.818e+06,0.219
rio_tx_tdata[10],6.806e+06,0.150
rio_tx_tdata[11],6.818e+06,0.191
rio_tx_tdata[12],6.846e+06,0.714
rio_tx_tdata[13],7.027e+06,0.732
rio_tx_tdata[14],6.953e+06,0.216
rio_tx_tdata[15],7.134e+06,0.191
rio_tx_tdata[16],6.88e+06,0.711
rio_tx_tdata[17],7.032e+06,0.240
rio_tx_tdata[18],6.727e+06,0.245
rio_tx_tdata[19],6.88e+06,0.719
rio_tx_tdata[1],7.072e+06,0.746
rio_tx_tdata[20],6.993e+06,0.724
rio_tx_tdata[21],7.218e+06,0.712
rio_tx_tdata[22],6.874e+06,0.191
rio_tx_tdata[23],7.1e+06,0.161
rio_tx_tdata[24],6.874e+06,0.196
rio_tx_tdata[25],6.643e+06,0.698
rio_tx_tdata[26],6.857e+06,0.744
rio_tx_tdata[27],7.004e+06,0.720
rio_tx_tdata[28],6.981e+06,0.689
rio_tx_tdata[29],6.942e+06,0.172
rio_tx_tdata[2],7.049e+06,0.754
rio_tx_tdata[30],6.942e+06,0.188
rio_tx_tdata[31],6.716e+06,0.135
rio_tx_tdata[3],7.032e+06,0.219
rio_tx_tdata[4],6.993e+06,0.731
rio_tx_tdata[5],7.106e+06,0.713
rio_tx_tdata[6],6.976e+06,0.176
rio_tx_tdata[7],6.767e+06,0.770
rio_tx_tdata[8],6.897e+06,0.188
rio_tx_tdata[9],7.004e+06,0.694
rio_tx_tid[0],2.483e+05,0.157
rio_tx_tid[1],1.242e+05,0.071
rio_tx_tid[2],1.693e+05,0.127
rio_tx_tid[3],2.596e+05,0.155
rio_tx_tid[4],1.242e+05,0.071
rio_tx_tid[5],1.693e+05,0.127
rio_tx_tid[6],2.596e+05,0.151
rio_tx_tid[7],1.806e+05,0.153
rio_tx_tkeep[0],5644,0.954
rio_tx_tkeep[1],1.637e+05,0.951
rio_tx_tkeep[2],3.443e+05,0.948
rio_tx_tkeep[3],5.136e+05,0.938
rio_tx_tlast,7.901e+05,0.023
rio_tx_tready,7.76e+06,0.947
rio_tx_tuser,1.129e+04,0.000
rio_tx_tvalid,2.63e+06,0.183
rst_n,5644,0.999
scan_out[10],5.757e+05,0.108
scan_out[11],4.515e+05,0.302
scan_out[2],1.829e+06,0.312
scan_out[6],6.773e+05,0.200
scan_out[8],3.951e+04,0.890
scan_out[9],7.901e+04,0.009
