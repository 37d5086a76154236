source flow/lib/common.tcl
source flow/xtc_top/corners.tcl
source flow/xtc_top/reports.tcl

# SPLICED LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_top_corners
read_def [result_path eco_routed.def]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# CHECKS
# The held wires were obstacles to the router, so the whole layout is checked again as one.
check_placement
detailed_route -check_only -output_drc [result_path final_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage final
write_verilog [result_path final.v]

# TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [result_path final.spef]
read_spef -corner slow [result_path final.spef]
read_spef -corner fast [result_path final.spef]
report_stage final
report_corners final
report_top_timing final
report_clock_arrivals final
report_clock_corners final

# NEW PATHS
# The worst setup and hold path through each net that the fix made or moved.
set paths [result_path eco_paths.rpt]
file delete $paths
foreach net [concat [lsort [lmap net [get_nets eco_*] {get_full_name $net}]] cfg_in_ready] {
  report_checks -through [get_nets $net] -path_delay max -corner slow -format end -digits 1 >> $paths
  report_checks -through [get_nets $net] -path_delay min -corner fast -format end -digits 1 >> $paths
}
report_checks -through [get_nets eco_*] -path_delay max -corner slow -digits 1 >> $paths
report_checks -through [get_nets eco_*] -path_delay min -corner fast -digits 1 >> $paths
