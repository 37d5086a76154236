run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile_place_1,xtc_tile,place,12.0,0.0,4.2,,,3143
tile_place_2,xtc_tile,place,36.5,0.0,5.6,,,3211
tile_route_1,xtc_tile,route,5.4,0.0,8.5,9441,2174,3336
tile_place_3,xtc_tile,place,34.7,0.0,5.6,,,3161
tile_cts_1,xtc_tile,cts,24.4,0.0,6.1,,,3234
tile_final_1,xtc_tile,grt,15.0,0.0,7.5,118,,3281
tile_final_1,xtc_tile,final,19.1,0.0,7.1,118,0,3281
top_place_1,xtc_top,place,8.3,0.0,4.4,,,3564
top_place_2,xtc_top,place,57.0,0.0,5.2,,,3118
top_grt_1,xtc_top,global_route,-776.7,-42137.9,5.2,457,,3118
top_place_3,xtc_top,place,54.5,0.0,4.5,,,2885
top_grt_2,xtc_top,global_route,57.0,0.0,4.5,0,,2928
tile_signoff_1,xtc_tile,signoff,18.9,0.0,7.1,,0,3248
top_place_4,xtc_top,place,40.4,0.0,4.3,,,2973
top_cts_1,xtc_top,cts,22.3,0.0,7.4,,,3196
top_route_1,xtc_top,global_route,35.8,0.0,9.6,0,,3263
top_route_1,xtc_top,final,20.6,0.0,9.1,0,0,3263
tile_signoff_2,xtc_tile,signoff,18.9,0.0,7.1,,0,3248
top_ir_1,xtc_top,final,50.0,0.0,8.3,0,0,3303
top_signoff_1,xtc_top,signoff,43.5,0.0,3.3,0,0,3303
tile_eco_1,xtc_tile,eco,23.2,0.0,6.1,,0,3228
top_eco_1,xtc_top,eco,20.3,0.0,10.5,0,0,3265
tile_signoff_3,xtc_tile,signoff,24.4,0.0,7.6,,0,3228
top_signoff_2,xtc_top,signoff,21.7,0.0,10.5,0,0,3265
tile_release_1,xtc_tile,signoff,24.4,0.0,7.6,,0,3228
top_release_1,xtc_top,signoff,21.7,0.0,10.5,0,0,3265
tile_1_1_layout_1,xtc_tile,signoff,24.5,0.0,7.6,,0,3230
tile_1_1_signoff_1,xtc_tile,signoff,24.5,0.0,7.6,,0,3230
tile_1_1_release_1,xtc_tile,signoff,24.5,0.0,7.6,,0,3230
top_1_1_release_1,xtc_top,signoff,18.5,0.0,10.5,0,0,3265
tile_2_0_layout_1,xtc_tile,final,14.7,0.0,8.8,,0,3316
tile_2_0_record_1,xtc_tile,signoff,11.6,0.0,8.1,,0,3284
top_2_0_layout_1,xtc_top,final,20.7,0.0,10.0,0,0,
top_2_0_record_2,xtc_top,signoff,30.2,0.0,10.0,0,0,3454
tile_2_0_release_1,xtc_tile,signoff,11.6,0.0,8.1,,0,3284
top_2_0_release_1,xtc_top,signoff,30.2,0.0,10.0,0,0,3454
tile_2_1_trial_1,xtc_tile,signoff,11.8,0.0,8.1,,0,3284
top_2_1_trial_1,xtc_top,signoff,30.1,0.0,10.0,0,0,3454
tile_2_1_record_1,xtc_tile,signoff,11.8,0.0,8.1,,0,3284
top_2_1_record_1,xtc_top,signoff,30.05,0.0,10.0,0,0,3454
tile_2_1_release_1,xtc_tile,signoff,11.8,0.0,8.1,,0,3284
top_2_1_release_1,xtc_top,signoff,30.05,0.0,10.0,0,0,3454
tile_3_0_trial_1,xtc_tile,signoff,29.4,0.0,6.2,,0,3274
top_3_0_trial_1,xtc_top,signoff,23.9,0.0,9.0,0,0,3119
tile_3_0_release_1,xtc_tile,signoff,28.2,0.0,6.1,,0,3273
top_3_0_release_1,xtc_top,signoff,26.0,0.0,9.3,0,0,3471
tile_3_0_1250_trial_2,xtc_tile,signoff,4.6,0.0,6.2,,,
top_3_0_1250_trial_2,xtc_top,signoff,-5.7,-16.2,,,,
tile_3_0_1250_closure_10,xtc_tile,signoff,11.7,0.0,6.8,,,
top_3_0_1250_closure_15,xtc_top,signoff,8.2,0.0,5.3,,,
tile_3_0_1250_record_1,xtc_tile,signoff,11.7,0.0,6.8,,0,3304
top_3_0_1250_record_1,xtc_top,signoff,8.2,0.0,5.3,0,0,3429
tile_3_0_1250_release_1,xtc_tile,signoff,11.7,0.0,6.8,,0,3304
top_3_0_1250_release_1,xtc_top,signoff,8.2,0.0,5.3,0,0,3429
tile_3_0_1250_release_2,xtc_tile,signoff,11.7,0.0,6.8,,0,3304
top_3_0_1250_release_2,xtc_top,signoff,8.2,0.0,5.3,0,0,3429
tile_3_0_1_1250_closure_a,xtc_tile,signoff,8.3,0.0,6.2,,,
tile_3_0_1_1250_closure_b,xtc_tile,signoff,6.7,0.0,4.9,,,
tile_3_0_1_1250_closure_c,xtc_tile,signoff,4.8,0.0,6.5,,,
tile_3_0_1_1250_closure_d,xtc_tile,signoff,20.4,0.0,4.0,,,
tile_3_0_1_1250_record_1,xtc_tile,signoff,20.4,0.0,5.5,,0,3282
top_3_0_1_1250_record_1,xtc_top,signoff,12.1,0.0,8.6,0,0,3308
tile_3_0_1_1250_release_1,xtc_tile,signoff,20.4,0.0,5.5,,0,3282
top_3_0_1_1250_release_1,xtc_top,signoff,12.1,0.0,8.6,0,0,3308
