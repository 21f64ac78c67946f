run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
rast_tile_place_1,2026-12-24,rast_tile,place,23.0,0.0,-9.5,0.099,,11230,77077,623db5b
rast_top_place_1,2026-12-24,rast_top,place,-113.4,-49901.4,29.2,0.096,,10482,78723,96c600a
rast_top_place_2,2026-12-24,rast_top,place,-102.1,-1293.7,37.6,0.098,,11283,82261,ccae515
rast_tile_cts_1,2026-12-24,rast_tile,cts,0.0,0.0,5.6,,,11595,76908,89783ce
rast_tile_route_1,2026-12-24,rast_tile,route,0.0,0.0,5.1,0,0,11509,76831,89783ce
rast_top_place_3,2026-12-24,rast_top,place,-56.9,-555.8,17.4,0.094,,10940,80661,10e94ca
rast_tile_route_2,2026-12-24,rast_tile,route,-8.2,-38.9,4.4,0,0,11247,71952,10e94ca
rast_tile_eco_1,2026-12-24,rast_tile,eco,0.0,0.0,5.3,,0,11247,71954,6f0ceea
rast_tile_route_3,2026-12-24,rast_tile,finish,13.4,0.0,5.0,0,0,11213,71546,0e7fcb7
rast_tile_route_4,2026-12-24,rast_tile,finish,13.5,0.0,5.8,0,0,11202,71490,2e77a43
rast_top_route_1,2026-12-24,rast_top,finish,-0.9,-0.9,6.4,3,0,12970,98961,6daa685
rast_top_route_8,2026-12-24,rast_top,finish,6.8,0.0,6.8,3,0,13005,101241,56f4f1f
