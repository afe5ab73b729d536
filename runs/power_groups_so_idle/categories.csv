category,groups,flops,closed_flops,saving_mw,saving_tree_mw
core_clk copies of configuration,0,0,0,0.000,0.000
acknowledgment queue sequence fields,2,512,512,2.577,3.495
tracker resync table,5,512,512,2.567,3.573
tracker synchronization vector,1,256,256,1.290,1.827
tracker descriptor dynamic fields,3,224,222,1.056,1.538
parser frame header,15,203,203,1.023,1.489
encapsulator frame header,11,183,183,0.919,1.253
transmit sender queue entries,1,296,296,1.498,2.003
fab_clk registers loaded on an access,7,144,144,0.366,0.639
named categories,45,2330,2328,11.296,15.816
others found,94,2360,2360,11.452,16.438
all,139,4690,4688,22.748,32.254
