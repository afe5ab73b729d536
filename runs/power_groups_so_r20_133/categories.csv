category,groups,flops,closed_flops,saving_mw,saving_tree_mw
core_clk copies of configuration,0,0,0,0.000,0.000
acknowledgment queue sequence fields,2,512,512,2.862,3.882
tracker resync table,5,512,512,2.838,3.955
tracker synchronization vector,1,256,256,1.425,2.021
tracker descriptor dynamic fields,3,224,220,1.060,1.591
parser frame header,15,203,202,1.050,1.567
encapsulator frame header,11,183,183,0.951,1.321
transmit sender queue entries,1,296,293,1.427,1.981
fab_clk registers loaded on an access,7,144,144,0.399,0.702
named categories,45,2330,2321,12.012,17.020
others found,78,1890,1883,9.973,14.292
all,123,4220,4204,21.985,31.311
