kind,mw,share
total,17.454,1.00000
clock,7.085,0.40591
sequential,8.478,0.48571
combinational,1.157,0.06628
macro,0.735,0.04210
leakage (in the above),0.077,0.00442
