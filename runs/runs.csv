run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile_place_1,xtc_tile,place,12.0,0.0,4.2,,,3143
