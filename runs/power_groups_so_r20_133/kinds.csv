kind,mw,share
total,46.879,1.00000
clock,14.189,0.30268
sequential,30.814,0.65730
combinational,1.141,0.02434
macro,0.735,0.01568
leakage (in the above),0.061,0.00131
