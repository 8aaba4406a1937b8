run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,record
tile_floorplan_1,stsr_tile,floorplan (pins failed),,,,,,,,,tile_placement_1.rst
tile_placement_1,stsr_tile,detailed placement,50.7,0.0,2.8,0.099,,1321,8820,59.8,tile_placement_1.rst
top_floorplan_1,stsr_top,floorplan (check failed),,,,,,,,,top_floorplan_1.rst
top_placement_1,stsr_top,detailed placement,-29.3,-271.6,-4.2,0.099,,42904,48942,51,top_placement_1.rst
top_placement_2,stsr_top,detailed placement,13.4,0.0,-4.4,0.099,,42904,48942,51,top_placement_1.rst
top_placement_3,stsr_top,detailed placement,-21.9,-105.2,-4.3,0.100,,52946,55718,50,top_placement_3.rst
top_placement_4,stsr_top,detailed placement,2.2,0.0,2.9,0.099,,52735,54901,50,top_placement_3.rst
tile_route_1,stsr_tile,GDS (extracted),26.2,0.0,9.7,0,0,1361,9203,62,tile_route_1.rst
top_route_1,stsr_top,repair after tree,-52.8,-926.1,-7.0,,,51851,44421,49,top_route_1.rst
top_route_2,stsr_top,repair after tree,-46.2,-763.4,-11.0,,,52121,47482,49,top_route_1.rst
top_route_3,stsr_top,GDS (extracted),0.0,0.0,-29.4,10,0,52105,46636,49,top_route_2.rst
top_route_4,stsr_top,GDS (extracted),17.1,0.0,10.2,3,0,52023,46602,49,top_route_2.rst
top_route_5,stsr_top,GDS (extracted),7.8,0.0,9.0,7,0,52036,46453,49,top_route_2.rst
top_route_6,stsr_top,GDS (extracted),-11.4,-11.4,8.9,4,0,52044,46513,49,top_route_3.rst
top_route_7,stsr_top,timing ECO (stopped),12.3,0.0,-61.4,,0,,,49,top_route_3.rst
top_route_8,stsr_top,GDS (extracted),-1.1,-1.1,8.0,4,0,52131,47802,49,top_route_3.rst
top_route_9,stsr_top,GDS (extracted),-2.0,-2.0,8.1,3,0,52109,47650,49,top_route_3.rst
top_route_10,stsr_top,GDS (extracted),21.0,0.0,8.9,6,0,52058,47031,49,top_route_3.rst
signoff_tile_1,stsr_tile,sign-off (gate simulation failed),27.3,0.0,9.7,0,0,1348,9203,61.7,signoff_1.rst
signoff_tile_2,stsr_tile,sign-off PASS,27.3,0.0,9.7,0,0,1348,9203,61.7,signoff_1.rst
signoff_top_1,stsr_top,sign-off (ir failed),21.8,0.0,8.5,6,0,52058,47031,49.2,signoff_1.rst
top_route_11,stsr_top,GDS (extracted),30.1,0.0,9.2,5,0,52088,46803,49,top_grid_1.rst
tile_route_2,stsr_tile,GDS (extracted),5.0,0.0,9.7,0,0,1361,9203,62,vt_recovery_1.rst
top_route_12,stsr_top,GDS (extracted),10.2,0.0,12.1,1,0,52288,50028,49,vt_recovery_1.rst
signoff_tile_3,stsr_tile,sign-off PASS,9.1,0.0,9.7,0,0,1348,9203,61.7,signoff_2.rst
signoff_top_2,stsr_top,sign-off PASS (before Vt recovery),30.4,0.0,8.5,5,0,52088,46803,49.2,signoff_2.rst
signoff_top_3,stsr_top,sign-off PASS,12.3,0.0,9.4,1,0,52288,50028,49.4,signoff_2.rst
top_route_13,stsr_top,GDS (extracted),10.3,0.0,9.0,3,0,,48233,49,top_route_13.rst
signoff_top_4,stsr_top,partial sign-off (electrical failed: test_mode slew),14.8,0.0,8.3,3,,,48233,,top_route_13.rst
top_route_14,stsr_top,GDS (extracted),10.1,0.0,9.4,3,0,52054,47317,49,top_route_13.rst
signoff_tile_4,stsr_tile,sign-off PASS,9.1,0.0,9.7,0,0,1348,9203,61.7,signoff_3.rst
signoff_top_5,stsr_top,sign-off PASS,15.6,0.0,9.1,3,0,52054,47317,49.2,signoff_3.rst
eco_patch_1,stsr_top,ECO routed (clear on the late access),-86.3,-86.3,9.2,,0,52054,47317,49,eco_1.rst
eco_patch_2,stsr_top,ECO routed (inverse access one gate from the register),-5.2,-10.4,9.2,,0,52054,47317,49,eco_1.rst
eco_patch_3,stsr_top,ECO routed (gates beside their taps; wiring on M6 and M7),6.6,0.0,9.2,,0,52054,47317,49,eco_1.rst
eco_patch_4,stsr_top,ECO GDS (changed nets held to M2 to M5),6.2,0.0,9.2,,0,52054,47317,49,eco_1.rst
eco_full1,stsr_top_eco,sign-off (frozen held M1; no record yet),15.6,0.0,9.1,3,0,52054,47317,49.2,eco_1.rst
signoff_eco_1,stsr_top_eco,sign-off OPEN (goals: tool rows),15.6,0.0,9.1,3,0,52054,47317,49.2,eco_1.rst
release_12,stsr_top_eco,release bars FAIL (goals: tool rows only),15.6,0.0,9.1,3,0,52054,47317,49.2,release_3.rst
power_1,stsr_top_eco,power breakdown of the release 1.2 sign-off run (no design change),,,,,,,,,power_1.rst
release_11_rebuild,stsr_tile,release bars PASS (1.1 rebuilt from c609e7b),9.1,0.0,9.7,0,0,1348,9203,61.7,release_4.rst
release_11_rebuild,stsr_top,release bars PASS (1.1 rebuilt from c609e7b),15.6,0.0,9.1,3,0,52054,47317,49.2,release_4.rst
eco_patch_5,stsr_top,ECO GDS (spare keeps its name),6.2,0.0,9.2,,0,52054,47317,49,eco_2.rst
signoff_eco_2,stsr_top_eco,sign-off PASS (spare keeps its name),15.6,0.0,9.1,3,0,52054,47317,49.2,eco_2.rst
release_121,stsr_tile,release bars PASS,9.1,0.0,9.7,0,0,1348,9203,61.7,release_5.rst
release_121,stsr_top,release bars PASS,15.6,0.0,9.1,3,0,52054,47317,49.2,release_5.rst
release_121,stsr_top_eco,release bars PASS (sign-off run again after the out-of-memory stop),15.6,0.0,9.1,3,0,52054,47317,49.2,release_5.rst
release_121b,stsr_tile,release bars PASS (second run),9.1,0.0,9.7,0,0,1348,9203,61.7,release_5.rst
release_121b,stsr_top,release bars PASS (second run),15.6,0.0,9.1,3,0,52054,47317,49.2,release_5.rst
release_121b,stsr_top_eco,release bars PASS (second run in one go),15.6,0.0,9.1,3,0,52054,47317,49.2,release_5.rst
tile_13_trial_1,stsr_tile,GDS (divider gates; tile power 5.0188 mW),5.1,0.0,9.8,,,,,,power_2.rst
tile_13_trial_2,stsr_tile,GDS (and pixel input gates; tile power 4.8953 mW),5.0,0.0,9.5,,,,,,power_2.rst
tile_13_cts_trial,stsr_tile,GDS (1.2.1 RTL with leaf clusters of 64; not kept),5.0,0.0,10.5,,,,,,power_2.rst
tile_13,stsr_tile,GDS (extracted),5.1,0.0,8.8,0,0,1341.6,9026,61.4,power_2.rst
top_13,stsr_top,GDS (extracted),10.1,0.0,9.4,0,0,51808.6,48380,49.4,power_2.rst
signoff_tile_13a,stsr_tile,sign-off FAIL (record of 1.2.1 only),8.3,0.0,8.8,0,0,1341.6,9026,61.4,power_2.rst
signoff_top_13a,stsr_top,sign-off FAIL (record of 1.2.1; tile verdict; DR-10 fault patch did not apply),14.1,0.0,11.9,0,0,51808.6,48380,49.4,power_2.rst
signoff_tile_13,stsr_tile,sign-off PASS (recorded),8.3,0.0,8.8,0,0,1341.6,9026,61.4,power_2.rst
signoff_top_13,stsr_top,sign-off PASS (recorded),14.1,0.0,11.9,0,0,51808.6,48380,49.4,power_2.rst
power_2,stsr_top,power breakdown of the 1.3 sign-off runs (118.57 mW; standard cells 94.07 mW),,,,,,,,,power_2.rst
release_13,stsr_tile,release bars PASS,8.3,0.0,8.8,0,0,1341.6,9026,61.4,release_6.rst
release_13,stsr_top,release bars PASS,14.1,0.0,11.9,0,0,51808.6,48380,49.4,release_6.rst
speed_1_tile,stsr_tile,detailed placement (841 ps),28.8,0.0,1.9,,,1357,9262,62,speed_1.rst
speed_1_top,stsr_top,detailed placement (841 ps),-89.8,-550.8,-6.4,,,51911,44982,49,speed_1.rst
speed_2_top_1,stsr_top,detailed placement (841 ps; close test registered),-119.3,-868.3,-6.0,,,51857,,49,speed_2.rst
speed_2_top_2,stsr_top,detailed placement (841 ps; region under the pixel pins),-81.1,-81.1,-6.6,,,51904,,49,speed_2.rst
speed_2_top_3,stsr_top,detailed placement (841 ps; SLVT round without margin),-81.2,-81.2,-6.5,,,51904,,49,speed_2.rst
speed_2_top_noslvt,stsr_top,detailed placement (841 ps; no SLVT round; outside the flow),-98.7,-113.1,-7.3,,,,,,speed_2.rst
speed_2_top_4,stsr_top,detailed placement (841 ps; SLVT round on few cells),-98.7,-98.7,-6.5,,,51904,44018,49,speed_2.rst
speed_2_tile,stsr_tile,detailed placement (841 ps),28.8,0.0,1.9,,,1357,9262,62,speed_2.rst
speed_2_tile_repair,stsr_tile,repair after the tree (841 ps),21.0,0.0,10.2,,,1408,,64,speed_2.rst
speed_2_top_repair,stsr_top,repair after the tree (841 ps; port-to-port paths left out),1.2,0.0,9.8,,,52299,,49,speed_2.rst
speed_2_tile_flow,stsr_tile,final stage (841 ps; flow timing),5.0,0.0,9.5,,0,1412,9720,64,speed_2.rst
speed_2_top_flow,stsr_top,final stage (841 ps; flow timing; pw_ready alone fails),-88.9,-88.9,12.5,,0,52939,54363,50,speed_2.rst
speed_2_tile_signoff_slack,stsr_tile,sign-off slack electrical clocks (841 ps; PASS),8.5,0.0,9.3,,,,,,speed_2.rst
speed_2_top_signoff_slack,stsr_top,sign-off slack electrical clocks (841 ps; pw_ready and the 1.3 tile views' period fail),-88.7,,12.4,,,,,,speed_2.rst
speed_3_top_flow,stsr_top,final stage (841 ps; flow timing; 2443 hold buffers),8.1,0.0,9.2,0,0,7591,49456,49.7,speed_3.rst
speed_3_tile_flow,stsr_tile,final stage (841 ps; flow timing; 354 hold buffers),5.5,0.0,12.7,0,0,1396,9716,63.8,speed_3.rst
speed_3_tile_signoff,stsr_tile,sign-off every check (841 ps; SIGNOFF PASS),8.7,0.0,12.7,,0,1396,9716,63.8,speed_3.rst
speed_3_top_signoff,stsr_top,sign-off every check (841 ps; goals fail: 135.48 mW),9.6,0.0,8.2,,0,7591,49456,49.7,speed_3.rst
handoff_3,stsr_top,hand-off trials of the 2.0 layouts (all PASS; flat timing; check-clocks fails at SS with 64.7 ps of skew),5.5,0.0,11.0,,,,48541,49.6,handoff_3.rst
power_3_tile_broadcast_budget,stsr_tile,sign-off power trial (broadcast -min 30 ps; 39 hold buffers; 90 tree buffers; 5.503 mW),,,,,,,,,power_3.rst
power_3_tile_clusters,stsr_tile,sign-off power trial (and 30-register leaves; 84 hold buffers; 66 tree buffers; 5.426 mW),,,,,,,,,power_3.rst
power_3_top_timing_tree,stsr_top,sign-off every check (30-register leaves; clocks fail: port skew 43.6 ps; 133.26 mW),8.3,0.0,11.3,,0,7480,48541,49.6,power_3.rst
speed_4_tile_signoff,stsr_tile,sign-off every check (841 ps; SIGNOFF PASS; 5.426 mW),8.5,0.0,10.9,,0,1369,9435,62.6,speed_4.rst
speed_4_top_flow,stsr_top,final stage (841 ps; tree for balance; 722 tree and 1110 hold buffers),10.0,0.0,9.2,0,0,7490,48630,49.6,speed_4.rst
speed_4_top_signoff,stsr_top,sign-off every check (841 ps; SIGNOFF PASS; 133.18 mW),5.5,0.0,8.6,,0,7490,48630,49.6,speed_4.rst
handoff_3_final,stsr_top,hand-off trials of the final 2.0 layouts (all PASS at SS TT FF),5.5,0.0,9.2,,,,48630,49.6,handoff_3.rst
