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
# read -13.4 ps here and took the margin to -21.4 ps; the recovery then left 153 ends failing. With the margin at
# -11.4 ps the same recovery left 7, and sign-off read the tile's setup at +4.6 ps. On global routes the
# router's timer reads the tile's worst paths about 8 ps worse than sign-off, and the ECO stage repairs setup
# to 5 ps on sign-off's extraction.
set ::recover_least_margin -12
# SLVT cells where 20 ps of slack stay go back to LVT: an SLVT cell takes some 6% more internal energy and 3% more
# input capacitance than its LVT twin, and in the 3.0-1250 trial the tile missed its power goal by 0.021 mW.
set vt_min_slack 20
global_route -start_incremental
repair_design
stage_classes grt "before repair"
set ::classes_stage grt
repair_setup_on_routes $recover_margin
recover_slvt $vt_min_slack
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
