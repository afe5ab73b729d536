kind,mw,share
total,13.254,1.00000
clock,6.264,0.47259
sequential,6.551,0.49426
combinational,0.362,0.02731
macro,0.077,0.00584
leakage (in the above),0.077,0.00582
