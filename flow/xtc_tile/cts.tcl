source flow/lib/common.tcl
source flow/lib/bands.tcl
source $::env(PNR_HOOKS)

load_corner_stage place

# CLOCK TREE
# Clock wires are estimated as M5, the layer they mostly take, because the platform's clock value of 51 ohm/um is
# over twice what M4 and M5 give. LVT buffers only, so the tree's delay tracks the flops' over corners.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set max_skew 20
set bands [lift_bands]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L {*}[tree_skew_bound $max_skew]
restore_bands $bands
centre_far_leaves 8.0
detailed_placement

# PORT BUDGETS
# The SDC is read again now that the tree stands, so port delays count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Hold is repaired with a margin for the few picoseconds that flat timing of the top loses against the tile alone.
set hold_margin 6
repair_design
adopt_band_cells
stage_classes cts "before repair"
repair_timing -setup
adopt_band_cells
repair_timing -hold -hold_margin $hold_margin
adopt_band_cells
detailed_placement
check_placement
estimate_parasitics -placement
stage_classes cts "after repair"

report_stage cts
report_corners cts
save_stage cts
