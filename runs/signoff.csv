name,figure,value
xtc_tile,bench_cycles,2018
xtc_tile,bench_pt_latency_cycles,2
xtc_tile,bench_rx_bits_per_cycle,48
xtc_tile,bench_rx_latency_cycles,11
xtc_tile,cell_area_um2,3282.05
xtc_tile,core_area_um2,5209.43
xtc_tile,die_area_um2,5441.04
xtc_tile,excepted_endpoints,0
xtc_tile,exceptions,2
xtc_tile,hold_slack_ns,0.005531
xtc_tile,period_ns,0.8
xtc_tile,power_mw,16.0524
xtc_tile,setup_slack_ns,0.020354
xtc_tile,synth_cells,22432
xtc_tile,timed_endpoints,14230
xtc_tile,wire_length_um,142422
xtc_tile_1_1,bench_cycles,2018
xtc_tile_1_1,bench_pt_latency_cycles,2
xtc_tile_1_1,bench_rx_bits_per_cycle,48
xtc_tile_1_1,bench_rx_latency_cycles,11
xtc_tile_1_1,cell_area_um2,3229.46
xtc_tile_1_1,core_area_um2,5209.43
xtc_tile_1_1,die_area_um2,5441.04
xtc_tile_1_1,excepted_endpoints,0
xtc_tile_1_1,exceptions,2
xtc_tile_1_1,hold_slack_ns,0.007605
xtc_tile_1_1,period_ns,0.889
xtc_tile_1_1,power_mw,14.2397
xtc_tile_1_1,setup_slack_ns,0.024507
xtc_tile_1_1,synth_cells,22669
xtc_tile_1_1,timed_endpoints,14186
xtc_tile_1_1,wire_length_um,139949
xtc_tile_2_1,bench_cycles,2018
xtc_tile_2_1,bench_pt_latency_cycles,2
xtc_tile_2_1,bench_rx_bits_per_cycle,48
xtc_tile_2_1,bench_rx_latency_cycles,11
xtc_tile_2_1,cell_area_um2,3284.41
xtc_tile_2_1,core_area_um2,5209.43
xtc_tile_2_1,die_area_um2,5441.04
xtc_tile_2_1,excepted_endpoints,0
xtc_tile_2_1,exceptions,2
xtc_tile_2_1,hold_slack_ns,0.00809
xtc_tile_2_1,period_ns,0.889
xtc_tile_2_1,power_mw,14.5081
xtc_tile_2_1,setup_slack_ns,0.011767
xtc_tile_2_1,synth_cells,22506
xtc_tile_2_1,timed_endpoints,14224
xtc_tile_2_1,wire_length_um,143396
xtc_top,bench_cycles,2018
xtc_top,bench_pt_latency_cycles,2
xtc_top,bench_rx_bits_per_cycle,48
xtc_top,bench_rx_latency_cycles,11
xtc_top,cell_area_um2,3308.06
xtc_top,core_area_um2,122203
xtc_top,die_area_um2,123278
xtc_top,excepted_endpoints,0
xtc_top,exceptions,2
xtc_top,hold_slack_ns,0.008551
xtc_top,period_ns,0.8
xtc_top,power_mw,286.743
xtc_top,setup_slack_ns,0.012131
xtc_top,synth_cells,14225
xtc_top,timed_endpoints,15044
xtc_top,wire_length_um,702186
xtc_top_1_1,bench_cycles,2018
xtc_top_1_1,bench_pt_latency_cycles,2
xtc_top_1_1,bench_rx_bits_per_cycle,48
xtc_top_1_1,bench_rx_latency_cycles,11
xtc_top_1_1,cell_area_um2,3264.64
xtc_top_1_1,core_area_um2,122203
xtc_top_1_1,die_area_um2,123278
xtc_top_1_1,excepted_endpoints,0
xtc_top_1_1,exceptions,2
xtc_top_1_1,hold_slack_ns,0.0105
xtc_top_1_1,period_ns,0.889
xtc_top_1_1,power_mw,255.457
xtc_top_1_1,setup_slack_ns,0.018518
xtc_top_1_1,synth_cells,13657
xtc_top_1_1,timed_endpoints,14790
xtc_top_1_1,wire_length_um,655513
xtc_top_2_1,bench_cycles,2018
xtc_top_2_1,bench_pt_latency_cycles,2
xtc_top_2_1,bench_rx_bits_per_cycle,48
xtc_top_2_1,bench_rx_latency_cycles,11
xtc_top_2_1,cell_area_um2,3454.31
xtc_top_2_1,core_area_um2,122203
xtc_top_2_1,die_area_um2,123278
xtc_top_2_1,excepted_endpoints,0
xtc_top_2_1,exceptions,2
xtc_top_2_1,hold_slack_ns,0.009981
xtc_top_2_1,period_ns,0.889
xtc_top_2_1,power_mw,261.457
xtc_top_2_1,setup_slack_ns,0.03005
xtc_top_2_1,synth_cells,13601
xtc_top_2_1,timed_endpoints,15044
xtc_top_2_1,wire_length_um,720465
