run,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,note
trial-part-lvt,c7240a8,cobia_part,detailed placement,-172.3,-3988,not run,not run,not run,,LVT and RVT cells only (runs/placement_trial.rst)
trial-part-slvt,c7240a8,cobia_part,detailed placement,-42.7,-372,not run,not run,not run,,LVT RVT SLVT; 8.4% SLVT
trial-top-match1,c7240a8,cobia_prs,detailed placement,-194.9,-8670,not run,not run,not run,,tenant match in one cycle
trial-top-copy,c7240a8,cobia_prs,detailed placement,-158.8,-3782,not run,not run,not run,,own copy of the tag bytes for the match
trial-top-match2,b22a911,cobia_prs,detailed placement,-23.7,-153,not run,not run,not run,,tenant match in two stages; 12.096 um channels
place-part,6d04a6e,cobia_part,detailed placement,-11.7,-128,not run,not run,not run,12085,51% of the core; 8.6% SLVT; make place-part
place-top,6d04a6e,cobia_prs,detailed placement,-38.6,-55,not run,not run,not run,198839,on the placed partition's views; 11.904 um channels; 5.0% SLVT; make place-top
cts-part-1,1df7f0a,cobia_part,clock tree (stopped),-79.1,-1801,-49.6,not run,not run,,stock tree; hold repair hit the buffer limit (runs/clock_tree.rst)
cts-part-3,1df7f0a,cobia_part,clock tree,-79.2,-2350,6.5,not run,not run,,memory clock buffers at matched arrival; 8421 hold buffers; reset into a clock gate enable
grt-part-4,43b99e0,cobia_part,global route (overflow),-9.3,-18,6.7,23,not run,,partition registers its reset; program memory halfway up; GRT-0116 (runs/routing.rst)
route-part-5,cc3f0be,cobia_part,detailed route,1.1,0,8.0,0,not counted,,program memory at the south end; WNS and hold at global route with its 29 ps margin; 5_route.odb
final-part-6,a87f4fa,cobia_part,GDS and whole sign-off run,15.3,0,-7.7,0,0,24187,fitted layer RC; hold at FF misses on 18 memory inputs; sign-off fails slack ir rtl (runs/first_pass.rst)
cts-top-1,1d66c18,cobia_prs,clock tree,-359.6,-81168,not reached,not run,not run,,trunk rows 380 ps apart; chain link cloned without a tree (runs/first_pass.rst)
cts-top-2,7084db0,cobia_prs,clock tree,-175.7,-3324,-190.9,not run,not run,,rows balanced; registers of a row spread 330 ps at FF
grt-top-2,7084db0,cobia_prs,global route (stopped),not reached,not reached,not reached,not converged,not run,,three rounds of extra iterations with overflow
cts-top-3,withdrawn (not committed),cobia_prs,clock tree (stopped),not reached,not reached,not reached,not run,not run,,one register tree for the whole top; registers 690 to 1053 ps at SS; hold repair stopped at RSZ-0060 after 20199 buffers (runs/top_route.rst)
cts-top-4,b56fcc2,cobia_prs,clock tree,-311.1,,-86.3,not run,not run,,crossing registers in their channel bands; row trees; 17951 hold buffers (runs/top_route.rst)
grt-top-4,b56fcc2,cobia_prs,global route (stopped),not reached,not reached,not reached,63758 to 81754 over 25 iterations,not run,,M8 in the router's range behind an obstruction; centre of the die short of tracks (runs/top_route.rst)
cts-top-8,d4c7871 less the clock-gate taps,cobia_prs,clock tree,-362.3,,-26.6,not run,not run,,local taps of 40 um under each row chain; registers 747 to 1237 ps at SS; 13426 hold buffers (runs/top_route.rst)
cts-top-9,d4c7871,cobia_prs,clock tree,-359.8,,-2.5,not run,not run,,clock gates on taps of their own; registers 747 to 1204 ps at SS; 15817 hold buffers (runs/top_route.rst)
cts-top-10,e410a86,cobia_prs,clock tree,-298.7,,-13.3,not run,not run,,all 108 taps balanced; registers 902 to 1204 ps at SS and 547 to 723 ps at FF; 14594 hold buffers (runs/top_route.rst)
grt-top-10,e410a86,cobia_prs,global route (running at the end of the pass),not reached,not reached,not reached,37151 at 5 and 33877 at 10 iterations,not run,,balanced taps; horizontal overflow over the partitions is most of what is left (runs/top_route.rst)
eco-part-vt,8f9cf40,cobia_part,hold ECO on the routed partition,+15.3,0,+1.68 (flow's timer),no overflow,not run,,55 cells to a slower threshold flavour; no wire moved (runs/spine_route.rst)
signoff-part-2,8f9cf40,cobia_part,sign-off run,+15.3,0,+0.05,no overflow,pass,,25 checks pass; static drop 1.41% open (runs/spine_route.rst)
grt-top-11,8f9cf40,cobia_prs,global route (stopped at 12 iterations),-253.9 (clock tree),-29127 (clock tree),-18.1 (clock tree),16730 at 5 and 21659 at 10 iterations,not run,,no rows in the spine from the floorplan on; placement -44.2; 15594 hold buffers (runs/spine_route.rst)
grt-top-12,7138814,cobia_prs,global route (stopped in the stage's repair),-155.6 (clock tree),-20648 (clock tree),-29.7 (clock tree),15127 at 5 and 10650 at 10 iterations; 8518 in the router's final table,not run,,spine rows out for global placement only; placement -100.9; 13946 hold buffers; clock rule taken off after three rounds of extra iterations with it (runs/spine_route.rst)
grt-top-spine,796979e,cobia_prs,global route (stopped in the stage's repair),-332.8 (clock tree),-41427 (clock tree),-24.4 (clock tree),15034 at 5 and 8139 at 10 iterations,not run,,spine rows out through legalization and back before the tree; 259 strip repeaters moved beside their pins; placement -79.7; 12284 hold buffers (runs/spine_route.rst)
grt-top-13,ac245fd,cobia_prs,global route (stopped with GRT-0116),-332.8 (clock tree),-41427 (clock tree),-24.4 (clock tree),8569 in the router's final table,not run,,the clock tree of grt-top-spine; the flow's incremental reroute after the route has no -allow_congestion (runs/spine_route.rst)
route-top-14,7d95ed3,cobia_prs,detailed route (stopped in its second iteration),-845.7 (global route),-23390 (global route),-181.5 (global route),8569 in the router's final table,51508 after the first iteration (41 min at 10 threads),,the project's global route stage (grt_top.tcl); the second iteration would have taken about 48 min (runs/spine_route.rst)
route-top-16,3d7e19a,cobia_prs,detailed route (iterations 0 and 1 of a bounded run),-845.7 (global route),-23390 (global route),-181.5 (global route),8569 in the router's final table (route-top-14's global route),24295 after iteration 1 (51508 after iteration 0),,continued from route-top-14's global route; 1 h 15 min at 11 threads (runs/top_signoff.rst)
final-top-16,51579a9,cobia_prs,GDS,see signoff-top-1,,,,24295 (route-top-16),,fill and GDS in 7 min; 585 nets renamed that bore an instance's name (runs/top_signoff.rst)
signoff-top-2,3dfa3fd,cobia_prs,sign-off run on final-top-16,-642.2 (SS),-22940 (SS),-140.5 (SS); -133.9 (FF),,24295 (route-top-16),5676.7 (top cells),SIGNOFF FAIL: open routing drc lvs ir slack clocks electrical levels record; 1 h 40 min at -j 6; signoff-top-1 at -j 10 was killed for memory (runs/top_signoff.rst)
part-outline-1,706608d,cobia_part,detailed route (stopped in iteration 1),-0.26 (clock tree),,6.67 (clock tree),0,17540 after iteration 0,,frozen outline and the new grid; placement -17.6; global route clk slack 11.154; stopped to give the top sign-off run memory (runs/partition_grid.rst)
part-outline-2,22c7c25,cobia_part,GDS (make eco-part),+6.6 (sign-off SS),,+0.4 (sign-off),0,0,5080.2,continued from part-outline-1's global route; detailed route 3 h 07 min at 8 threads over 8 iterations; 107 cells given a slower flavour by eco_vt (runs/partition_grid.rst)
signoff-part-4,22c7c25,cobia_part,sign-off run on part-outline-2,+6.6 (SS),,+0.4,,0,5080.2,SIGNOFF OPEN: open ir (0.60% VDD and 0.51% VSS against 0.5%); every other check passes; 33 min at -j 6 with --record (runs/partition_grid.rst)
probe-top-grid,4faafd6,cobia_prs,drop probe on a copy of final-top-16 with its grid redrawn,,,,,,,sign-off drop script: 10.17% and 6.75% as built; 1.61% and 1.53% with the grid of 4faafd6 and its bump map (runs/top_grid.rst)
signoff-top-3,4faafd6,cobia_prs,sign-off run on final-top-16 with --record,-642.2 (SS),-22940 (SS),-140.5 (SS); -133.9 (FF),,24295 (route-top-16),5676.7 (top cells),SIGNOFF FAIL: failed record on its stale pending row only; open routing drc lvs ir slack clocks electrical levels; 1 h 50 min at -j 6 (runs/top_signoff.rst)
part-outline-3,260092e,cobia_part,GDS (make eco-part),+24.4 (sign-off SS),,-2.6 (sign-off FF),0,0,5084.6,rebuilt from an empty build with the memory clock buffers held on VDD straps; placement -17.6; clock tree +0.06 and hold +6.91 at the 57 ps margin; global route clk slack 9.95; detailed route 1 h 38 min at 8 threads; 59 cells by eco_vt at the 3 ps margin (runs/partition_grid.rst)
signoff-part-5,260092e,cobia_part,sign-off run on part-outline-3,+24.4 (SS),,-2.6 (FF),,0,5084.6,SIGNOFF FAIL: slack (six input-port hold paths at FF); static drop 0.40% and 0.40% passes; 15 min at -j 6 with --record (runs/partition_grid.rst)
eco-part-10,91af32a,cobia_part,hold ECO at the 10 ps margin,+9.9 (flow final),,+5.0 (flow final),0,0,5084.6,599 cells swapped to a slower flavour in five rounds; 28 endpoints left under 10 ps by the flow's timer (runs/partition_grid.rst)
signoff-part-6,91af32a,cobia_part,sign-off run on eco-part-10,+9.9 (SS),,+1.8 (FF),,0,5084.6,SIGNOFF FAIL only on the pending row of the static drop (0.40% and 0.40%); 12 min at -j 8 with --record (runs/partition_grid.rst)
place-top-17,c3a3588,cobia_prs,detailed placement,-228.5,-5712,not run,not run,not run,,frozen outline; pins of e5ccd3b; grid of 4faafd6; views of part-outline-3's global route; GPL_KEEP_OVERFLOW 0 after GPL-0305 (runs/top_frozen.rst)
cts-top-17,c3a3588,cobia_prs,clock tree,-496.8,-58633,-14.3,not run,not run,,taps of rows 0 and 1 up to 118 ps after their target; registers 977 to 1373 ps at SS; 12363 hold buffers (runs/top_frozen.rst)
grt-top-17,c3a3588,cobia_prs,global route (15 extra iterations),-695.6 (global route),,-152.8 (global route),5267 in the router's final table,not run,,overflow in the west strip at 350 to 400 um and on M6 over the partitions beside it; stage repair skipped (runs/top_frozen.rst)
cts-top-18,withdrawn (not committed),cobia_prs,clock tree,-540.3,,-217.1,not run,not run,,every partition clock pin delayed five links to the latest tap; the latest taps moved with them; 5035 hold buffers; reverted (runs/top_frozen.rst)
signoff-part-7,3d06887,cobia_part,sign-off run on eco-part-10,+9.9 (SS),,+1.8 (FF),,0,5084.6,SIGNOFF PASS cobia_part: 27 passed; static drop 0.40% and 0.40%; 12 min at -j 8 with --record (runs/partition_grid.rst)
cts-top-19,withdrawn (not committed),cobia_prs,clock tree (stopped with RSZ-0060),not reached,,not reached,not run,not run,,partition clock pins alone delayed 14 links a row to the latest tap; taps -6 to +21 ps at SS; registers 762 to 957 ps at FF; hold repair stopped after 19400 buffers; reverted (runs/top_frozen.rst)
place-top-20,d7da214,cobia_prs,detailed placement,-275.0,-25616,not run,not run,not run,,wirelength-driven global placement on the routed partition's views (382 iterations) after a second GPL-0305 with the timing-driven one (runs/top_frozen.rst)
cts-top-20,d7da214,cobia_prs,clock tree,-472.4,,+2.4,not run,not run,,taps of rows 0 and 1 up to 165 and 231 ps after their target; registers 968 to 1384 ps at SS and 567 to 855 ps at FF; 15179 hold buffers (runs/top_frozen.rst)
grt-top-20,d7da214,cobia_prs,global route (15 extra iterations),-1429.6 (global route),,-399.8 (global route),18447 in the router's final table,not run,,wirelength-driven placement on the routed partition's views; west strip at 350 to 450 um and M6 over the partitions beside it (runs/top_frozen.rst)
place-top-21,not committed (one timing-driven reweighting),cobia_prs,detailed placement (failed with DPL-0036),not reached,,not run,not run,not run,,global placement converged in 54 s; legalization failed on 3746 cells after 13 min (runs/top_frozen.rst)
place-top-22,d418db5,cobia_prs,detailed placement,-275.0,-25616,not run,not run,not run,,rebuilt from synthesis at 8 threads; repeats place-top-20 exactly (runs/top_frozen.rst)
cts-top-22,not committed (40 um repeaters of the smallest clock buffer),cobia_prs,clock tree (stopped in its tap report),not reached,,not reached,not run,not run,,partition clock pins at 907 to 928 ps; every row chain down to one link and the furthest taps 75 to 134 ps late (runs/top_frozen.rst)
cts-top-24,not committed (clock gates fed from the row net),cobia_prs,clock tree,-489.8,-194417,-39.3,not run,not run,,taps -11 to +107 ps at SS and -22 to +63 ps at FF (table bus gate of row 1 late); 5907 hold buffers (runs/top_frozen.rst)
grt-top-24,not committed,cobia_prs,global route (15 extra iterations),-876.4 (global route),-115332,-137.2 (global route),2788 in the router's final table,not run,,on cts-top-24 (runs/top_frozen.rst)
cts-top-25,d418db5,cobia_prs,clock tree,-492.6,-108955,-41.1,not run,not run,,repeated clock wires; clock gates fed from the trunk; two links ahead of every partition clock pin; taps -6 to +23 ps at SS and -13 to +16 ps at FF; 5483 hold buffers (runs/top_frozen.rst)
grt-top-25,d418db5,cobia_prs,global route (15 extra iterations),-826.6 (global route),-63382,-53.5 (global route),3130 in the router's final table,not run,,west strip at 350 to 450 um and the edge of u_part2 beside it (runs/top_frozen.rst)
place-top-26,not committed (PLACE_DENSITY 0.45),cobia_prs,global placement (failed with GPL-0305),not reached,,not run,not run,not run,,overflow held at 0.37 for about 3250 iterations (runs/top_frozen.rst)
place-top-27,not committed (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT 2),cobia_prs,global placement (stopped),not reached,,not run,not run,not run,,overflow 0.72 and climbing after 1430 iterations (runs/top_frozen.rst)
place-top-28,not committed (PLACE_DENSITY 0.52),cobia_prs,global placement (stopped),not reached,,not run,not run,not run,,overflow 0.63 and climbing after 1290 iterations (runs/top_frozen.rst)
place-top-29,not committed (west strip spread before detailed placement),cobia_prs,detailed placement,-462.2,-43858,not run,not run,not run,,10218 cells moved by 46.9 um on average (runs/top_frozen.rst)
cts-top-29,not committed,cobia_prs,clock tree,-700.7,-252202,-106.3,not run,not run,,hold repair stuck at u_port_in.part_root[22]/SI (runs/top_frozen.rst)
grt-top-29,not committed,cobia_prs,global route (15 extra iterations),-1221.2 (global route),-136812,-127.4 (global route),11192 in the router's final table,not run,,overflow at 150 and 350 to 500 um of the west strip and 5486 on M6; the spread was removed (runs/top_frozen.rst)
grt-top-30,f35fd34,cobia_prs,global route (15 extra iterations),-331.5 (global route),-42376,-56.7 (global route),1570 in the router's final table,not run,,5% of M4 to M7 held back on cts-top-25; all of it at the west strip's tenant select (runs/top_frozen.rst)
route-top-30,f35fd34,cobia_prs,GDS (detailed route bounded to two iterations),-404.3 (sign-off),,-89.9 (sign-off),1570 before detailed route,11215 after the route; 284 shorts,5799,68 min of detailed route at 8 threads; 80% of the violations at the west strip between 350 and 450 um (runs/top_frozen.rst)
signoff-top-4,f35fd34,cobia_prs,sign-off run with --record,-404.3,,-89.9 SS / -54.7 FF,,11215 route violations; 17 of 20 drc items fail,5799,SIGNOFF FAIL: 21 passed; ir (1.91%) and levels failed only on stale pending rows; open routing drc lvs slack clocks electrical (runs/top_frozen.rst)
gp-top-scan-1,e8ed42e,cobia_prs,global placement,not run,,not run,not run,not run,,4 threads; top scan chains of 427 to 428 own registers west and 300 to 301 east; chains of 2697 to 2828 flops (runs/top_scan.rst)
gp-top-scan-2,15b01db,cobia_prs,global placement,not run,,not run,not run,not run,,4 threads; same global placement as gp-top-scan-1; bands cut at x = 116.0 um; 364 or 365 own registers a chain; chains of 2761 to 2765 flops (runs/top_scan.rst)
merge-top-1,da67930,cobia_prs,GDS merge only (make gds-top on route-top-30's final DEF),not run,,not run,,not run,,the SRAMs inside the partitions get their LEF pins; lone 0.216 x 0.096 um M4 pads 88400 to 0; sign-off drc not rerun (runs/partition_merge.rst)
part-clock-1,ca14369,cobia_part,global route (stopped),-23.78 (clock tree),-175,-55.70 (clock tree),not run,not run,,memory clock buffers beside their feed drivers; memories -106 to +96 ps off target; hold repair stopped with RSZ-0064; placement -1.56 (runs/partition_clock.rst)
part-clock-2,not committed (taps within 40 um and one corrected choice),cobia_part,global route,-16.3 (global route),,+6.99 (clock tree),0,not run,,placement +2.66 at the 95 ps margin; clock tree -65.36 with u_look_2 and u_look_3 95 ps late; 3228 hold buffers in the last pass (runs/partition_clock.rst)
part-clock-3,83333c0,cobia_part,global route,-16.0 (global route),,+7.78 (clock tree),0,not run,,best of five taps timed; clock tree -63.59; cts_post 729 s (runs/partition_clock.rst)
part-clock-4,6d2dd89,cobia_part,global route,+2.36 (global route),,+6.69 (clock tree),0,not run,,placement +2.66; clock tree -17.73 on a clock gate enable from hdr_hit; 3336 hold cells (6103 in part-outline-3); lookahead copies 37 to 47 ps ahead of the registers' mean (runs/partition_clock.rst)
place-top-31,not committed (one tenant table in a north-strip region),cobia_prs,detailed placement,-534.5,-24255,not run,not run,not run,,port 7's tag registers followed their loads 650 um into the region (runs/top_match.rst)
place-top-32,not committed (a table copy per row; regions of half a row),cobia_prs,global placement (failed with GPL-0305),not reached,,not run,not run,not run,,regions of 9.9 x 77 um at 52 to 56% (runs/top_match.rst)
place-top-33,not committed (a table copy per row; regions of a row),cobia_prs,global placement (failed with GPL-0305),not reached,,not run,not run,not run,,regions of 9.9 x 157 um at 25 to 36% (runs/top_match.rst)
place-top-34,not committed (a table copy per row; no region),cobia_prs,detailed placement,-380.9,-210418,not run,not run,not run,,worst the one-cycle write to the last row's copy (runs/top_match.rst)
place-top-35,ab0f162,cobia_prs,detailed placement,-296.4,-76212,not run,not run,not run,,write bus staged by row; 170 nets cross the strip at 400 um (553 before); worst table bus and tenant read (runs/top_match.rst)
cts-top-35,ab0f162,cobia_prs,clock tree,-657.1,-515845,-38.0,not run,not run,,taps -11 to +18 ps at SS and -22 to +20 ps at FF; 7404 hold buffers; worst u_tblbus.tbl_sel[7] (runs/top_match.rst)
grt-top-35,ab0f162,cobia_prs,global route (15 extra iterations),-228.1 (global route),-41644,-35.9 (global route),0,not run,,no overflow (1570 in grt-top-30); worst hdr_valid to the ports' tag registers behind hold buffers (runs/top_match.rst)
grt-top-36,not committed (the flow's stage without -allow_congestion and without the clock nets' rule removed or the 5% reserve),cobia_prs,global route (failed with GRT-0116),not reached,,not reached,36 after 30 extra iterations,not run,,on cts-top-35 (runs/top_match.rst)
part-build-1,a472fd9,cobia_part,detailed route (stopped),-296.9 (global route),-5026 (clock tree),+7.9 (clock tree),0,not run,,from an empty build at 8 threads; miss counter with a register enable; clock tree -357.6 ps at u_tblacc.g_counter[3].value[31] where synthesis folded hdr_hit into the increment's carry chain (runs/partition_rebuild.rst)
cts-top-36,12c49d7,cobia_prs,clock tree,-649.1,-495106,-25.4,not run,not run,,on place-top-35; taps may lose links and the partition pins' three links came off again; 10329 hold cells in the database (11206 in cts-top-35's); taps -11 to +13 ps at SS (runs/top_closure.rst)
place-top-36,fd6aadf,cobia_prs,detailed placement,-442.2,-2863,not run,not run,not run,,"a copy of the core reset's last stage for each row; synthesis merged the north copy into a row copy, so phv_valid took its reset from a row (runs/top_closure.rst)"
place-top-37,d3b9746,cobia_prs,detailed placement,-154.2,-1940,not run,not run,not run,,the reset pipeline copied whole for each row; only the tenant read fails (runs/top_closure.rst)
cts-top-37,d3b9746,cobia_prs,clock tree,-335.9,-30367,-30.1,not run,not run,,7272 hold buffers; four partition pin links trimmed; top registers 825 to 1222 ps at SS (runs/top_closure.rst)
grt-top-37,d3b9746 with the flow's global route stage,cobia_prs,global route (failed with GRT-0116),not reached,,not reached,27 on M6 after 30 extra iterations,not run,,six gcells on the west edge of u_part0 beside its lowest header pins (runs/top_closure.rst)
place-top-38,b5ba645,cobia_prs,detailed placement,-337.9,-2896,not run,not run,not run,,tenant read index merged by synthesis with the write bus's first index stage (runs/top_closure.rst)
place-top-39,7526f45,cobia_prs,detailed placement,-271.1,-3525,not run,not run,not run,,tenant read index kept beside the first row's copy; the read still fails on the select tree across the copy (runs/top_closure.rst)
cts-top-39,7526f45,cobia_prs,clock tree,-286.1,-29009,-55.9,not run,not run,,7297 hold cells; hold repair stopped with RSZ-0064 at u_apb.tenant_index[4]/SI; three pin links trimmed (runs/top_closure.rst)
grt-top-39,7526f45 with repair in the top's own global route stage,cobia_prs,global route (15 extra iterations),-77.8 (global route),-7475,-27.6 (global route),0,not run,,-127.9 ps and hold -41.8 ps before the stage's repair; detailed route stopped unstarted in favour of place-top-40 (runs/top_closure.rst)
place-top-40,f912c22,cobia_prs,detailed placement,-446.1,-8758,not run,not run,not run,,tenant read as a two-cycle path and the match's tag bytes on every beat; the synthesis step's SDC lost the multicycle path so placement timed the read as one cycle (runs/top_closure.rst)
cts-top-40,f912c22,cobia_prs,clock tree,-70.9,-8080,-40.0,not run,not run,,7317 hold cells; top registers 900 to 1032 ps at SS and 537 to 609 ps at FF; partition pins 345 to 374 ps at FF (runs/top_closure.rst)
grt-top-40,f912c22 with the stage scripts of 527a60a,cobia_prs,global route (15 extra iterations),-32.4 (global route),-1517,-8.1 (global route),392 after the first route on M2 and M6 (one net across u_part1 at 594 um); none reported after the repair's reroutes,not run,,-60.2 ps and hold -49.2 ps before the stage's repair (runs/top_closure.rst)
cts-top-41,7526f45,cobia_prs,clock tree,-286.1,-29009,-55.9,not run,not run,,the database of cts-top-39 measured again (no run of its own); taps -11 to +13 ps at SS but registers 855 to 1113 ps; gated registers -98 to +160 ps off; 7297 hold cells; hold repair stopped at u_apb.tenant_index[4]/SI (runs/top_closure.rst)
cts-top-42,d450c5d,cobia_prs,clock tree,-286.1,-30724,-22.8,not run,not run,,gate taps follow their latest gate and the other gates take links of their own; registers 922 to 989 ps at SS and 532 to 609 ps at FF; gated registers within -31 to +35 ps; 7357 hold cells (runs/top_closure.rst)
part-build-2,48112cf,cobia_part,GDS and hold ECO,+35.3 (sign-off),0,-26.1 (sign-off FF),0,0 after detailed route,,from an empty build at 8 threads; placement +2.72 ps; clock tree -3.84 ps with hold -3.72 ps; global route +11.38 ps; eco_vt 485 swaps (runs/partition_rebuild.rst)
signoff-part-8,14bd7b9,cobia_part,sign-off run with --record,+35.3,,-26.1 FF,,drc and lvs pass,,SIGNOFF FAIL: 25 passed; slack (hold 33 endpoints) clocks (port-register skew 72.2 to 77.3 ps) electrical (2 slew pins at 0.3218 ns) (runs/partition_rebuild.rst)
eco-part-11,not committed (hold buffers after the threshold swap),cobia_part,hold ECO (failed with DPL-0036),not reached,,not reached,,not run,,all 86 buffers unplaced: the fill's decap cells leave no free site (runs/partition_rebuild.rst)
route-top-40,f912c22 with the stage scripts of 527a60a,cobia_prs,detailed route (stopped by the session's end at 74 violations),-32.4 (global route),,-8.1 (global route),392 after the first route; the repair's reroutes print no table and warned of congestion (GRT-0115),74 after 42 iterations (106 after 15: 77 on net17062 across u_part1 and 29 at the west mouth of the channel below row 0),,no GDS or sign-off yet (runs/top_closure.rst)
cts-top-43,not committed (partition pins read at their midpoint at SS),cobia_prs,clock tree,-111.9,-14470,-27.0,not run,not run,,4 threads on place-top-40 with the scripts of d450c5d; taps -11 to +13 ps at SS but -52 to -16 ps at FF; top registers 936 to 984 ps at SS (runs/top_closure.rst)
part-skew-1,3fb466c,cobia_part,global route,+7.37 (global route),0,+4.10 (clock tree),0,not run,,from part-build-2's placement at 4 threads; clkbuf_1_1__f_clk_regs moved 46 um onto its 16 leaf buffers; clock tree -8.02 ps at the 57 ps margin; port registers within 36.6 ps (SS) and 23.6 ps (FF) of the registers' mean on the tree stage's estimate against 58.3 and 64.3 ps (runs/partition_clock.rst)
part-skew-2,a5cc82a,cobia_part,global route,+17.22 (global route),0,+4.10 (clock tree),0,not run,,as part-skew-1 with a second setup pass after the tree stage's hold repair; clock tree +5.54 ps at the 57 ps margin; 3171 kit hold buffers; port registers within 36.4 ps (SS) and 23.2 ps (FF) of the registers' mean on the global route estimate (runs/partition_clock.rst)
place-top-41,not committed (partial blockages at the channel mouths),cobia_prs,global placement (failed with GPL-0305),not reached,,not reached,not reached,not run,,20 um at 30% on the strips either side of each band; diverged (runs/top_closure.rst)
place-top-42,not committed (partial blockages beside the bands),cobia_prs,global placement (failed with GPL-0305),not reached,,not reached,not reached,not run,,20 um at 30% above and below each band; diverged at iteration 3160 (runs/top_closure.rst)
place-top-43,not committed (hard blockages beside the bands),cobia_prs,global placement (stopped),not reached,,not reached,not reached,not run,,10 um above and below each band; overflow 0.70 and HPWL 1.28e7 at iteration 880 (8.4e5 without) (runs/top_closure.rst)
place-top-44,c903ff7,cobia_prs,placement,-148.75,-639,not run,not run,not run,,the tenant read's multicycle path kept (SDC read again at the floorplan); on part-build-2's views (runs/top_closure.rst)
cts-top-44,c903ff7,cobia_prs,clock tree,-108.66,-10277,-32.48,not run,not run,,worst an input (hdr_data_3[230]) with 383 ps of hold cells; clock at u_part6/clk 658.0 ps and u_part0/clk 618.5 ps at SS (runs/top_closure.rst)
grt-top-44,c903ff7,cobia_prs,global route (15 extra iterations),-37.92 (global route),-1491,-25.68 (global route),28 after the first route (all at the west mouth of the channel below row 0); no net across a partition and no waypoint,not run,,-88.29 ps and hold -29.89 ps before the stage's repair (runs/top_closure.rst)
place-top-45,081a8c3,cobia_prs,placement,-166.72,-984,not run,not run,not run,,crossing buses centred on their channels (runs/top_closure.rst)
cts-top-45,5838fa4,cobia_prs,clock tree,-195.61,-13796,-27.36,not run,not run,,worst u_tblbus row 3 write data into u_part6 through an unbuffered inverter in the east strip of row 2 (1.56 ns slew) (runs/top_closure.rst)
grt-top-45,5838fa4,cobia_prs,global route (stopped in its repair),not reached,,not reached,60 after the first route (x 340 to 360 um and y 680 to 690 um: port 0's vector bus turning into the north strip); the west mouth clean,not run,,stopped for place-top-46 (runs/top_closure.rst)
eco-part-12,7391352,cobia_part,hold buffer ECO: detailed route (stopped in its second iteration after 70 min),+34.5 (stage's timer before routing),,+9.4 FF (stage's timer before routing),not reported by the incremental global route,1622 after the first iteration,,4 threads on the threshold swap of part-build-2; 85 buffers legalized within 1.4 um after 1143 fill and decap cells near the endpoints were removed; slew driver to SLVT (runs/partition_rebuild.rst)
eco-part-13,1ce0be8,cobia_part,hold buffer ECO: detailed route (stopped in its first iteration),+34.5 (stage's timer before routing),,+9.4 FF (stage's timer before routing),not reported by the incremental global route,530 at 40% of the first iteration,,every fill and decap cell removed before legalization; the route met the same violations as eco-part-12 (runs/partition_rebuild.rst)
place-top-46,6e97d89,cobia_prs,placement,-12.43,-25,not run,not run,not run,,the outer rows' crossing buses centred on the north and south strips (runs/top_closure.rst)
cts-top-46,6e97d89,cobia_prs,clock tree,-73.89,-1154,-52.56,not run,not run,,place-top-46's placement; 8125 hold cells; u_part6/clk at 641.9 ps (late arrival at SS) with 4 balance links on the last row (runs/top_closure.rst)
grt-top-46,6000f09,cobia_prs,global route (15 extra iterations),-52.89 (global route),-1688,-8.94 (global route),"151 after the first route, all at the east end of the north strip (x 330 to 360 um, y 670 to 690 um); 19 nets with overflow inside a partition, 8 waypoint buffers",not run,,-50.61 ps and hold -56.38 ps after the waypoints and before the stage's repair; 1925 hold buffers in the repair; the first attempt stopped on a net name (runs/top_closure.rst)
cts-top-47,92a4699,cobia_prs,clock tree,-94.05,-859,-32.30,not run,not run,,no trunk repeater (TOP_TRUNK_PITCH 200); the long-wire repair put a BUFx12f and a BUFx6f on each trunk stretch; 7671 hold cells; worst the u_apb.u_response_gate enable (runs/top_closure.rst)
cts-top-48,92a4699,cobia_prs,clock tree,-91.08,-821,-37.42,not run,not run,,TOP_TRUNK_PITCH=100 (one BUFx24 a stretch); u_part6/clk at 496.2 ps (late arrival at SS); 7669 hold cells (runs/top_closure.rst)
cts-top-49,0868616,cobia_prs,clock tree,-82.15,-734,-31.20,not run,not run,,pin buffers at the spine: 61 ps of wire to the pin and taps up to 58 ps early at FF; 7843 hold cells (runs/top_closure.rst)
cts-top-50,0868616,cobia_prs,clock tree,-64.79,-850,-43.06,not run,not run,,TOP_TRUNK_PITCH=60 (two BUFx24 a stretch): pins about 45 ps later than cts-top-49; 8014 hold cells (runs/top_closure.rst)
cts-top-51,b642d65,cobia_prs,clock tree,-76.10,-895,-35.09,not run,not run,,pin buffers halfway; u_part6/clk at 492.5 ps (late arrival at SS); pins 451 to 470 ps at SS and 284 to 326 ps at FF; 7740 hold cells (runs/top_closure.rst)
cts-top-52,8f51213,cobia_prs,clock tree,-65.88,-735,-31.56,not run,not run,,spine of 4 stretches of 131.2 um with each row's trunk buffer on its stretch; u_part6/clk at 428.2 ps (late arrival at SS); pins 391 to 407 ps at SS and 247 to 301 ps at FF; top registers' mean 757 ps at SS; 7616 hold cells (runs/top_closure.rst)
cts-top-53,8f51213,cobia_prs,clock tree,-64.91,-776,-31.10,not run,not run,,TOP_SPINE_PITCH=110 (5 stretches of 105.0 um): within 10 ps of cts-top-52; 7601 hold cells (runs/top_closure.rst)
route-top-46,6000f09,cobia_prs,detailed route (stopped in its first iteration),-52.89 (global route),,-8.94 (global route),151 after the first route,"13,383 at 90% of the first iteration",,stopped for place-top-47 with port 0's vector bus back beside u_part1 and the faster clock trunk (runs/top_closure.rst)
part-build-3,5838fa4,cobia_part,GDS and hold ECO (database lost),+34.18 (flow extraction),,+6.52 (flow extraction FF),0,0 after detailed route,,from an empty build at 8 threads; placement +2.72 ps; clock tree +5.54 ps with hold +4.10 ps; eco_vt 398 swaps and 12 endpoints under the 10 ps margin; figures as read from its log before the machine that held it was replaced; its sign-off run (signoff-part-9) left no result (runs/partition_rebuild.rst)
place-top-47,2d800fc,cobia_prs,placement (database lost),-21.18,,not run,not run,not run,,by hand at 8 threads on part-build-3's views; clock tree -57.23 ps with hold -30.46 ps; lost with its machine during the global route (runs/top_closure.rst)
part-build-4,cb6fc07,cobia_part,GDS and hold ECO,+34.18 (flow extraction),0,+6.52 (flow extraction FF),0,0 after detailed route,,make grt-part and make eco-part abstract-part from an empty build at 8 threads (partition flow as 5838fa4); placement +2.72 ps; clock tree +5.54 ps with hold +4.10 ps; global route +17.22 ps; detailed route 1 h 49 min; eco_vt 398 swaps; 2 h 13 min in all (runs/partition_rebuild.rst)
place-top-48,46bacee,cobia_prs,placement,-19.78,,not run,not run,not run,,make route-top-grt's stages at 8 threads on part-build-4's global-route views (runs/top_closure.rst)
cts-top-55,46bacee,cobia_prs,clock tree,-64.58,-858,-35.24,not run,not run,,place-top-48's placement; pins 427 to 442 ps at SS and 255 to 307 ps at FF (row 3 latest); top registers 730 to 789 ps at SS and 416 to 520 ps at FF; 2054 hold buffers in the stage's repair (runs/top_closure.rst)
grt-top-47,46bacee,cobia_prs,global route,-77.98 (global route),-5803,-12.58 (global route),0 after the first route and after each repair,not run,,+5.45 ps and hold -51.61 ps before the stage's repair; 1559 hold buffers on the header inputs broke their setup at SS (u_port_in.part_data of port 6: 425 ps of hold cells for 116 ps at FF); 337 setup endpoints (runs/top_closure.rst)
cts-top-56,5fc42f2,cobia_prs,clock tree,-51.61,-606,-19.93,not run,not run,,matched spine on place-top-48's placement: pins 470 to 477 ps at SS and 322 to 326 ps at FF; top registers 783 to 898 ps at SS and 507 to 559 ps at FF; 7604 hold cells; two table-copy key gates of row 0 +88 and +91 ps at SS (runs/top_closure.rst)
grt-top-48,5fc42f2,cobia_prs,global route,-19.35 (global route),-65,-7.80 (global route),0 after the first route and after each repair,not run,,the four setup misses are scan inputs from the top's scan ports into u_part0 and u_part1 (half-period budget against the partition view's 68.9 ps setup); worst endpoint at the top's own registers +2.06 ps; 1701 hold buffers in the repair; 9305 hold cells in all (runs/top_closure.rst)
signoff-part-10,46bacee,cobia_part,sign-off run with --record on part-build-4,+34.2,,+5.2 FF,,drc and lvs pass,4922.5,SIGNOFF PASS cobia_part: 27 passed; port-register skew 35.0 ps; static drop 0.37%; own checks: port-skew-part-SS fails on two scan chain ends (56.4 ps from the port registers' mean) and correlation-part on 77.0% within 20 ps (runs/partition_rebuild.rst)
route-top-48,5fc42f2,cobia_prs,GDS (detailed route unbounded; finish on part-build-4's routed views),not reported by the finish stage,,not reported by the finish stage,0 (global route),2 after 64 iterations (M6 shorts of part_phv_data[487] into u_part1's edge),,1 h 21 min at 8 threads and 26 GB; 16421 3409 2410 90 32 ... 7 ... 2 from the 25th iteration (runs/top_closure.rst)
eco-route-1,5fc42f2,cobia_prs,route ECO on route-top-48 (stopped),not run,,not run,,11 after the first iteration,,eco_route.tcl: the wires of part_phv_data[487] taken off and the detailed route run again; first iteration 31.6 min over the whole die; stopped in the second after 41 min; not in the route rule (runs/top_closure.rst)
signoff-part-11,c596df3,cobia_part,sign-off run with --record on part-build-4's GDS with the memories' pins,+34.2,,+5.2 FF,,drc fails,4922.5,SIGNOFF FAIL cobia_part: 26 passed; drc failed on 12 M4.S.2 markers at the memories' pins (32.72 76.67 um the first); the change (7ad97fb) reverted in 9afa0d9 (runs/top_closure.rst)
cts-top-57,38e8ac5,cobia_prs,clock tree,-58.50,-895,-22.87,not run,not run,,clock gates moved to the mean of their registers (134 gates; the furthest by 208.5 um); gates' furthest register +62 ps at SS against +92; top registers 785 to 875 ps at SS (runs/top_closure.rst)
grt-top-49,38e8ac5,cobia_prs,global route,-15.57 (global route),-75,-7.45 (global route),0 after the first route and after each repair,not run,,worst the scan input u_part0/scan_in[6]; header inputs of port 0 to -14.32 ps; 1546 hold buffers in the repair; 8987 hold cells (runs/top_closure.rst)
signoff-top-5,5fc42f2,cobia_prs,sign-off run with --record on route-top-48,-79.2 (1 endpoint),,-58.2 SS / -26.1 FF,,2 route shorts; drc M4.S.2 318 markers; lvs not traced,6815.7,SIGNOFF OPEN cobia_prs: 22 passed; open routing drc lvs slack clocks electrical; port-register skew 34.7 ps (pass); 920 slew pins at SS; clock slew 188.4 ps at TT; static drop 1.91%; 67 min at -j 8 (runs/top_closure.rst)
lvs-probe-1,c596df3,cobia_prs,lvs and macros only (signoff run --only) on route-top-48 merged with part-build-4's GDS with the memories' pins,not run,,not run,,lvs passes every item (0 shorts; 0 of 45888 nets open; no cell differs),,the only failing item is the pending row with nothing under it; not a sign-off run (runs/top_closure.rst)
signoff-part-12,689fb61,cobia_part,sign-off run with --record on part-build-4's GDS with the memories' supply pins only,+34.2,,+5.2 FF,,lvs and drc fail,4922.5,SIGNOFF FAIL cobia_part: lvs 2954 of 33048 nets open at the memories' signal pins; drc the same 12 M4.S.2 markers; reverted in a47fa2a (runs/top_closure.rst)
lvs-probe-2,689fb61,cobia_prs,lvs and macros only on route-top-48 merged with signoff-part-12's partition GDS,not run,,not run,,lvs passes every item,,not a sign-off run (runs/top_closure.rst)
route-top-49,38e8ac5,cobia_prs,detailed route (stopped at the landing),not reached,,not reached,0 (global route),7 after the 26th iteration,,unbounded at 8 threads on grt-top-49: 17549 3895 2826 149 47 37 31 31 14 ... 14 15 15 14 14 7; stopped after 1 h 12 min for the landing (runs/top_closure.rst)
accuracy-top-48,ef3d06b,cobia_prs,make abstract-accuracy on route-top-48 and part-build-4,-79.2 abstract / -322.4 flat (func SS),,-58.2 / -58.2 (func SS),,,,top points within 36.4 ps and outputs within 27.5 ps; partition inputs up to +362.2 ps optimistic at u_part6/tbl_wdata[10] (runs/abstract_accuracy.rst)
route-top-50,ef3d06b,cobia_prs,detailed route to the router's end on grt-top-49 (flow of 38e8ac5),not measured,,not measured,0 (global route),2,,unbounded at 8 threads: 17549 3895 2826 149 47 37 31 31 14 ... 14 8 8 4 6 6 2 ... 2; 1 h 12 min; 2 M6 shorts of part_phv_data[487] into u_part1's east edge (runs/top_closure.rst)
eco-route-2,b3afd5a,cobia_prs,route ECO on route-top-50 (hold18133 moved beside its pin),not reached,,not reached,,stopped by DRT-1231,,the router stopped 40% into its first iteration on u_port_out.phv_sop[6]/SE at (243.2 172.8) um; the flow then filled and finished route-top-50 unchanged (runs/top_closure.rst)
eco-route-3,0aa9ede,cobia_prs,route ECO with the moved cell's neighbours' nets (6 threads),not reached,,not reached,,29 at 40% of the first iteration,,the same DRT-1231 at the same place; stopped (runs/top_closure.rst)
top-nopins-1,ef3d06b,cobia_prs,drc lvs and macros only (signoff run --only) on route-top-48 merged without the memories' pins,not run,,not run,,lvs passes; drc M4.W.3 21472 markers all on memory supply pins,,signoff 1.6d; gds/cells passes; M4.S.2 gone; 6 threads (runs/top_closure.rst)
signoff-part-13,b3afd5a,cobia_part,sign-off run with --record on part-build-4 with the merge of the committed flow,+34.2,,+5.2 FF,,0,4922.5,SIGNOFF PASS cobia_part: 27 passed; the figures of signoff-part-10; 6 threads (runs/top_closure.rst)
ecovt-top-1,b3afd5a,cobia_prs,threshold swap hold ECO (eco_vt.tcl) on route-top-50's finished database,-41.23 (flow),,-42.54 to -28.25 (flow),,no wire moved,,471 cells to a slower flavour in 7 rounds; 450 endpoints still under the 10 ps margin; 2 min (runs/top_closure.rst)
signoff-top-6,b3afd5a,cobia_prs,sign-off run with --record on route-top-50 finished without the route ECO,-41.2 (3 endpoints),,-42.5 SS / -19.8 FF,,2 route shorts; drc M4.W.3 22012 markers on memory pads; lvs passes,6804.9,SIGNOFF FAIL cobia_prs only through the stale lvs pending row: 22 passed; open routing drc slack clocks electrical; 983 slew pins at SS; clock slew 186.1 ps at TT; 48 min at -j 8 (runs/top_closure.rst)
eco-route-4,e492806,cobia_prs,route ECO with the retry on DRT-1231,not reached,,not reached,,stopped by DRT-1231,,the router's error holds only its code so the retry could not read the pin (runs/top_closure.rst)
eco-route-5,cbc6611,cobia_prs,route ECO on route-top-50 (moved buffer; stored access points; retry from the log),not measured,,not measured,,1 in the router's report; 0 in sign-off's routing check,,one retry after DRT-1231 at u_port_out.phv_sop[6]/SE; 25 violations after the first iteration and 1 after the second; 71 min at 8 threads (runs/top_closure.rst)
signoff-top-7,e46c470,cobia_prs,sign-off run with --record on route-top-50 after eco-top,-41.2 (3 endpoints),,-28.2 SS / -20.9 TT / -19.8 FF,,2 route shorts; drc M4.W.3 22012 markers on memory pads; lvs passes,6804.9,SIGNOFF OPEN cobia_prs: 23 passed; open routing drc slack clocks electrical; 990 slew pins at SS; clock slew 185.7 ps at TT; port-register skew 28.9 ps; static drop 1.91%; 61 min at -j 8 (runs/top_closure.rst)
signoff-top-8,9aa39fd,cobia_prs,sign-off run --only (no drc mutants or simulations) on eco-route-5 after eco-top,-41.2 (3 endpoints),,-28.2 SS / -19.8 FF,,routing passes (only the stale pending row fails); lvs passes,,not a whole run; the same slack as signoff-top-7 (runs/top_closure.rst)
signoff-top-9,9db2508,cobia_prs,sign-off run with --record on route-top-50 with eco-route-5 and eco-top,-41.2 (3 endpoints),,-28.2 SS / -20.9 TT / -19.8 FF,,0 (routing passes); drc M4.W.3 22012 markers on memory pads; lvs passes,6804.9,SIGNOFF OPEN cobia_prs: 24 passed; open drc slack clocks electrical; 990 slew pins at SS; clock slew 185.7 ps at TT; 59 min at -j 8 (runs/top_closure.rst)
part-build-5,6ba1dab (make place-part; make signoff),cobia_part,detailed route and hold ECO (build-1 from an empty build),+15.55 (global route),0,+8.0 (global route repair),0,0 (router),4996.2,clock tree stage on the kit's don't-use list: 5356 hold buffers and no HB cell; clock tree +5.50 / -8.98 ps; 8 route iterations in 1 h 20 min; threshold swap 634 cells with 82 endpoints left under 10 ps (runs/full_build.rst)
signoff-part-14,a660a78,cobia_part,sign-off run with --record on part-build-5,+34.5,,-9.8 FF (25 header input endpoints),,drc passes; lvs passes,4996.2,SIGNOFF FAIL cobia_part: 26 passed; failed slack (hold/func/FF and hold/shift/FF); static drop 0.36%; 12 min at -j 8 (runs/full_build.rst)
part-margin-1,a660a78 with HOLD_SLACK_MARGIN=20,cobia_part,global route (failed),+5.50 (clock tree),,-5.47 (clock tree),56 (GRT-0116),not run,,9745 hold buffers at the clock tree stage from part-build-5's placement (runs/full_build.rst)
place-top-49,d44bca0 (make route-top-grt),cobia_prs,detailed placement (build-1),-23.49,,not run,not run,not run,,on part-build-5's global-route views (runs/full_build.rst)
cts-top-58,d44bca0,cobia_prs,clock tree (build-1),-70.97,,-158.68,not run,not run,,hold repair on the kit's don't-use list stopped with RSZ-0064; 17498 hold cells; worst a pclk scan hop into u_apb.table_wdata[21] (runs/full_build.rst)
grt-top-50,d44bca0,cobia_prs,global route (build-1),-11.80,-43,-16.70,0 after the first route and after the repair,not run,,the tree builder's rule kept on 519 clock nets (29 added from the port to the partition clock pins); 1007 hold insertions; 19581 hold cells (runs/full_build.rst)
route-top-51,a660a78 (make route-top-grt),cobia_prs,detailed route (build-1; still running at the landing),not reached,,not reached,0 (global route),3980 after 9 iterations,,unbounded at 8 threads on grt-top-50 with the clock rule: 37182 15717 13914 7030 5818 4898 4392 4266 3980; 3 h 36 min to that point (runs/full_build.rst)
route-probe-1,40d87ac (scripts/route_without_ndr.tcl; run just before its commit),cobia_prs,the router's first two iterations on grt-top-50 with the clock rule taken off,not measured,,not measured,,27207 then 10270,,8905 of the 10270 in the 12 um west strip; 7 threads (runs/full_build.rst)
place-top-50,647669f with an even spread of the west strip,cobia_prs,detailed placement (copy of build-1),-69.78,-288,not run,not run,not run,,every strip cell moved to an even share of the strip's height; 37.3 um on average (runs/west_strip.rst)
cts-top-59,647669f with an even spread of the west strip,cobia_prs,clock tree,-85.77,,+5.44,not run,not run,,9089 hold buffers; densest 25 um stretch of the strip 64% (runs/west_strip.rst)
grt-top-51,647669f with an even spread of the west strip,cobia_prs,global route (stopped),not measured,,not measured,11884 edges after 10 extra iterations,not run,,overflow at x 0 to 36 um and y 525 to 625 um; the router took the rule off 8 table copy gate nets (runs/west_strip.rst)
place-top-51,647669f with strip_spread at 42%,cobia_prs,detailed placement,-20.03,-105,not run,not run,not run,,13880 strip cells moved 4.5 um on average (runs/west_strip.rst)
cts-top-60,647669f with strip_spread at 42%,cobia_prs,clock tree,-70.38,-284,-113.20,not run,not run,,12425 hold buffers; RSZ-0064; densest stretch 80% (runs/west_strip.rst)
place-top-52,647669f with strip_spread at 50% and room for 6 BUFx2,cobia_prs,detailed placement,+0.37,0,not run,not run,not run,,1223 header registers with room; cells moved 6.2 um on average (runs/west_strip.rst)
cts-top-61,647669f with strip_spread at 50% and room for 6 BUFx2,cobia_prs,clock tree,-87.33,-396,-28.15,not run,not run,,13426 hold buffers; RSZ-0064; densest stretch 82% (runs/west_strip.rst)
grt-top-52,647669f with strip_spread at 50% and room for 6 BUFx2,cobia_prs,global route (stopped),not measured,,not measured,118 edges at iteration 5,not run,,overflow at the channel mouth below the first row; rule taken off 6 gate nets (runs/west_strip.rst)
place-top-53,647669f with strip_spread at 55% and room for 10 BUFx2,cobia_prs,detailed placement,-3.04,,not run,not run,not run,,cells moved 7.5 um on average (runs/west_strip.rst)
cts-top-62,647669f with strip_spread at 55% and room for 10 BUFx2,cobia_prs,clock tree,-115.47,,-26.33,not run,not run,,13044 hold buffers; densest stretch 85% at a channel mouth (runs/west_strip.rst)
grt-top-53,647669f with strip_spread at 55% and room for 10 BUFx2,cobia_prs,global route (stopped),not measured,,not measured,128 edges at iteration 10,not run,,overflow at the channel mouth below the first row; rule taken off 3 gate nets (runs/west_strip.rst)
place-top-54,1a693c4,cobia_prs,detailed placement,-23.14,,not run,not run,not run,,strip stretches cut at the channel mouths filled to 85 94 91 65%; 13964 cells moved 9.8 um on average (runs/west_strip.rst)
cts-top-63,1a693c4,cobia_prs,clock tree,-59.83,,-67.74,not run,not run,,9043 hold buffers; RSZ-0064 on the pclk held-clock scan hop; densest stretch 70% (runs/west_strip.rst)
grt-top-54,1a693c4,cobia_prs,global route (repair stopped by hand),+6.33 before repair,0,-51.86 before repair,0 after 3 extra iterations,not run,,hold repair stopped at iteration 1880 with the worst endpoint held at -6.685 ps since iteration 500 and 2359 insertions; not kept (runs/west_strip.rst)
grt-top-55,1a693c4 with -max_passes 1000 on the repair,cobia_prs,global route (repair stopped by hand),+6.33 before repair,0,-51.86 before repair,0,not run,,the bound did not stop the hold repair; stopped at iteration 1690 (runs/west_strip.rst)
grt-top-56,1a693c4 with -max_iterations 1000 on the repair,cobia_prs,global route (repair stopped by hand),+6.33 before repair,0,-51.86 before repair,0,not run,,the bound did not stop the hold repair; stopped at iteration 1280 (runs/west_strip.rst)
grt-top-57,1a693c4 with -max_buffer_percent 3 on the repair,cobia_prs,global route (stopped by RSZ-0060),+6.33 before repair,0,-51.86 before repair,0,not run,,the repair reached its bound after 1999 hold buffers and the error ended the stage unwritten (runs/west_strip.rst)
grt-top-58,35e7911,cobia_prs,global route,+6.33,0,-12.05,0 after 3 extra iterations and after the repair,not run,,the rule on 524 clock nets and none taken off; the hold repair ended at its bound (RSZ-0060) after 1999 hold buffers (runs/west_strip.rst)
part-probe-1,647669f with the long-wire repeaters left in place,cobia_part,clock tree (probe),+5.45,,-8.98,not run,not run,,port registers 346.0 to 437.3 ps at SS; furthest 70.3 ps from the mean (runs/west_strip.rst)
part-probe-3,647669f with late leaf buffers re-driven,cobia_part,clock tree (probe),+5.50,,-8.98,not run,not run,,1 of 16 late leaves of the register tree found a branch net within 25 um (runs/west_strip.rst)
part-probe-4,647669f with CTS_BUF_DISTANCE=60,cobia_part,clock tree (probe),+5.10,,-35.27,not run,not run,,one long wire with two repeaters as before (runs/west_strip.rst)
route-top-52,35e7911,cobia_prs,detailed route on grt-top-58 with the route ECO (nothing to repair) fill and finish,not measured,,not measured,0 (global route),0 after 8 iterations,,8 threads: 23068 4811 3582 205 59 14 14 0; 2 h 00 min (runs/west_strip.rst)
route-probe-2,35e7911 (scripts/route_without_ndr.tcl),cobia_prs,the router's first iteration on grt-top-58 with every non-default rule taken off,not measured,,not measured,,16884 after iteration 0,,7 threads beside route-top-52; stopped 30% into iteration 1 (runs/west_strip.rst)
ecovt-top-2,35e7911,cobia_prs,threshold swap hold ECO (eco_vt.tcl) on route-top-52's finished database,-3.64 (flow; 1 endpoint),-4,-33.22 to -32.20 (flow),,no wire moved,,137 cells to a slower flavour in 5 rounds; 1024 endpoints still under the 10 ps margin; its report and GDS still being written at the landing (runs/west_strip.rst)
