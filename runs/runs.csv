run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
rast_tile_place_1,2026-12-24,rast_tile,place,23.0,0.0,-9.5,0.099,,11230,77077,623db5b
rast_top_place_1,2026-12-24,rast_top,place,-94.5,-40604.4,41.7,0.095,,10779,81253,5510a3b
