category,groups,flops,closed_flops,saving_mw,saving_tree_mw
core_clk copies of configuration,0,0,0,0.000,0.000
acknowledgment queue sequence fields,2,512,0,0.000,0.000
tracker resync table,5,512,0,0.000,0.000
tracker synchronization vector,1,256,0,0.000,0.000
tracker descriptor dynamic fields,3,224,0,0.000,0.000
parser frame header,15,203,0,0.000,0.000
encapsulator frame header,11,183,0,0.000,0.000
transmit sender queue entries,1,296,0,0.000,0.000
fab_clk registers loaded on an access,7,144,72,0.183,0.328
named categories,45,2330,72,0.183,0.328
others found,14,329,328,1.439,2.264
all,59,2659,400,1.622,2.592
