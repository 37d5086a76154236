source flow/lib/common.tcl
source flow/lib/bands.tcl
source flow/xtc_top/corners.tcl
source flow/xtc_top/reports.tcl
source $::env(PNR_HOOKS)

load_top_stage cts
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# The router writes its congestion report only where there is overflow, so an old one is removed first.
set congestion_report [result_path global_route_congestion.rpt]
file delete $congestion_report
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1

# REPAIR ON ROUTES
# Local wires of the group logic run on M2 to M4, which the placement estimate prices as M6 and M7.
set hold_margin 5
set recover_margin 10
set vt_min_slack 20
stage_classes global_route "before repair"
global_route -start_incremental
set ::classes_stage global_route
repair_setup_on_routes $recover_margin -skip_buffering {*}[fixed_cell_repair]
recover_slvt $vt_min_slack
# Only ends that miss the margin are padded. Padding every end to the margin took 1,181 hold cells for 83 ends
# that missed it in the 3.0-1250 trial.
repair_timing -hold -hold_margin $hold_margin {*}[margin_hold_repair]
adopt_band_cells
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -verbose

estimate_parasitics -global_routing
stage_classes global_route "after repair"
report_stage global_route
report_corners global_route
report_top_timing global_route
report_clock_arrivals global_route
report_clock_corners global_route

save_stage global_route
