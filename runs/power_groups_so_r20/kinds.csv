kind,mw,share
total,42.560,1.00000
clock,12.889,0.30285
sequential,27.870,0.65485
combinational,1.084,0.02548
macro,0.716,0.01683
leakage (in the above),0.061,0.00144
