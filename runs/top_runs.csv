run,stage_reached,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow_edges,router_violations,cells,cell_area_um2,record
top cts 1,clock tree,-35.4,-3779.7,-145.2,,,41054,6135.2,top_clock_tree
top cts 2,clock tree,9.6,0.0,11.9,,,39976,5998.4,top_clock_tree
top cts 3,clock tree,37.3,0.0,12.0,,,37533,5800.8,top_clock_tree
top route 1,global route,-81.0,-6194.2,-88.4,3321,,45167,6679.9,top_route
top route 2,global route,22.7,0.0,0.3,137,,49646,7035.6,top_route
top route 3,detailed route,,,,137,64,49646,7035.6,top_route
top route 4,global route,-14.5,-26.9,-14.1,5973,,48721,7045.9,top_route
top cts 4,clock tree,23.3,0.0,12.0,,,37141,5787.4,top_clock_tree
top route 5,global route,19.3,0.0,10.1,228,,45145,6481.9,top_route
top route 6,detailed route,,,,228,19,45145,6481.9,top_route
top route 7,global route,33.7,0.0,9.5,151,,39951,5989.0,top_route
top route 8,detailed route,34.2,0.0,9.7,147,3241,39720,5800.1,top_route
top route 9,detailed route,16.5,0.0,9.4,89,28,39695,5823.8,top_route
top route 10,detailed route,21.1,0.0,7.8,108,790,37717,5665.7,top_route
top route 11,detailed route,34.5,0.0,9.7,80,18,38975,5765.2,top_route
top route 12,detailed route,33.3,0.0,7.8,74,9,39249,5793.4,top_route
