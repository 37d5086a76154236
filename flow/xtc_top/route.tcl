source flow/lib/common.tcl
source flow/xtc_top/corners.tcl

load_top_stage global_route

# DETAILED ROUTE
# Signals and clocks stay on M7 and below, under the M8 and M9 supply straps.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc [result_path route_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ANTENNAS
# The technology LEF has no antenna rules, so this check finds nothing. It stays so that a rule deck with antenna
# values would be read here.
check_antennas -report_file [result_path route_antennas.rpt]

save_stage route
