source flow/lib/common.tcl
source flow/lib/bands.tcl
source flow/lib/eco.tcl
source flow/lib/eco_electrical.tcl
source flow/xtc_top/corners.tcl
source $::env(PNR_HOOKS)

load_top_stage route
set report [result_path eco.rpt]
file delete $report

# PARASITICS
eco_read_parasitics [result_path route_open.spef]
eco_report $report "before repair"
set before [eco_snapshot]

# REPAIR
# Hold is repaired to 8 ps here, against 5 ps in the earlier stages: the 5 ps goal and the 2 ps by which flat
# timing read the top's worst hold paths worse than sign-off with the tiles' views, rounded up. At 10 ps, in the
# 3.0-1250 trial, a hold cell of 83 ps at SS on scan_in[53] took that path's setup to -6.5 ps at sign-off.
set hold_margin 8
# Setup is repaired to 12 ps, the speed grade's goal of 5 ps and the 7 ps by which routing the changed nets again
# and the final extraction moved the worst paths of the 3.0-1250 trial.
set setup_margin 12
global_route -start_incremental
eco_repair_electrical_misses eco
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_buffering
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
  global_route -end_incremental -allow_congestion
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc [result_path eco_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  eco_extract eco
  eco_report $report "after repair, on the router's extraction"
} else {
  global_route -end_incremental -allow_congestion
  puts "eco: nothing to repair, the routed database is passed on unchanged"
  set file [open $report a]
  puts $file "\nnothing to repair: no cell added, resized or moved"
  close $file
}

save_stage eco
