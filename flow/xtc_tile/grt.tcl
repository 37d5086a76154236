source flow/lib/common.tcl
source flow/lib/bands.tcl
source $::env(PNR_HOOKS)

load_corner_stage cts 1
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Signals on M2 to M5 and the clock on M4 and M5, so nothing of the tile lies above its M5 straps.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file [result_path grt_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
set hold_margin 6
set recover_margin 10
# In the 3.0-1250 trial the tile's stage 8 port paths, through a fixed slice register and a kept port buffer,
# read -13.4 ps here and took the margin to -21.4 ps; the recovery then left 153 ends failing. On global routes
# the router's timer reads the tile's worst paths about 8 ps worse than sign-off.
set ::recover_least_margin -3
global_route -start_incremental
repair_design
stage_classes grt "before repair"
set ::classes_stage grt
repair_setup_on_routes $recover_margin
repair_timing -hold -hold_margin $hold_margin {*}[margin_hold_repair]
adopt_band_cells
detailed_placement
global_route -end_incremental -congestion_report_file [result_path grt_congestion_repair.rpt]
check_placement
estimate_parasitics -global_routing
stage_classes grt "after repair"

report_stage grt
report_corners grt
save_stage grt
