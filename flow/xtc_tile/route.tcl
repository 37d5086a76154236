source flow/lib/common.tcl

load_corner_stage grt 1

# DETAILED ROUTE
set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route -output_drc [result_path route_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

# ANTENNAS
# The technology LEF has no antenna rules, so this check finds nothing. It stays so that a rule deck with antenna
# values would be read here.
check_antennas -report_file [result_path route_antennas.rpt]

save_stage route
