run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
cagg_port-01,cagg_port,3_place,+34,0,not read,not read,not run,4525
cagg_port-02,cagg_port,3_place,+15.0,0,-14.4,not read,not run,4502
cagg_port-03,cagg_port,3_place,+50.6,0,-14.1,6.2% tiles,not run,4502
cagg_port-04,cagg_port,3_place,+58.6,0,-7.5,not read,not run,3737
cagg-01,cagg,3_place,-116.3,-76217,-13.9,1.7% tiles,not run,116631
cagg_port-05,cagg_port,3_place,+58.6,0,-7.5,not read,not run,3737
cagg-02,cagg,3_place,-495.8,-104127,-13.8,2.45% tiles,not run,103178
cagg-03,cagg,3_place,-860.4,-527860,-14.0,4.6% tiles,not run,103241
cagg_port-06a,cagg_port,5_1_grt,+0.27,0,+14.4,0 (30.2% usage),detailed route stopped (DRT-0255),3890
cagg_port-06b,cagg_port,6_final,+25.4,0,-7.9,0 (30.5% usage),0,3975
cagg-04,cagg,3_place,-145.2,-16876,-13.8,4.30% tiles,not run,103466
cagg_port-07,cagg_port,6_final (ECO),+25.3,0,+11.5,not read,0,3988
cagg-05,cagg,3_place,-172.7,-72135,-13.9,not read,not run,103561
cagg-06,cagg,3_place,+1.1,0,-14.0,weighted congestion 1.11,not run,103283
cagg_port-08,cagg_port,6_final (ECO),+5.7,0,+6.7,not read,0,3464
cagg-07,cagg,4_cts (trial cts4),-27.1,-971,-136.2,not read,not run,not read
cagg_port-09,cagg_port,6_final (ECO),-37.8,not read,+11.2,not read,2 (one short),3469
cagg-08,cagg,4_cts,-19.4,not read,-101.1,not read,not run,16241
cagg_port-09c,cagg_port,6_final (ECO),-16.3,not read,+9.4,not read,0,3469
cagg_port-10,cagg_port,6_final (ECO second round),+35.9,not read,+9.9,not read,0,3471
cagg-09,cagg,5_1_grt global route (stage stopped: GRT-0116 on 163 overflow),-34.5 (after the tree),not read,-121.8 (after the tree),163,not run,16522
cagg-10,cagg,5_route (router iterations 0 and 1),-738.9 (global routes),-722140 (global routes),-508.6 (global routes),158,"13,381 router markers",not read
cagg-11,cagg,5_1_grt global route,-336.9 (global routes),-69957 (global routes),-375.7 (global routes),858,not run,not read
cagg-12,cagg,4_cts clock tree (global route stopped; the placement probe read 14179 overflow),not read,not read,not read,14179 (probe on 3_place),not run,not read
cagg-13,cagg,5_1_grt global route (cagg-11 placement and tree with the M6 straps cut over the queue SRAMs),-232.3 (global routes),-24607 (global routes),-389.2 (global routes),296,not run,not read
cagg-15,cagg,5_1_grt global route (cagg-13's tree; M4 derated 0.05 and M5-M7 0),-227.4 (global routes),-54885 (global routes),-136.2 (global routes),0,not run,not read
cagg-16,cagg,5_1_grt global route (cagg-15 with clock nets on M5-M7),-161.8 (global routes),-40603 (global routes),-106.9 (global routes),0,not run,not read
cagg-17,cagg,5_2_route stopped in its second iteration (global route with timing repair on cagg-13's tree),-122.8 (global routes after repair),-292 (global routes after repair),-23.1 (global routes after repair),0 (before repair),"70,211 after iteration 0",not read
cagg-14,cagg,5_1_grt global route with timing repair (whole flow from the floorplan with both hooks),-91.4 (global routes after repair),-3015 (global routes after repair),-34.0 (global routes after repair),148 (one routing cell),not run,not read
cagg_port-11,cagg_port,6_final (ECO second round; full sign-off PASS),+55.7,not read,+9.6,not read,0,3467
cagg-18,cagg,5_2_route killed by the out-of-memory handler in iteration 2 (cagg-14's global route),-91.4 (global routes after repair),-3015 (global routes after repair),-34.0 (global routes after repair),148 (one routing cell),"70,583 after iteration 0; 17,058 after iteration 1",not read
cagg-19,cagg,4_cts stopped in the tree's hold repair (full pin plan; partition views on the routed SPEF),-97.5 (after the tree's setup repair),-8495 (after the tree's setup repair),-170.9 (before the hold repair),not run,not run,not read
cagg-20,cagg,5_2_route iterations 0 and 1 (cagg-14's global routes with every second M5 strap pair removed),-91.4 (global routes after repair; cagg-14),-3015 (cagg-14),-34.0 (cagg-14),148 (cagg-14),"57,971 after iteration 0; 11,589 after iteration 1",not read
cagg_port-12,cagg_port,6_final after the first ECO round (second round stopped on DRT-1231; lock-up latch moved up),not read,not read,not read,not read,0 (base route),not read
cagg_port-13,cagg_port,6_final after the first ECO round (clean rebuild; second round stopped on DRT-1231; sign-off FAIL on clock slew at the lock-up latch),+43.1,0,+10.0,not read,0,3467
cagg-21,cagg,5_1_grt global route before repair (clean rebuild; repair stopped),-442.4 (global routes before repair),-253364 (global routes before repair),-159.4 (global routes before repair),577,not run,16627 (after the tree)
cagg-22,cagg,5_1_grt global route before repair (cagg-21 with pin-access padding; repair stopped),-658.4 (global routes before repair),-273096 (global routes before repair),-151.6 (global routes before repair),600,not run,not read
cagg_port-14,cagg_port,6_final after both ECO rounds (lock-up latch at its new driver; ECO route in sessions of its own; second round splits a net over its slew limit; SIGNOFF PASS),+55.3,0,+11.9,not read,0,3469
cagg-23,cagg,5_1_grt global route before repair (committed flow on the routed partition views of cagg_port-13; repair stopped),-404.3 (global routes before repair),-259237 (global routes before repair),-120.8 (global routes before repair),421,not run,16610 (after the tree)
cagg-24,cagg,4_cts tree and its repair (cagg-23 placement; late leaves moved to earlier tree nets),-57.4 (after the tree),-9725 (after the tree),-118.4 (after the tree),not run,not run,not read
cagg-25,cagg,global route probe on the placement with five extra rounds (merge registers between y 100 and 205 um; cagg-23 probed the same way: 1471),-26.2 (placement),-34 (placement),not read,707,not run,not read
cagg-26,cagg,4_cts tree hook only (cagg-23 placement; late leaves in two passes without clock-gate nets; not kept: register spread 133.9 ps against 132.4 ps),not read,not read,not read,not run,not run,not read
cagg-27,cagg,5_1_grt global route and its repair (cagg-25 placement with the merge's rows; tree of b61c726; repair of 64071cb from the saved routes),-161.3 (global routes after repair; -355.6 before),-7348 (global routes after repair),-28.0 (global routes after repair),153,109585 (detailed route iteration 0),17679 (after the repair)
cagg_port-15,cagg_port,6_final after both ECO rounds (read data kept through the receive reset; SIGNOFF PASS),+51.2,0,+6.1,not read,0,3468
cagg-28,cagg,5_1_grt global route before repair (cagg_port-15 views; committed flow of 17eedba; repair stopped),-332.9 (global routes before repair; -89.1 after the tree),-110924 (global routes before repair),-241.9 (global routes before repair; -114.7 after the tree),342,not run,not read
cagg-29,cagg,5_2_route iteration 0 after the global route and its repair (cagg-28 tree; clock nets routed first and alone; repair of d9604db),-149.2 (global routes after repair; -338.2 before),-2796 (global routes after repair),-0.7 (global routes after repair),0 (before repair),118247 (detailed route iteration 0),17809 (after the repair)
cagg-30,cagg,5_1_grt repair on the global routes (cagg-29 routes; routed clock nets kept out of the incremental routes; 9b74fa2),-89.65 (global routes after repair; -338.2 before),-1448 (global routes after repair),+10.65 (global routes after repair),0 (before repair),12162 (detailed route iteration 4; stopped in iteration 5),17068 (after the repair)
cagg-31,cagg,5_2_route iteration 1 (spine widened to 15.12 um; dced905; floorplan taken back after it; cagg_port-15 views),-102.18 (global routes after repair; -512.7 before),-2094 (global routes after repair),-2.06 (global routes after repair),38 (before repair),41095 (detailed route iteration 1; stopped in iteration 2),17159 (after the repair)
