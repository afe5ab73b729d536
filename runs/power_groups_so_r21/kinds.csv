kind,mw,share
total,16.160,1.00000
clock,6.507,0.40270
sequential,7.838,0.48505
combinational,1.098,0.06794
macro,0.716,0.04431
leakage (in the above),0.077,0.00478
