source flow/lib/common.tcl
source flow/lib/bands.tcl
source flow/lib/eco.tcl
source $::env(PNR_HOOKS)

load_corner_stage route 1
set report [result_path eco.rpt]
file delete $report

# PARASITICS
eco_read_parasitics [result_path route_open.spef]
eco_report $report "before repair"
set before [eco_snapshot]

# REPAIR
# Setup is repaired to 10 ps, twice the speed grade's goal, on the same extraction as sign-off's: the changed nets
# are routed again after the repair, and at 5 ps that cost the worst path of the 3.0-1250 trial 5 ps at sign-off
# (+0.4 ps). Hold is repaired to 8 ps, the speed grade's goal of 5 ps and the 2.2 ps by which sign-off read a tile
# with the LMS gate worse than this stage's final report did (+4.0 against +6.2 ps, adc_sample into
# u_front.hist_s2), rounded up. The earlier stages keep 6 ps.
set hold_margin 8
set setup_margin 10
global_route -start_incremental
if {[eco_electrical_violations eco]} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[margin_hold_repair]
set changes [eco_changes $before [eco_snapshot]]
eco_write_changes [result_path eco_changes.tsv] $changes

# ROUTE THE CHANGED NETS
if {[llength $changes]} {
  adopt_band_cells
  eco_legalize $before
  set changes [eco_changes $before [eco_snapshot]]
  eco_write_changes [result_path eco_changes.tsv] $changes
  puts "eco: [llength $changes] cells changed, [eco_unroute $changes] nets to route again"
  global_route -end_incremental
  set_routing_layers -signal M2-M5 -clock M4-M5
  detailed_route -output_drc [result_path eco_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
  eco_extract eco
  eco_report $report "after repair, on the router's extraction"
} else {
  global_route -end_incremental
  puts "eco: nothing to repair, the routed database is passed on unchanged"
  set file [open $report a]
  puts $file "\nnothing to repair: no cell added, resized or moved"
  close $file
}

save_stage eco
