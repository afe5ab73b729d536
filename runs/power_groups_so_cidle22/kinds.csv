kind,mw,share
total,12.111,1.00000
clock,5.782,0.47745
sequential,5.870,0.48470
combinational,0.381,0.03145
macro,0.077,0.00639
leakage (in the above),0.077,0.00636
