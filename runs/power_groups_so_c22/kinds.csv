kind,mw,share
total,14.953,1.00000
clock,6.036,0.40368
sequential,7.215,0.48252
combinational,0.995,0.06654
macro,0.707,0.04726
leakage (in the above),0.077,0.00515
