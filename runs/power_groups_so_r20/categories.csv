category,groups,flops,closed_flops,saving_mw,saving_tree_mw
core_clk copies of configuration,0,0,0,0.000,0.000
acknowledgment queue sequence fields,2,512,512,2.575,3.492
tracker resync table,5,512,512,2.551,3.556
tracker synchronization vector,1,256,256,1.282,1.818
tracker descriptor dynamic fields,3,224,221,0.960,1.438
parser frame header,15,203,202,0.934,1.399
encapsulator frame header,11,183,183,0.856,1.189
transmit sender queue entries,1,296,293,1.305,1.804
fab_clk registers loaded on an access,7,144,143,0.359,0.631
named categories,45,2330,2321,10.821,15.327
others found,78,1890,1883,8.945,12.851
all,123,4220,4204,19.766,28.179
