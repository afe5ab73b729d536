category,groups,flops,closed_flops,saving_mw,saving_tree_mw
core_clk copies of configuration,0,0,0,0.000,0.000
acknowledgment queue sequence fields,2,512,0,0.000,0.000
tracker resync table,5,512,0,0.000,0.000
tracker synchronization vector,1,256,0,0.000,0.000
tracker descriptor dynamic fields,3,224,0,0.000,0.000
parser frame header,15,203,0,0.000,0.000
encapsulator frame header,11,183,0,0.000,0.000
transmit sender queue entries,1,296,0,0.000,0.000
fab_clk registers loaded on an access,7,144,72,0.204,0.376
named categories,45,2330,72,0.204,0.376
others found,22,553,553,2.511,3.961
all,67,2883,625,2.715,4.337
