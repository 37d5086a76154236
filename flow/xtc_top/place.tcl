source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/bands.tcl
source flow/xtc_top/clock_plan.tcl
source flow/lib/spares.tcl
source flow/xtc_top/scan_chains.tcl
source flow/xtc_top/reports.tcl

load_stage floorplan
set block [ord::get_db_block]

# WIRE ESTIMATES
# Over the tiles only M6 and M7 are open, so the long wires of the top are estimated on those two layers. The
# average signal layer of the platform more than doubles their resistance and buffers them every 40 um.
set_wire_rc -signal -layers {M6 M7}
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# The placer neither buffers nor resizes here, because cells that it would add join no band. At a density of 0.6
# a group's logic packed into the middle of its channel and its own nets overflowed global routing there, so the
# bands are filled to 0.35 and congested cells are swollen.
set place_density 0.35
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# SPARE CELLS
# One group stands at the centre of each group's logic in its channel (group 3's in the north band), of the
# decision registers and of the configuration decoder in the north band, of the input registers in the south
# band, and of each pass-through band, where the spare flops take fab_clk.
proc logic_centre {pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [plain_name $inst]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "spares: no cells match $pattern"
  }
  return [list [ord::dbu_to_microns [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]] \
    [ord::dbu_to_microns [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]]
}

set rx_clk_net [[$block findBTerm rx_clk] getNet]
set fab_clk_net [[$block findBTerm fab_clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set spare_groups [list \
  spare_g0 {^u_group_g0[./]} $rx_clk_net \
  spare_g1 {^u_group_g1[./]} $rx_clk_net \
  spare_g2 {^u_group_g2[./]} $rx_clk_net \
  spare_g3 {^u_group_g3[./]} $rx_clk_net \
  spare_g4 {^u_decision_band[./]} $rx_clk_net \
  spare_g5 {^u_cfg_decoder[./](?!target[0-2]|u_gate_target[0-2][./])} $rx_clk_net \
  spare_g6 {^u_input_band[./]} $rx_clk_net \
  spare_g7 {^u_passthrough[./]west_stage} $fab_clk_net \
  spare_g8 {^u_passthrough[./](data_out|rst_n_q)} $fab_clk_net]
foreach {name pattern clock} $spare_groups {
  place_spare_group $name {*}[logic_centre $pattern] $clock $scan_enable_net
}
report_spare_area spare_

# SCAN CHAINS
stitch_top_chains
fix_scan_repeaters
global_placement -incremental -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# REPAIR
# Setup repair sizes and restructures but adds no buffers. Buffering the group logic's paths added about 7,000
# cells for less slack than sizing alone gives.
estimate_parasitics -placement
repair_design
adopt_band_cells
stage_classes place "before repair"
repair_timing -setup -skip_cell_moves -skip_buffering
adopt_band_cells
# Restructured logic can leave a slew limit broken, so the limits are repaired once more.
repair_design
adopt_band_cells

# LEGALIZATION
detailed_placement
check_placement
check_top_chains
estimate_parasitics -placement
stage_classes place "after repair"

report_stage place

report_top_timing place

save_stage place
