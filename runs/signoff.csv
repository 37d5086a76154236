name,figure,value
xtc_tile,cell_area_um2,3248.29
xtc_tile,core_area_um2,5209.43
xtc_tile,die_area_um2,5441.04
xtc_tile,hold_slack_ns,0.007071
xtc_tile,period_ns,0.889
xtc_tile,setup_slack_ns,0.018913
xtc_tile,wire_length_um,139666
