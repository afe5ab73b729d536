kind,mw,share
total,14.408,1.00000
clock,6.831,0.47413
sequential,7.138,0.49546
combinational,0.352,0.02446
macro,0.086,0.00595
leakage (in the above),0.077,0.00535
