run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,kind,notes
rast_tile_place_1,2026-12-24,rast_tile,place,23.0,0.0,-9.5,0.099,,11230,77077,623db5b,flow,overflow is the global placement's final density overflow
rast_top_place_1,2026-12-24,rast_top,place,-113.4,-49901.4,29.2,0.096,,10482,78723,96c600a,flow,overflow is the global placement's final density overflow
rast_top_place_2,2026-12-24,rast_top,place,-102.1,-1293.7,37.6,0.098,,11283,82261,ccae515,flow,overflow is the global placement's final density overflow
rast_tile_cts_1,2026-12-24,rast_tile,cts,0.0,0.0,5.6,,,11595,76908,89783ce,flow,
rast_tile_route_1,2026-12-24,rast_tile,route,0.0,0.0,5.1,0,0,11509,76831,89783ce,flow,
rast_top_place_3,2026-12-24,rast_top,place,-56.9,-555.8,17.4,0.094,,10940,80661,10e94ca,flow,overflow is the global placement's final density overflow
rast_tile_route_2,2026-12-24,rast_tile,route,-8.2,-38.9,4.4,0,0,11247,71952,10e94ca,flow,
rast_tile_eco_1,2026-12-24,rast_tile,eco,0.0,0.0,5.3,,0,11247,71954,6f0ceea,flow,72 cells resized and 2 hold buffers
rast_tile_route_3,2026-12-24,rast_tile,finish,13.4,0.0,5.0,0,0,11213,71546,0e7fcb7,flow,ports buffered; views with monotonic clock-to-output tables
rast_tile_route_4,2026-12-24,rast_tile,finish,13.5,0.0,5.8,0,0,11202,71490,2e77a43,flow,layout of tile sign-off run 1
rast_top_route_1,2026-12-24,rast_top,cts,-196.3,,,,,,,,flow,stopped after the clock tree; commit not recorded; record rast_top_route_1 covers runs 1 to 7
rast_top_route_2,2026-12-24,rast_top,route,-203.8,,,8,,,,,flow,stopped at global route; commit not recorded
rast_top_route_3,2026-12-24,rast_top,route,-247.4,,,,,,,,flow,stopped at global route; scan_out pins moved to the side edges; commit not recorded
rast_top_route_4,2026-12-24,rast_top,route,,,,74,,,,,flow,stopped at global route; WNS not recorded; commit not recorded
rast_top_route_5,2026-12-24,rast_top,route,-52.1,,,,,,,,flow,stopped at global route (SI setup at the functional period); commit not recorded
rast_top_route_6,2026-12-24,rast_top,route,,,,,40,,,,flow,stopped after detailed route with 40 violations at tile w2; WNS not recorded; commit not recorded
rast_top_route_7,2026-12-24,rast_top,finish,-0.9,-0.9,6.4,3,0,12970,98961,6daa685,flow,3 overflow edges with free tracks; scan_out[39] short
rast_top_route_8,2026-12-24,rast_top,finish,6.8,0.0,6.8,3,0,13005,101241,56f4f1f,flow,port buffers kept and SI setup timed; layout of top sign-off run 1
checks_1,2026-12-24,rast_top,,,,,,,,,1033154,check,equivalence and tile scan shift pass; four-state reset check failed on apb_pslverr
flat_timing_1,2026-12-24,rast_top,finish,14.6,0.0,5.4,,,,,56f4f1f,check,tiles of tile route 4 in top route 8; func only (shift sessions stopped); insertion 444.5 ps and skew 68.9 ps at SS; commit is the top layout
idle_power_1,2026-12-24,rast_top,finish,,,,,,,,6daa685,check,tile route 4 and top route 7; idle 5.60 mW against 595.12 mW at TT (0.94%)
signoff_rast_tile_1,2026-12-24,rast_tile,signoff,19.1,0.0,5.0,,,11121.2,,5890a2b,signoff,SIGNOFF FAIL on tile route 4: IR drop 0.588% on VSS; drc passed with count not recorded; placed cells not recorded
signoff_rast_top_1,2026-12-24,rast_top,signoff,10.3,0.0,5.5,,,,,5890a2b,signoff,partial on top route 8: equiv and rtl failed on the tiles' scan_in; drc power ir and others did not report; WNS is the first core_clk path (the record first gave +93.8 from the max-delay group)
rast_tile_route_5,2026-12-24,rast_tile,finish,19.4,0.0,5.7,0,0,11250.1,72017,36dc10f,flow,M5 pairs every 2.7 um after the IR drop of tile sign-off 1
rast_top_route_9,2026-12-24,rast_top,finish,-8.3,-11.6,5.3,1,0,13060.4,100292,36dc10f,flow,on the tile of route 5; scan_out[7] [55] [31] short in the flow report
rast_tile_route_6,2026-12-24,rast_tile,finish,19.4,0.0,5.7,0,0,11250.1,72017,29a7846,flow,ECO and finish read the SDC again on extracted parasitics; final tile layout
rast_top_route_10,2026-12-24,rast_top,finish,-7.9,-10.5,5.3,1,0,13060.4,100292,29a7846,flow,SDC read again on extracted parasitics; sign-off timing checks alone passed with setup +16.6 and hold +5.0
rast_top_ir_trial_2,2026-12-24,rast_top,finish,,,,,,,,56f4f1f,check,power and IR drop of top route 8 with each tile at 41.47 mW: 3.41% VDD and 3.98% VSS against 2.5%; led to the grid of route 11
rast_top_route_11,2026-12-24,rast_top,finish,-16.3,-50.4,6.1,3,0,13086.5,100449,6aadcc8,flow,M8 and M9 2 um pairs every 6 um and M7 every 5.4 um; final top layout; flow WNS on eight scan_out ports (pending rast_top_flow_setup) where sign-off reads +25.0
rast_top_ir_trial_11,2026-12-25,rast_top,finish,,,,,,,,6aadcc8,check,418.5 mW with each tile at 42.31 mW; IR drop 1.34% VDD and 1.78% VSS against 2.5%
flat_timing_2,2026-12-25,rast_top,finish,15.0,0.0,4.6,,,,,83bfd27,check,tile route 6 in top route 11; both modes; hold 4.6 is shift at FF (5.6 func); insertion 459.7 ps and skew 69.6 ps at SS
idle_power_2,2026-12-25,rast_top,finish,,,,,,,,6aadcc8,check,tile route 6 and top route 11; idle 6.474 mW against 604.732 mW at TT (1.07%)
signoff_rast_tile_2,2026-12-25,rast_tile,signoff,22.6,0.0,4.7,,0,11197.9,70228,09a44ad,signoff,"SIGNOFF PASS on tile route 6; IR drop 0.295% VDD and 0.254% VSS; sign-off counts cells without the 1,789 tap cells that the flow counts"
signoff_rast_top_2,2026-12-25,rast_top,signoff,19.3,0.0,6.1,,0,12907.6,94313,3be544a,signoff,"SIGNOFF PASS on top route 11 and tile route 6; IR drop 1.34% VDD and 1.78% VSS; sign-off counts cells without the 6,136 tap cells that the flow counts"
idle_power_3,2026-12-25,rast_top,finish,,,,,,,,8614d4f,check,tile route 6 and top route 11; leakage from each cell's library average in both windows; idle 6.49 mW against 605.18 mW at TT (1.07%)
rast_tile_route_7,2026-12-25,rast_tile,finish,13.1,0.0,5.0,0,0,11255.0,72129,cc05782,flow,scan_out budget 490 ps in the tile's flow; chain ends 47 to 90 ps faster; final timing one session a corner
rast_top_route_12,2026-12-25,rast_top,finish,15.1,0.0,6.6,5,0,13087.9,101773,e730065,flow,on tile route 7; scan_out[15] +89.8 ps in the flow (-11.2 on route 11); overflow limit 6 edges; 0 router violations
signoff_clean_1,2026-12-25,both,signoff,18.6,0.0,4.7,,0,11202.8,70340,07ce66f,signoff,"make signoff from a clean checkout, release bars; SIGNOFF PASS rast_tile (28) and rast_top (30); figures of the tile (top: setup +22.8, hold +4.9, 95,637 cells, 12,909.0 um2); own checks pass; hand-off set stopped on its model check; 8,912 s"
flat_timing_3,2026-12-25,rast_top,finish,13.2,0.0,5.0,,,,,07ce66f,check,clean sign-off run 1; both modes; insertion 469.6 ps and skew 70.2 ps at SS
idle_power_4,2026-12-25,rast_top,finish,,,,,,,,07ce66f,check,clean sign-off run 1; idle 6.536 mW against 605.081 mW at TT (1.08%)
handoff_2,2026-12-25,rast_top,handoff,,,,,,,,b1b2f6c,check,build of clean sign-off run 1; scan_en got its own model bound (60 ps pessimism); 8 of 8 checks pass; 24 files
equiv_top_1,2026-12-25,rast_top,check,,,,,,,,0c91213,check,"top equivalence with its stages read: 39, 36 and 35 s on the build of clean sign-off run 2 (was 438 s and no answer in 1800 s); swapped gate found in 179 s"
mutants_1,2026-12-25,both,check,,,,,,,,0c91213,check,"clean sign-off run 2: tile 30/30 and 19/20, top 30/30 and 17/20 (+1 equivalent); survivors 99 (both levels) caught by make gate-check, 101 and 110 proved by make mutant-proofs"
signoff_clean_2,2026-12-25,both,signoff,18.6,0.0,4.7,,0,11202.8,70340,0c91213,signoff,"release 1.0.1: make signoff from a clean checkout, release bars; SIGNOFF PASS rast_tile (28) and rast_top (30); every own check and the hand-off set pass; layouts equal clean sign-off run 1; 10,619 s"
signoff_record_3,2026-12-25,both,signoff,,,,,,,,0c91213,record,"--record --only of the eight checks that give runs/signoff.csv, on the build of clean sign-off run 2; 11 of 35 figures changed"
gate_check4_1,2026-12-25,rast_top,check,,,,,,,,bea0da6,check,"clock-gate check in four states: 11 of 12 runs pass; reset_core stops at the entry gate, 5 cycles against the bound of 4, because the bench's reset release is seen one edge later than in Verilator (every gate closes one cycle later after a core reset); 12 of 12 with that line listed; fault run fails as it must"
tile_lanes_1,2026-12-25,rast_tile,route,13.9,0.0,6.9,0,0,10899.7,66361,84607f7,trial,"lanes flat in synthesis at the 1.0 outline (324 rows), global route figures; lanes kept: +9.7 ps, 71,740 cells, overflow 0, 0 violations; 58,064 against 63,522 cells at synthesis"
rast_tile_route_8,2026-12-25,rast_tile,route,10.4,0.0,6.3,1,,10835.9,65474,efb7877,flow,"flat-lane tile at 318 rows; one M2 edge one track over with 0.25 of M2 held back; stopped before detailed routing"
rast_tile_route_9,2026-12-25,rast_tile,route,10.4,0.0,6.3,1,0,10835.9,65474,efb7877,trial,"as run 8 with 100 rounds of rip-up: the same edge over; routed in detail with the edge allowed, 0 violations"
rast_tile_route_10,2026-12-25,rast_tile,finish,12.3,0.0,5.7,0,0,10834.3,65478,11be608,flow,"0.2 of M2 held back: no overflow, 0 violations; 63,882 cells without taps (70,340 in 1.0.1)"
rast_top_route_13,2026-12-25,rast_top,route,-59.1,-174.2,0.0,2,,11315.6,80943,bd87dd3,flow,"1.1 tile, crosstalk cures off, timed placement without its own buffers; feeder decode paths miss at global route"
rast_top_route_14,2026-12-25,rast_top,route,-44.1,-56.0,7.4,4,,11178.9,80085,a798c1f,flow,"timed placement keeps its buffers; scan_in[0] into its chain's first flop misses at global route"
rast_top_route_15,2026-12-25,rast_top,finish,15.9,0.0,6.3,4,0,11146.1,80005,1d67ef0,flow,"chains start near their scan_in pins; -38.5 ps at global route, +2.5 extracted, +15.6 after the ECO; 73,707 own cells (95,637 in 1.0.1)"
floorplan_guard_1,2026-12-25,rast_top,floorplan,,,,,,,,b7b08e9,check,"top floorplan stops on stand-in tiles of 84.78 um (channel 1.62 um) and 85.32 um (M6 track 2 nm outside); make tile-pitch fails on a wrong expectation"
layout_buffers_1,2026-12-25,both,check,,,,,,,,97f3fbd,check,"layout-added cells of 1.0.1 by class and net kind: top 28,978 (16,808 route-stage slew and load buffers on nets that break no kit limit), tile 7,198; 1.1: top 9,339, tile 6,155"
rast_top_route_16,2026-12-25,rast_top,finish,22.7,0.0,5.7,1,0,11230.2,79350,e78c5f6,flow,"each chain ends on a buffer at its scan_out pin (run 15 failed sign-off's port_buffers on 29 scan_out ports); 73,052 own cells; SLVT 31.04% of the top's standard cells (limit 35%)"
signoff_record_4,2026-12-25,both,signoff,19.4,0.0,5.5,,0,10787.8,65478,e78c5f6,record,"whole --record runs on tile route run 10 and top route run 16: SIGNOFF PASS rast_tile (27) and rast_top (29); top setup +32.2, hold +4.9; power 43.13 mW a tile and 421.36 mW for the block (418.46 in 1.0.1); 4,172 and 4,066 s"
flat_timing_4,2026-12-25,rast_top,finish,12.3,0.0,5.0,,,,,e78c5f6,check,"top route run 16 with tile route run 10; both modes; insertion 447.3 ps and skew 71.7 ps at SS, 302.7 and 50.8 ps at FF"
idle_power_5,2026-12-25,rast_top,finish,,,,,,,,e78c5f6,check,"release 1.1 layouts (tile route run 10, top route run 16): idle 6.422 mW against 551.116 mW of standard cells at TT (1.17%); 1.0.1: 6.536 against 605.081 mW"
power_stage_1,2026-12-26,rast_tile,power,13.4,0.0,5.25,,0,10834.3,65478,f1947f3,trial,"power stage on the ECO checkpoint of tile route run 10, hold floor 5 ps and no guard: final FF hold +5.25 ps on term_out_data flops moved from LVT to RVT; with a 7 ps hold guard +5.49 ps; both replaced by run 11"
rast_tile_route_11,2026-12-26,rast_tile,finish,13.4,0.0,5.4,0,0,10834.3,65478,00d63f8,flow,"power stage on route run 10's ECO checkpoint, port paths kept: 9,513 cells to RVT and 2,032 from SLVT to LVT; SLVT 9,379 to 4,981 cells; sign-off power 42.45 mW (43.13)"
rast_top_route_17,2026-12-26,rast_top,finish,18.4,0.0,9.4,1,0,11229.3,79870,00d63f8,flow,"top on the views of tile route run 11, same synthesis as run 16 but another placement; power stage: 15,219 cells to RVT and 1,491 from SLVT to LVT; SLVT 8.36% of the top's cells (31.04% in run 16); 73,572 own cells"
signoff_record_5,2026-12-26,both,signoff,13.9,0.0,5.5,,0,10787.8,65478,00d63f8,record,"whole --record runs on tile route run 11 and top route run 17: SIGNOFF PASS rast_tile (27) and rast_top (29); tile setup +16.2, top +13.9 ps SS; power 42.45 mW a tile and 414.30 mW for the block (418.46 in 1.0.1); 3,685 s and 3,745 s"
flat_timing_5,2026-12-26,rast_top,finish,8.0,0.0,5.9,,,,,00d63f8,check,"top route run 17 with tile route run 11; both modes; func setup +8.0 ps SS (APB to core register path), hold +5.9 ps FF; insertion 473.6 and 322.5 ps, skew 61.3 and 61.9 ps, neighbours 23.0 and 20.0 ps, boundary 16.8 and 8.5 ps"
idle_power_6,2026-12-26,rast_top,finish,,,,,,,,00d63f8,check,"release 1.1 layouts with the power stage (tile route run 11, top route run 17): idle 5.570 mW against 540.673 mW of standard cells at TT (1.03%); 1.0.1: 6.536 against 605.081 mW"
signoff_clean_3,2026-12-26,both,signoff,13.9,0.0,5.5,,0,10787.8,63882,b8629a0,signoff,"release 1.1: make signoff from a clean checkout, release bars; SIGNOFF PASS rast_tile (28) and rast_top (30); every own check passes (gate-check4 with its listed difference); layouts and figures equal record 5; stopped in the hand-off set at the top model check (splat_ready 5.13 ps optimistic at SS, bound 5); 11,147 s, 2 h 49 min to the end of the own checks"
handoff_3,2026-12-26,rast_top,handoff,,,,,,,,6b98e8f,check,"build of clean sign-off run 3; the top's model written on the hand-off SPEF (router's SPEF read splat_ready 5.4 ps shorter); model within 2.3 ps of the layout at SS but the splat inputs' hold (13.8 ps pessimistic); scan_en's 60 ps bound taken out; 8 of 8 checks pass; 24 files; 1,223 s"
timing_checks_1,2026-12-26,both,finish,,,,,,,,71196c5,check,"layouts of clean sign-off run 3; flow slack read over every path group (top with apb_clk at 400 ps: old +18.43, new -2599.46 ps); scan_en free in shift: flat scan_en setup +3214.6 ps SS, hold +17.7 ps FF over 127,578 SE pins; old top shift SDC fails the new flat check"
signoff_record_6,2026-12-26,both,signoff,13.9,0.0,5.5,,,,,71196c5,signoff,"--only timing --record on the layouts of clean sign-off run 3: timed_endpoints tile 58,902 to 73,451, top 56,192 to 67,846; exceptions 2 to 1 and 18 to 17; 8 of 8 timing checks pass at each level"
signoff_clean_4,2026-12-26,both,signoff,13.9,0.0,5.5,,0,10787.8,63882,37cb1da,signoff,"make signoff from a clean checkout, release bars, exit 0 in 5,739 s; SIGNOFF PASS rast_tile (27) and rast_top (29); every own check passes (gate-check4 with its listed difference); hand-off 8 of 8; shift setup tile +4331.1, top +3246.5 ps SS, both from scan_en; layouts equal clean sign-off run 3"
