kind,mw,share
total,41.216,1.00000
clock,12.785,0.31019
sequential,27.988,0.67906
combinational,0.366,0.00887
macro,0.077,0.00188
leakage (in the above),0.061,0.00149
