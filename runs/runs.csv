Run,Level,Stage reached,Setup WNS at SS (ps),Setup TNS (ps),Hold WNS at FF (ps),Overflow (edges),DRC or router markers,Cell area (um2),Record
lane 1,lane,GDS,-131.5 (+38.0 without ``ring_lane_id``),-1526,+10.5,0,1,3377.9,:doc:`lane_sram_clock`
lane 2,lane,"GDS, whole sign-off","-117.9 (+46.4 without ``ring_lane_id``), sign-off -115.9","-1450, sign-off -1429","+10.6, sign-off +9.7 (+9.4 at SS)",0,1,3357.7,:doc:`lane_signoff`
"lane 3, trial",lane,"final DEF, routing check",-132.1 (+48.2 without ``ring_lane_id``),-1622,+10.9,0,0,3382.6,:doc:`lane_signoff`
lane 3,lane,"GDS, whole sign-off","+43.0, sign-off +56.5",0,+12.0,0,0,3342.5,:doc:`lane_closure`
lane 4,lane,"GDS, whole sign-off",+38.7,0,+10.7,0,0,about 3340,:doc:`lane_closure`
lane 5,lane,"GDS, whole sign-off: SIGNOFF PASS","+22.2, sign-off +28.4",0,"+11.0, sign-off +8.7",0,0,3339,:doc:`lane_closure`
lane 6,lane,"GDS, whole sign-off: SIGNOFF PASS, recorded","+33.7, sign-off +35.8",0,"+11.0, sign-off +11.0",0,0,3370.0,:doc:`lane_outline`
lane 7,lane,"GDS, whole sign-off: SIGNOFF PASS, recorded","+32.3, sign-off +42.1",0,"+9.2, sign-off +10.4",0,0,3365.5,:doc:`throughput`
top cts 1,top,clock tree,-35.4,-3779.7,-145.2,,,6135.2,:doc:`top_clock_tree`
top cts 2,top,clock tree,+9.6,0.0,+11.9,,,5998.4,:doc:`top_clock_tree`
top cts 3,top,clock tree,+37.3,0.0,+12.0,,,5800.8,:doc:`top_clock_tree`
top route 1,top,global route,-81.0,-6194.2,-88.4,3321,,6679.9,:doc:`top_route`
top route 2,top,global route,+22.7,0.0,+0.3,137,,7035.6,:doc:`top_route`
top route 3,top,detailed route,,,,137,64,7035.6,:doc:`top_route`
top route 4,top,global route,-14.5,-26.9,-14.1,5973,,7045.9,:doc:`top_route`
top cts 4,top,clock tree,+23.3,0.0,+12.0,,,5787.4,:doc:`top_clock_tree`
top route 5,top,global route,+19.3,0.0,+10.1,228,,6481.9,:doc:`top_route`
top route 6,top,detailed route,,,,228,19,6481.9,:doc:`top_route`
top route 7,top,global route,+33.7,0.0,+9.5,151,,5989.0,:doc:`top_route`
top route 8,top,detailed route,+34.2,0.0,+9.7,147,3241,5800.1,:doc:`top_route`
top route 9,top,detailed route,+16.5,0.0,+9.4,89,28,5823.8,:doc:`top_route`
top route 10,top,detailed route,+21.1,0.0,+7.8,108,790,5665.7,:doc:`top_route`
top route 11,top,detailed route,+34.5,0.0,+9.7,80,18,5765.2,:doc:`top_route`
top route 12,top,detailed route,+33.3,0.0,+7.8,74,9,5793.4,:doc:`top_route`
top route 13,top,"GDS, whole sign-off",+58.5 (extracted),0.0,+8.6 (extracted),0,0,5355.1,:doc:`top_end_rows`
top route 14,top,"GDS, whole sign-off: 26 pass, electrical (scan_en slew) and levels fail",+53.0 (extracted),0.0,+9.3 (extracted),0,"0 (router), 0 (deck)",5332.9,:doc:`top_supply_stacks`
top route 15,top,"GDS, whole sign-off 6: SIGNOFF OPEN, 28 pass, the throughput goal open, recorded",+51.2 (extracted),0.0,+7.6 (extracted),0,"0 (router), 0 (deck)",5320.2,:doc:`top_signoff`
lane 8,lane,"GDS, whole sign-off: SIGNOFF PASS, recorded","+27.4, sign-off +36.5",0.0,"+11.2, sign-off +11.0",0,0,3387.8,:doc:`top_rows_on_demand`
top route 16,top,GDS,+56.6 (extracted),0.0,+9.0 (extracted),"4 at density 0.65, 1 at 0.58, 0 at 0.55","0 (router)",5891.2,:doc:`top_rows_on_demand`
top route 17,top,"GDS, whole sign-off 7: SIGNOFF OPEN, 28 pass, the throughput goal open, recorded",+60.9 (extracted),0.0,+8.5 (extracted),0,"813 (router, first floorplan); 0 (router), 0 (deck)",6186.8,:doc:`top_rows_on_demand`
lane ECO 1,lane,"functional ECO on lane run 8 to GDS, whole sign-off: SIGNOFF PASS, recorded","+27.4, sign-off +36.8",0.0,"+11.2, sign-off +11.1",0,0,3398.1,:doc:`eco_lane`
top ECO 1,top,"top route 17 with the ECO lane's views and GDS, whole sign-off: 28 pass, frozen refused a start equal to the final DEF (then passed from the netlist), the throughput goal open, recorded",+60.9 (extracted),0.0,+8.5 (extracted),0,"0 (router), 0 (deck)",6186.8,:doc:`eco_lane`
lane run 9,lane,"GDS with spare cells and decaps, whole sign-off: SIGNOFF PASS, recorded","+32.0, sign-off +41.2",0.0,"+10.9, sign-off +10.3",0,"0 (router), 0 (deck)",3460.3,:doc:`spares_decaps`
top route 18,top,"GDS with spare cells and decaps, whole sign-off 8: SIGNOFF OPEN, the throughput goal open, recorded",+56.0 (extracted); sign-off +59.5,0.0,+8.3 (extracted); sign-off +6.4,0,"0 (router), 0 (deck)",6261.9,:doc:`spares_decaps`
lane run 10,lane,"GDS, first form of three windows a beat (not committed)",+24.1,0.0,+10.1,0,0 (router),3674.8,:doc:`three_windows`
top route 19,top,GDS on lane run 10,+51.0 (extracted),0.0,+6.8 (extracted),0,0 (router),,:doc:`three_windows`
lane run 11,lane,"GDS, whole sign-off: drc (V0.M1.AUX.3) and record failed",+49.4,0.0,+9.4,0,"0 (router), 1 (deck)",3596.0,:doc:`three_windows`
top route 20,top,GDS on lane run 11,+61.4 (extracted),0.0,+10.0 (extracted),0,0 (router),6206.4,:doc:`three_windows`
lane run 12,lane,"GDS, signal wires from M2, whole sign-off: SIGNOFF PASS, recorded",+49.1,0.0,+8.9,0,"0 (router), 0 (deck)",3596.0,:doc:`three_windows`
top route 21,top,"global route on lane run 12, stopped at its gate",+29.1 (global route),0.0,+9.0 (global route),1,,,:doc:`three_windows`
top route 22,top,"GDS on lane run 12 at density 0.53, whole sign-off: SIGNOFF PASS, recorded",+48.7 (extracted),0.0,+8.8 (extracted),0,"0 (router), 0 (deck)",6252.0,:doc:`three_windows`
lane ECO 2,lane,"metal-only change on lane run 12, GDS, whole sign-off: SIGNOFF PASS, recorded","+49.1, sign-off +52.6",0.0,"+8.9, sign-off +8.8",,"0 (spliced lane), 0 (deck)",3596.0,:doc:`eco2_lane`
top with lane ECO 2,top,"top route 22's database unchanged with the lane of ECO 2, GDS, whole sign-off: SIGNOFF PASS, recorded",+48.7 (extracted),0.0,+8.8 (extracted),0,"0 (router), 0 (deck)",6252.0,:doc:`eco2_lane`
lane run 13,lane,"GDS of release 2.2's RTL, slew swap in the ECO stage, whole sign-off: SIGNOFF PASS, recorded","+45.6, sign-off +47.2",0.0,"+10.5, sign-off +10.2",0,"0 (router), 0 (deck)",3635.4,:doc:`release22`
top route 23,top,"GDS on lane run 13 at density 0.53, whole sign-off: SIGNOFF PASS, recorded",+48.8 (extracted),0.0,+9.0 (extracted),0,"0 (router), 0 (deck)",6243.5,:doc:`release22`
